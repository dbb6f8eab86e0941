Clock tree on the placement judged by the global router
=======================================================

The clock tree stage of flow ``af9cdfb`` on *Placement judged by the global
router* (RTL ``d7a8516``), run at 6 threads in a side folder while the
placement with the placer's own estimate was still going. Against *Clock
tree of the frozen RTL* the tree carries no non-default rules, and the scan
chains are stitched again along its leaves before timing repair
(``flow/scan_leaves.tcl``).

.. image:: cts-3.png
   :width: 600

Lines from the stage log::

    clock gate copies: 69
    buffer_manager.core_clk_gated reached its flops at 438.2 ps: 4811 buffers to SLVT
    core_clk flops 23754, 356.1 to 438.2 ps
    scan hops between leaves: 26287 before, 5381 after
    buffers left without loads: 6
        final |       5 |    2338 |       50 |     10 |    33 |    +0.1% | -245.568 |  -107253.7 |  -172498.2 |   2437 | queue_manager.enqueue_queue\[2\]$_DFF_P_/D
    [INFO RSZ-0046] Found 6316 endpoints with hold violations.
        final |       0 |    8385 |            0 |    +2.7% |  10.004 |   0.000 | queue_manager.entry_beat[8412]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8385 hold buffers.

.. list-table:: After the tree, SS, func, estimated parasitics
   :header-rows: 1

   * - Figure
     - *Clock tree of the frozen RTL*
     - This run
   * - ``core_clk`` setup
     - -176.1 ps, 1,468 endpoints
     - -245.6 ps, TNS -172,195 ps, 2,196 endpoints
   * - ``link_clk`` setup
     - -151.2 ps (the joint-reset bound)
     - -133.3 ps, 1 endpoint (receive gate enable into the free-header fetch)
   * - hold, worst of SS, TT, FF, after repair
     - -24.0 ps after 23,493 hold cells
     - +10.0 ps (the repair margin) after 8,385 hold cells
   * - scan hops between leaves
     - 25,998
     - 5,381

Stitching along the leaves took the hold cells from 23,493 to 8,385 and
closed hold at the stage (+2.7 % area against +7.6 %). The joint-reset
crossings have left the worst list. The worst ``core_clk`` paths are again
the header macro's read through the header SEC-DED correction into the
enqueue registers (-245.6 ps); the free-cell row select of the placement
(-422.9 ps) was repaired to below them.

The project's clock report (``scripts/clock_report.tcl``) on this database,
func mode (capture gives the same figures for ``core_clk`` and
``link_clk``), estimated parasitics::

    mode     clock     scene  sinks earliest   latest    skew    occ sram_min sram_max lead_min lead_max  result
    func     core_clk  SS     23777    401.5    520.0   118.5   92.3    401.5    520.0   -63.7    62.8  insertion,skew,occ,lead
    func     core_clk  TT     23777    305.0    397.7    92.7   62.3    305.0    397.7   -44.3    51.2  ok
    func     core_clk  FF     23777    249.7    341.2    91.5   46.6    249.7    331.0   -30.0    49.3  ok
    func     link_clk  SS      9448    330.0    434.2   104.2   84.6    330.0    434.2   -69.5    55.3  insertion,skew,occ,lead
    func     cfg_clk   SS       133    192.9    201.1     8.2   74.8        -        -       -       -  ok
    clock_report: FAIL

The tree is later than that of *Clock tree of the frozen RTL* (``core_clk``
401.5 to 520.0 ps against 353.7 to 470.7 at SS): the routability-driven
placement spreads the registers of each gate further, and the register
trees below the gates grew. Insertion, skew, OCC share and macro lead fail
at SS in both at-speed domains, as before.

The scan-shift check (``scripts/scan_check.sh``) on this database's
netlist first failed to compile: the stage had given each macro branch head
and each macro clock tap an instance and a net of one name, which Icarus
refuses. With those 46 nets renamed as flow ``207a942`` now names them, it
passed::

    scan: chain lengths 131 2375 2375 2375 2375 2375 2375 2375 2375 2375 2375 1885 1884 1885 1884 1885
    PASS scan: 16 chains shift a 64-bit pattern, 33304 scan flops in chains

The floorplan check (``scripts/check_floorplan.tcl``) passes on it, with
all 33,304 scan flops on the 16 chains.
