Placement with the name-keeping synthesis
=========================================

RTL ``1322422``, flow ``2f9842b`` (synthesis maps arrays to flops first,
keeps every flop and leaves state machines as written; see *Trial logic
checks on the clock-tree database*), 8 threads, from synthesis in a build
folder of its own. Synthesis gives 130,129 cells (128,989 with the earlier
script), and the outline at 54 % is again 326.16 x 163.08 um.

Setup at SS, placement parasitics, func::

    cfg_clk    wns   2181.6 ps  tns        0.0 ps  failing 0
    core_clk   wns   -185.5 ps  tns   -18086.9 ps  failing 349
    link_clk   wns     77.8 ps  tns        0.0 ps  failing 0

and capture::

    core_clk   wns   -185.5 ps  tns   -18086.9 ps  failing 349
    link_clk   wns     77.8 ps  tns        0.0 ps  failing 0
    scan_clk   wns   4681.6 ps  tns        0.0 ps  failing 0

.. list-table:: Setup at SS after placement, func and capture
   :header-rows: 1

   * - Clock
     - *Placement of the RTL with the five timing changes*
     - This run
   * - ``core_clk``
     - -69.4 ps, 258 endpoints
     - -185.5 ps, TNS -18,087 ps, 349 endpoints
   * - ``link_clk``
     - +83.7 ps
     - +77.8 ps
   * - cells after placement
     - 139,514
     - 140,174 (SLVT 12.1 %)

The same RTL placed 116 ps worse. The worst paths are the gather of the
eight words' double-error flags into ``tx_err`` (-185.5 ps) and
``tx_ecc.double_seen`` (-159.4 ps), which the earlier placement had put
near their sources, and the core reset copy into the release walker's
one-hot cell number (-132.1 ps). The sender's table loop, the worst path
before, now has +18.6 ps. The netlist differs only by kept flops and
unmerged registers, so the spread between the two runs is the placement's
own sensitivity on paths that cross the die; the gather into ``tx_err``
needs a stage of its own or a placement bound for it.

Not checked here: the clock tree and global route of this placement.
