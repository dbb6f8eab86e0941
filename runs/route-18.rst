Detailed route with keep-outs along the macro edges
====================================================

RTL ``8669154``, flow of ``6df01e9``. The tree-stage database is the one of
*Detailed route of the lapse-repaired RTL with the macro strip closed*
(the stamps of every stage before global route are unchanged), so this
run differs from it from global route on, and only by the keep-outs.
Global and detailed route take twelve threads.

The keep-outs
-------------

``flow/macro_edges.tcl``, called by global route ahead of pin access and
left in the database until detailed route ends:

- M4 from the end of each cell macro's M4 obstruction to its east edge
  (the pinless 0.1 um strip), on all 21 cell macros;
- where an M5 strap pair of the grid starts less than 1 um east of a
  macro's edge (cell macros 7 and 8 of both banks), M4 and M5 from there
  to the far side of the pair: x 309.958 to 310.656 um on M4 and 310.058
  to 310.656 um on M5 for cell macro 8, 277.936 to 278.256 and 278.036 to
  278.256 um for cell macro 7, over the macro's height.

M6 and above stay open over the macros. 25 keep-outs in all.

Global route
------------

.. list-table::
   :header-rows: 1

   * - 
     - without keep-outs (route-16, route-17)
     - with keep-outs
   * - first route, router's table
     - overflow 422 (M6 409, M5 11)
     - overflow 0
   * - first route, core_clk setup at SS
     - -91.5 ps on 219 (-4.12 ns)
     - -90.4 ps on 108 (-1.97 ns)
   * - first route, link_clk setup at SS
     - -67.9 ps on 1
     - -26.5 ps on 1
   * - after the repair, core_clk
     - -30.0 ps on 33 (-0.34 ns)
     - -31.6 ps on 17 (-0.20 ns)
   * - after the repair, link_clk
     - +26.3 ps
     - +7.7 ps
   * - after the repair, hold at SS, TT, FF
     - met, FF +9.6 ps
     - met, FF +10.0 ps
   * - router's table after each repair step
     - 405 at the end
     - 0 at every step
   * - congestion report of the first route
     - 1 bin (east edge of cell macro 8)
     - 6,456 bins, 25,386 in the flow's count

::

    core_clk   wns    -31.6 ps  tns     -203.0 ps  failing 17
    link_clk   wns      7.7 ps  tns        0.0 ps  failing 0
    FF  core_clk   hold wns     10.0 ps  tns        0.0 ps  failing 0
    FF  link_clk   hold wns     10.1 ps  tns        0.0 ps  failing 0

The router's table and its congestion report disagree. The table, after
layer assignment, reads no overflow on any layer in any of the five
routes; the report of the first route, drawn below, lists 6,456 bins of
the two-dimensional grid with one or two routes over capacity, in lines
along the east edges of cell macros 0 and 1, over cell macro 4 of bank 1,
and in a block over and east of cell macro 8 of both banks. Which of the
two the detailed route follows is what this run shows. The report was not
rewritten after the repair steps, which routed without overflow.

.. image:: route-18-congestion.png

.. image:: route-18.png

The picture is the global-route database (``make route`` does not write a
DEF; it was written from ``5_1_grt.odb`` for the picture).

The early sign-off check (``signoff run signoff/delphos_vca.toml --early
build/5_1_grt.odb``, 3 cores) on the global-route database of route-17,
whose constraints are the same, passed lock, placement (taps), sdc,
constrained and exceptions in 12 minutes: 224,630 timed endpoints, 35
exceptions over 4,342 endpoints.

Detailed route
--------------

Violations after each round, as far as the run had come when this record
was written (round 42 at 04:16, started 01:36; round 43 had run for 10
minutes at 04:26): 99,380 / 34,848 / 33,360 / 5,660 / 2,253 / 1,435 /
1,004 / 797 / 570 / 379 / 220 / 166 / 137 / 117 / 62 / 59 / 59 / 61 / 44 /
40 / 38 / 38, then 8 in rounds 22 to 26, 7 in rounds 27 to 31, and 6 from
round 32 on but for 19 in round 33. Against route-17 (97,438 / 32,243 / 30,527 / 4,855 /
2,177 / 988 / 651 / 401 / 326 / 227 / 132 / 97 / 87 ... 13 from round 21,
12 in round 41) the first 20 rounds are higher and the plateau lower.

After round 12 (``5_route_drc.rpt-12.rpt``), 88 of the 137 lay in the
20 um tile over and east of cell macro 8 (x 300 to 320 um), in both banks,
against 48 of 87 in route-17 after the same round; the release-record
array held 33. After round 28 (``5_route_drc.rpt-28.rpt``) 7 were left,
one of them M3 spacing to VSS in the array, and after round 42
(``5_route_drc.rpt-42.rpt``) 6, all on M6 within 0.8 um of the east edge
of cell macro 8::

    Metal Spacing M6  (310.155, 53.920)-(310.365, 53.938)  g_next[82].next_cell[4] / VDD
    Metal Spacing M6  (310.155, 54.382)-(310.365, 54.400)  _128581_ / VDD
    Metal Spacing M6  (310.155,114.382)-(310.365,114.432)  g_next[203].next_cell[1] / VDD
    Short         M6  (310.155,114.368)-(310.365,114.382)  _129440_ / VDD
    Short         M6  (310.133, 64.640)-(310.571, 64.672)  _126659_ / net13558
    Short         M6  (310.517, 58.624)-(310.787, 58.656)  g_next[104].next_cell[7] / g_next[106].next_cell[3]

Four of them are M6 wires against the M6 landing pads (0.21 x 0.44 um) of
the via stacks that join the M5 strap pair east of cell macro 8 to the M8
straps, every 5 um in y, and the two shorts between signal nets lie beside such
pads. The keep-outs removed every M4 and M5 marker in
the gap; the M6 routes over the macro still pass those pads with no track
to spare. The first route's congestion report, which drew a block of full
bins over and east of cell macro 8, pointed there; the router's table,
which read no overflow, did not.

Not done
--------

- The detailed route was still running when this record was written; its
  end, the ECO, finishing, stream, clock report and sign-off of this
  layout are not recorded here.
