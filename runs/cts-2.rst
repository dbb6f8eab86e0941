Clock tree of the frozen RTL
============================

This is the clock tree stage of the flow at commit ``9b7ca0d`` on the
placement of the frozen RTL (commit ``d7a8516``, *Placement with two-cycle
next-cell lookups*). The tree is SLVT, with 69 clock gate copies, an SLVT
OCC mux and BUFx16f among its buffers (*Clock tree trials on the full
placement*). Setup repair after the tree works on the worst tenth of the
failing endpoints, and hold repair on all of them, at SS, TT and FF at once.

.. image:: cts-2.png
   :width: 600

Lines from the stage log::

    clock gate copies: 69
    buffer_manager.core_clk_gated reached its flops at 399.1 ps: 4827 buffers to SLVT
    buffer_manager.free_cells0.read_clk reached its flops at 349.3 ps: 2230 buffers to SLVT
    core_clk flops 23754, 320.7 to 399.1 ps
    macros on buffer_manager.free_cells0.read_clk: lead 55.8 to 75.5 ps
    macros on buffer_manager.core_clk_gated: lead 59.4 to 86.8 ps
        final |       2 |    1595 |       44 |      4 |    42 |    +0.0% | -176.128 |   -86582.4 |   -51922.7 |   1715 | queue_manager.header_check.route_keep$_DFF_P_/D
    [INFO RSZ-0046] Found 21307 endpoints with hold violations.
        final |       1 |   23493 |            0 |    +7.6% | -23.990 | -86.557 | buffer_manager.free_cell_row0[3]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 23493 hold buffers.

(``buffer_manager.core_clk_gated`` and ``buffer_manager.free_cells0.read_clk``
are the names that synthesis gave the ``core_clk`` and ``link_clk`` roots.)

.. list-table:: After the tree, SS, func, estimated parasitics
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
   * - ``core_clk`` setup
     - -243.0 ps, 1,856 endpoints
     - -176.1 ps, TNS -51,268 ps, 1,468 endpoints
   * - ``link_clk`` setup
     - -26.9 ps
     - -151.2 ps, 12 endpoints
   * - hold, worst of SS, TT, FF
     - not timed
     - -24.0 ps, TNS -87 ps
   * - ``core_clk`` insertion at the flops, stage measure
     - 
     - 320.7 to 399.1 ps (limit 280 to 350)
   * - ``link_clk`` insertion, latest flop, stage measure
     - 
     - 349.3 ps (limit 350)
   * - macro clock pins ahead of their flops
     - 
     - 55.8 to 86.8 ps (aim 40 to 60)
   * - cells
     - 139,359
     - 171,908

The project's clock report (``scripts/clock_report.tcl``) on this database,
func mode (capture gives the same figures), estimated parasitics::

    mode     clock     scene  sinks earliest   latest    skew    occ sram_min sram_max lead_min lead_max  result
    func     core_clk  SS     23777    353.7    470.7   116.9   92.0    353.7    470.7   -63.5    57.1  insertion,skew,occ,lead
    func     core_clk  TT     23777    269.5    363.5    94.0   62.1    269.5    361.0   -48.7    45.4  ok
    func     core_clk  FF     23777    220.9    317.2    96.3   46.4    220.9    301.3   -37.8    44.6  ok
    func     link_clk  SS      9448    302.7    398.0    95.3   84.5    302.7    368.2    -2.4    55.0  insertion,skew,occ,lead
    func     link_clk  TT      9448    227.4    311.1    83.7   57.9    227.4    280.7    -0.4    46.0  ok
    func     link_clk  FF      9448    187.0    266.9    79.8   43.7    187.0    233.1     2.8    42.5  ok
    func     cfg_clk   SS       133    182.6    190.3     7.6   68.6        -        -       -       -  ok
    func     cfg_clk   TT       133    132.6    140.4     7.8   44.2        -        -       -       -  ok
    func     cfg_clk   FF       133    106.3    114.7     8.4   30.8        -        -       -       -  ok

It reads later than the stage's own figures above. The stage measures
before the OCC controllers' flops go back onto the clock port nets and
before repair and hold buffers move cells; the report times the finished
stage with the SDC's driver on the clock port. At SS, the binding corner,
``core_clk`` reaches its sinks 353.7 to 470.7 ps after the port (limit 280
to 350), skew 116.9 ps (limit 80), and the OCC takes 92.0 ps (limit 50);
``link_clk`` reaches 398.0 ps (limit 350). The report fails on insertion,
skew, OCC share and macro lead in both at-speed domains. TT and FF are
reported only.

Most hold misses were on the scan path, where one flop's output feeds the
next flop's scan input with nothing between them and the capturing flop
sits on a later branch of the tree. They took 23,493 delay cells, 7.6 % of
the area. Stitching each chain along the tree's leaves rather than by
position alone would avoid most of them.

The worst ``link_clk`` paths after the tree are the assertion of
``core_rst_n`` into the ``link_clk`` joint-reset synchronizer, whose port
budget now counts from the tree's mean arrival. The worst ``core_clk`` paths
are still the header macro's read into the enqueue logic.

The macro lead loop stopped after six rounds with the leads 56 to 87 ps,
over the 40 to 60 ps aim.
