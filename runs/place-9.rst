Placement of the RTL with the five timing changes
=================================================

RTL ``1322422``, flow ``665af95``, 8 threads, from synthesis in a build
folder of its own. Against *Placement with the macros on the track grid
and the next-cell table east* (RTL ``d7a8516``) the RTL has five changes,
each asked for by a line of that run's report or of the global route of
its tree (*Global and detailed route of the clock tree on the track-grid
placement*):

.. list-table::
   :header-rows: 1

   * - Path in the earlier report
     - Slack there
     - Change
   * - header macro read, SEC-DED, enqueue queue
     - -98.0 ps
     - corrected header fields registered before routing
   * - egress outcome into the reserved data
     - -87.1 ps
     - offered neighbour decoded a cycle early, four inputs checked at once
   * - column data into ``tx_err``
     - -58.4 ps
     - the charge of an ended TLP taken a cycle later, so ``tx_err`` drives
       only its pin
   * - ``load_hdr`` into the entries' credits
     - -54.9 ps (-707.4 ps at global route)
     - beats and credits of the release record registered, pop header
       held in its own register
   * - release walker and crossbar sender through the next-cell table
     - -51.0 and -39.0 ps (-483.6 ps at global route)
     - cell number held as two one-hot halves of 16 lines

Synthesis gives 128,989 cells (130,971 before), and the outline at 54 %
becomes 325.62 x 162.81 um::

    outline 325.620 x 162.810 um, cells 21386.7 um2, macros 6074.4 um2, utilization 53.9%

A placement with the first two changes alone (RTL ``e3740f4``, same flow
otherwise) measured -395.0 ps on ``core_clk``: the record select of
``load_hdr`` into the entries was left with a weak buffer tree, which the
third and fourth changes then took apart.

.. image:: place-9.png
   :width: 600

Setup at SS, placement parasitics (``flow/report.tcl``), func::

    cfg_clk    wns   2183.1 ps  tns        0.0 ps  failing 0
    core_clk   wns    -69.4 ps  tns    -5108.4 ps  failing 258
    link_clk   wns     83.7 ps  tns        0.0 ps  failing 0

and capture::

    core_clk   wns    -69.4 ps  tns    -5108.4 ps  failing 258
    link_clk   wns     83.7 ps  tns        0.0 ps  failing 0
    scan_clk   wns   4683.1 ps  tns        0.0 ps  failing 0

.. list-table:: Setup at SS after placement, func and capture
   :header-rows: 1

   * - Clock
     - RTL ``d7a8516``
     - RTL ``1322422``
   * - ``core_clk``
     - -98.0 ps, TNS -5,397 ps, 217 endpoints
     - -69.4 ps, TNS -5,108 ps, 258 endpoints
   * - ``link_clk``
     - +60.2 ps (func), +86.7 ps (capture)
     - +83.7 ps
   * - cells after placement
     - 149,602
     - 139,514 (SLVT 12.6 %)

``core_clk`` is 22 ps outside the -47 ps aim. The worst paths now run
round the crossbar sender's own lookup (``next_low`` through the next-cell
table into ``next_high``, -69.4 ps), whose table is held east of the
macros while the sender sits west of them, and the release walker's
lookup (-30.5 ps). The header and outcome paths have left the list.

Not checked here: bench figures are those of the RTL's own bench run
(unchanged: 0.94 and 0.9987 beats per cycle, 6 cycles grant to beat).
