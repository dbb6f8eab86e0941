Global-route derates on the upper layers
========================================

A probe, not a flow run: the global router alone on the placement of
*Placement with the macros on the track grid and the next-cell table east*
(RTL ``d7a8516``, flow ``505789d``), without pin access and without the
clock tree, at 2 and 4 threads in a side folder. The question was whether
the overflow over the cell macros 7 and 8 comes from the layout or from the
router's derates.

Over a macro the cells' layers are blocked up to M4, so M6 is the only
horizontal layer there. A derate of 0.2 takes a fifth of those tracks away,
although M5 to M7 carry no cell pins and need only a small reserve for vias
from below.

.. list-table:: Overflow after global route of the place-8 placement
   :header-rows: 1

   * - Derates (M2, M3, M4, M5 to M7)
     - Rounds
     - Overflow (tracks)
     - M6 overflow
     - Router time
   * - 0.3, 0.25, 0.2, 0.2
     - 3
     - 3,812
     - 1,428
     - about 4 min
   * - 0.3, 0.25, 0.2, 0.05
     - 3
     - 1,233
     - 807
     - 3 min 28 s
   * - 0.3, 0.25, 0.2, 0.05
     - 10
     - 221
     - 172
     - 10 min 29 s

The last line's report::

    M2             1027929        493471           48.01%             1 /  0 /  4
    M3             1629983        925541           56.78%             0 /  1 /  1
    M4             1267821        562793           44.39%             4 /  0 / 36
    M5             1562362        588451           37.66%             1 /  0 /  4
    M6             1110502        323466           29.13%             5 /  0 / 172
    M7             1287954        211355           16.41%             1 /  1 /  4
    Total          7886551       3105077           39.37%            12 /  2 / 221

.. image:: route-5.png
   :width: 600

What is left lies over the cell macros 7 and 8 (map above, from
``scripts/congestion_png.py``). A region adjustment of 0 over each macro's
box on M5 to M7 was tried as well; the router then counted more capacity
than the layers hold (10.8 million against 7.3 million) and left 4,886
tracks, so it was not taken.

The global route stage now derates M5 to M7 by 0.05 and runs ten rounds
(``flow/layers.tcl``, shared with the ECO). The placer still judges
routability with 0.2 on those layers, which is the more cautious figure;
it takes the new derates at its next run.
