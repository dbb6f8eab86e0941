Clock tree of the RTL with the five timing changes
==================================================

The clock tree stage (``make cts``, flow ``7123a5a``, 8 threads) on
*Placement of the RTL with the five timing changes* (RTL ``1322422``), in
the build folder of that placement. The stage is unchanged from *Clock tree
on the placement with the macros on the track grid*.

Lines from the stage log::

    buffer_manager.core_clk_gated reached its flops at 428.9 ps: 4718 buffers to SLVT
    buffer_manager.free_cells0.read_clk reached its flops at 415.5 ps: 2225 buffers to SLVT
        final |       0 |    1442 |       33 |      1 |    23 |    +0.0% |  -91.121 |   -65228.8 |    -2419.0 |    303 | queue_manager.xbar_sender.next_high\[7\]$_SDFFCE_PP0P_/D
        final |       0 |    7133 |            0 |    +2.3% |  10.004 |   0.000 | column_data[81]$_DFF_P_/SI

    cfg_clk    wns   2145.1 ps  tns        0.0 ps  failing 0
    core_clk   wns    -91.1 ps  tns    -2574.3 ps  failing 137
    link_clk   wns      5.0 ps  tns        0.0 ps  failing 0

.. list-table:: After the tree, SS, func, estimated parasitics
   :header-rows: 1

   * - Figure
     - RTL ``d7a8516`` (*Clock tree on the placement with the macros on the track grid*)
     - RTL ``1322422``
   * - ``core_clk`` setup
     - -80.2 ps, TNS -10,267 ps, 774 endpoints
     - -91.1 ps, TNS -2,574 ps, 137 endpoints
   * - ``link_clk`` setup
     - -5.3 ps
     - +5.0 ps
   * - hold, worst of SS, TT, FF, after repair
     - +10.0 ps after 8,017 hold cells
     - +10.0 ps after 7,133 hold cells
   * - cells after the stage
     - 155,282
     - 153,246

The failing endpoints fell from 774 to 137 and TNS to a quarter, but the
worst path got 11 ps worse: it is the crossbar sender's lookup loop through
the next-cell table, east of the macros, as at placement. The record-select
and header paths are gone from the list.

A global-route probe (the router alone, derates of the route stage, ten
rounds, no pin access, 7 threads) on this database and, for comparison, on
the tree of the earlier RTL::

    this tree     Total          7846537       4055380           51.68%            25 / 13 / 12182
    d7a8516 tree  Total          7886491       3823329           48.48%            18 /  6 / 3580

.. image:: cts-5-congestion.png
   :width: 600

The overflow more than tripled (M6 5,629, M4 4,541, M2 1,817 tracks), in
both columns over the cell macros 7 and 8 and north of them. The readers of
the next-cell table now each select from the whole table with one-hot
lines (``next_cell_select``), and their multiplexers lie west of the
macros while the table lies east, so the table's 2,048 bits cross the
macros once per reader. The readers' multiplexers must sit beside the
table, or the table beside its readers, before this RTL can route.
