Placement with the macros on the track grid and the next-cell table east
=========================================================================

RTL ``d7a8516``, flow ``505789d`` at 8 threads, from the floorplan (build
cache of this run; the clock tree stage was started after it and stopped
with the session). Against *Placement judged by the global router* the
macros of the lower row stand at y = 43.2 um and the phase tables at
151.2 um, both multiples of 2.16 um, so that every M4 pin lies on a track
(*Global route in three rounds and the first detailed route*), and the
buffer manager's next-cell table is held east of the macros (*Trial:
next-cell table held east of the macros*).

.. image:: place-8.png
   :width: 600

Lines from the stage log::

    next-cell table: 2304 cells east of x = 303.364 um
    [INFO GPL-1012] Total routability artificial inflation: 2472.55 (+10.73%)
        final |      25 |    3565 |      458 |      5 |   211 |    +0.3% | -120.656 |   -38479.2 |   -11007.3 |    332 | egress_arbiter.pools.reserved_data\[23\]$_SDFF_PP0_/D
        final |     +1.3% |     514 |    2044 |           923 |         0

Setup at SS, placement parasitics, func (``flow/report.tcl``)::

    cfg_clk    wns   2186.2 ps  tns        0.0 ps  failing 0
    core_clk   wns    -98.0 ps  tns    -5396.5 ps  failing 217
    link_clk   wns     60.2 ps  tns        0.0 ps  failing 0

and capture::

    core_clk   wns    -98.0 ps  tns    -5396.5 ps  failing 217
    link_clk   wns     86.7 ps  tns        0.0 ps  failing 0
    scan_clk   wns   4686.2 ps  tns        0.0 ps  failing 0

This is the best placement of the frozen RTL so far: ``core_clk`` -98.0 ps
against -243.0 (*Placement with two-cycle next-cell lookups*) and -422.9
(*Placement judged by the global router*), still 51 ps outside the -47 ps
aim; ``link_clk`` meets its aim with margin. The worst paths are the header
macro's read through the header SEC-DED correction into the enqueue
registers (-98.0 ps) and the egress arbiter's outcome into its reserved
data (-87.1 ps). 149,602 instances, taps and tie cells included.

Not checked here: global route, the clock tree on this placement.
