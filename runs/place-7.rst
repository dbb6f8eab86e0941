Trial: next-cell table held east of the macros
==============================================

A trial placement, not a flow run: *Placement judged by the global router*
(RTL ``d7a8516``, flow ``26e64f0``, same floorplan database) with the
buffer manager's next-cell table (``buffer_manager.g_next*``, 2,304 flops and
clock gates) held in an inclusive region x = 299 to 323.5 um over the full
core height, east of the last macro column. Run at 3 threads in a side
folder; the flow took this change over in ``505789d`` with the region's
west edge at the macros' east edge plus 2 um.

.. image:: place-7.png
   :width: 600

The table's flops ended at x = 300 to 308 um along the region's west side;
the rest of the strip stayed almost empty, and the cells around the cell
macros 7 and 8 were spread by the router-judged inflation (16.96 %)::

    [INFO GPL-1012] Total routability artificial inflation: 3909.84 (+16.96%)
        final |      22 |    3451 |      508 |      0 |   220 |    +0.3% | -142.118 |   -43741.0 |   -17684.9 |    361 | egress_arbiter.pools.reserved_data\[23\]$_SDFF_PP0_/D

.. list-table:: Setup at SS after placement, func, placement parasitics
   :header-rows: 1

   * - Clock
     - *Placement judged by the global router*
     - This trial
   * - ``core_clk``
     - -422.9 ps, TNS -436,921 ps, 3,352 endpoints
     - -114.0 ps, TNS -9,529 ps, 295 endpoints
   * - ``link_clk``
     - -105.8 ps, 1 endpoint
     - +4.8 ps
   * - ``cfg_clk``
     - +2,195 ps
     - +2,186 ps

The worst paths are again the header macro's read into the enqueue
registers (-114.0 ps) and the egress arbiter's outcome into its reserved
data (-105.0 ps). The free-cell select paths (-422.9 ps) have left the
list: freed from the table's spread, the select fan-out is short.

A global route of this placement (three rounds, no pin access, no clock
rules) left 5,783 tracks of overflow (``place-7-congestion.png``), against
5,964 without the region. It now lies over the cell macros 7 and 8 of both
rows, which the table's nets cross on their way west; the west column is
gone::

    M2             1028663        495495           48.17%             4 /  0 / 1190
    M4             1268494        577248           45.51%             6 /  0 / 3081
    M6              974456        342707           35.17%             8 /  0 / 1457
    Total          7306809       3116586           42.65%            21 /  8 / 5783

Not checked here: the clock tree, capture mode, and detailed routing.
