Clock tree on the placement with the macros on the track grid
=============================================================

The clock tree stage (``make cts``, flow ``1ebc731``, 8 threads) on
*Placement with the macros on the track grid and the next-cell table east*
(RTL ``d7a8516``), in the flow's own build folder. The stage is the one of
*Clock tree on the placement judged by the global router*: no non-default
rules on the tree, the scan chains stitched again along its leaves, then
setup and hold repair at both corners. It took 58 minutes.

Lines from the stage log::

    buffer_manager.core_clk_gated reached its flops at 386.1 ps: 4791 buffers to SLVT
    buffer_manager.free_cells0.read_clk reached its flops at 401.1 ps: 2266 buffers to SLVT
    macros on buffer_manager.core_clk_gated: lead 32.0 to 67.3 ps
    scan hops between leaves: 25682 before, 5596 after
        final |      25 |    1969 |       73 |      0 |    81 |    +0.0% |  -80.231 |   -68337.8 |   -10160.8 |   1169 | queue_manager.enqueue_queue\[2\]$_DFF_P_/D
    [INFO RSZ-0046] Found 5939 endpoints with hold violations.
        final |       0 |    8017 |            0 |    +2.6% |  10.002 |   0.000 | rx_frontend.parse.four_dw$_DFF_P_/D
    [INFO RSZ-0032] Inserted 8017 hold buffers.

.. list-table:: After the tree, SS, func, estimated parasitics
   :header-rows: 1

   * - Figure
     - *Clock tree on the placement judged by the global router*
     - This run
   * - ``core_clk`` setup
     - -245.6 ps, 2,196 endpoints
     - -80.2 ps, TNS -10,267 ps, 774 endpoints
   * - ``link_clk`` setup
     - -133.3 ps, 1 endpoint
     - -5.3 ps, 2 endpoints (``link_rst_n`` recovery into the joint reset synchronizer)
   * - hold, worst of SS, TT, FF, after repair
     - +10.0 ps after 8,385 hold cells
     - +10.0 ps after 8,017 hold cells
   * - cells after the stage
     - 168,706
     - 155,282

The better placement carries through the tree: ``core_clk`` setup is 165 ps
better than on the router-judged placement, and the worst path is again
the header macro's read through the SEC-DED correction into the enqueue
registers. The two ``link_clk`` endpoints are the port budget of
``link_rst_n`` (500 ps) followed by a NOR2x1 that takes 215 ps into
13.8 fF; repair on the routed database is meant to size it.

Not checked here: the clock report (insertion and skew per sink) on this
tree, which runs at sign-off on the final database.
