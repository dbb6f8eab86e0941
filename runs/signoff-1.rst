Sign-off of the first routed layout
===================================

``make signoff`` on the layout of *Detailed route, fill and stream of the
placement with the table's readers beside it* (RTL ``6940e01``), started
at once after the stream, with the pending list as it stood before this
run. ``make signoff`` ran, side by side, the clock report, the own checks
on the final netlist (``make check-own``), the floorplan check and
``signoff run signoff/delphos_vca.toml --record``, which writes
``runs/signoff.csv`` when it ends.

Verdict
-------

The run had not ended when this record was written, 2 h 35 min after it
started: its routing check (a tiled check of the routed database) was
still running, so it has given no verdict and ``runs/signoff.csv`` was not
written. Every check before it had reported; they are below. Each of the
real misses listed further down makes the run fail whatever the routing
check gives.

Many checks failed only on their pending row ("nothing fails under the
pending row ...: remove the row"): the list had been written before there
was a final netlist, database or GDS, and these checks now pass. The
pending list has been brought up to date after the run.

Checks, as the run printed them
-------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 67 s
    FAIL  antenna      0 of 1 items passed, 97 s
    FAIL  structure    7 of 8 items passed, 120 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  bench        18 of 18 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 323 s
    FAIL  equiv        6 of 7 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 794 s
    FAIL  gatesim      24 of 25 items passed, 845 s
    FAIL  rtl          7 of 8 items passed, 1733 s
    FAIL  placement    4 of 5 items passed, 3816 s
    FAIL  crossings    17 of 18 items passed, 4048 s
    FAIL  grid         7 of 8 items passed, 4048 s
    OPEN  drc          3 of 4 items passed, 4974 s
    OPEN  lvs          6 of 7 items passed, 5487 s
    FAIL  power        6 of 7 items passed, 5963 s
    FAIL  macros       11 of 12 items passed, 7867 s
    FAIL  parasitics   3 of 4 items passed, 8451 s
    OPEN  electrical   0 of 19 items passed, 8451 s
    OPEN  slack        52 of 66 items passed, 8468 s
    FAIL  corners      14 of 15 items passed, 8468 s
    OPEN  ir           0 of 2 items passed, 8822 s

What fails in the design
------------------------

- Timing: setup at SS -311.3 ps (``queue_manager.release_walker.pick_hdr[2]`` to
  ``buffer_manager.free_credit_data[2]``), 1,571 of 70,133 endpoints, 76.05
  ns in all, the same in capture; at TT -11.8 ps on one endpoint. Hold at
  FF -25.6 ps on 57 endpoints (a scan hop between two release records), at
  TT -14.9 ps on 4. In shift, hold misses by up to -391.7 ps at SS on 236
  endpoints (``reg_port.core_side.held_wdata`` to the core's register
  flops) and output hold by -278.9 ps on 35 (``reg_rdata``). Slew: 2,707
  pins over the limit at SS, worst the SE pins of the receive beat gate's
  copies (1.501 ns against 0.32 ns): the tree stage copies a gate with its
  SE net and nothing buffers that net afterwards. No repair has run after
  the tree.
- IR drop (static, ideal supplies at the bumps of ``power.sources``): VDD
  9.7 % (67.9 mV at (5.5, 159.6) um, the north-west edge, 54 um beyond the
  last bump row), VSS 15.1 % (106 mV at (146.1, 3.8) um, the south edge
  beside the clock root), against 3 %.
- DRC: 86 markers of M6.W.2 ("Max. vertical width of M6 : 640nm") in the
  113 of the die's 561 windows that the deck ran on, at x = 153.66,
  159.06, 164.46 ... um on y = 44.16 um and the other M8 straps: the
  grid's stacks of vias from the M5 straps to the M8 mesh leave M6 pads
  0.054 x 1.536 um. ``flow/grid.tcl`` now keeps these stacks to six rows;
  a floorplan built with it has no M6 pad over 0.64 um and both nets
  connected, but the layout has not been rebuilt with it. The deck's
  71,798 markers in 15 rules that stock blocks break too are not judged by
  sign-off and have not been read here; the two memories are black boxes
  without layout.
- LVS: 8 shorts, among them VDD to a clock leaf net below
  ``queue_manager.tlp_queues.g_link[77].gate`` and VSS to a signal net:
  the detailed route's last 33 violations include 8 shorts. The kit has no
  LVS deck; sign-off traced the GDS's metal to the cells' pins.
- Clock targets (own check, clock report on the routed parasitics)::

      func     core_clk  SS     24047    367.3    502.4   135.1   92.6    367.3    490.8   -45.0    84.5  insertion,skew,occ,lead
      func     core_clk  TT     24047    274.8    395.5   120.7   60.5    274.8    373.3   -31.1    73.9  ok
      func     core_clk  FF     24047    225.3    341.6   116.2   43.7    225.3    309.6   -19.8    71.1  ok
      func     link_clk  SS      9450    348.7    489.0   140.3   90.2    348.7    383.6    23.5    69.3  insertion,skew,occ,lead
      func     cfg_clk   SS       133    190.9    204.0    13.1   72.6        -        -       -       -  ok
      capture  scan_clk  SS       133    221.8    234.8    13.1  103.5        -        -       -       -  ok
      clock_report: FAIL

  On routed parasitics the tree builder's tree is later and more skewed
  than on the placement (*Clock tree of the placement with the table's
  readers beside it*: 374.6 to 499.1 ps, skew 124.4 ps).

Own checks on the final netlist and database
--------------------------------------------

::

    PASS occ: exactly 2 pulses per capture in 20 patterns, none at scan_en edges, func and shift clocks pass, OCC cone of 81 cells of build/6_final.v simulated
    PASS scan: 16 chains shift a 64-bit pattern, 33576 scan flops in chains, build/6_final.v
    PASS reset: 29 control outputs known from cycle 0 after release (limit 8, checked to cycle 200), whole netlist build/6_final.v from all-X
    PASS slvt: SLVT share 18.1% (29133 of 160664 instances, limit 35%) in build/6_final.v
    utilization 62.5% (cells 26287 um2, macros 6074 um2, core 51788 um2)

The floorplan check stopped on the routed database: it asked the wire of
each signal net for a method that OpenROAD does not have. It now reads
each wire's layers with the wire decoder; run again by hand on the same
database it passes ("check_floorplan: pass", signal wires on no layer
above M7, 16 scan chains holding all 33,576 scan flops), and with a net
routed on M8 added (``tests/cases/signal_on_m8.tcl``) it fails ("FAIL
m8_probe is routed on M8"). The run of ``make signoff`` itself therefore
counts the own checks as failed.
