Detailed route without the grid stacks beside the macro edges
============================================================

RTL ``8669154``, flow of ``13279f0`` for detailed route and of the
commit after it for the route-fix stage. The global-route database is
the one of *Detailed route with keep-outs along the macro edges*
(route-18): the build folder was copied with its stamps, and only the
route stamp changed, so this run differs from route-18 from detailed
route on. Twelve threads for detailed route, eight for the other stages,
alone on the machine.

The change
----------

``flow/strap_stacks.tcl``, called by detailed route before it starts:
on each M5 strap that starts less than 1 um east of a macro's edge, over
the macro's height, the stacks from M5 to the M8 mesh (VIA56, the M6 pad
of 0.21 x 0.44 um that the grid adds, V6, V7) are removed. The straps keep
their V5 connects to the M6 straps every 5.4 um, which join the M7 straps
and the mesh as before. Found: VDD on 2 straps (east of cell macro 8 in
both banks), VSS on 4 (cell macro 8 and cell macro 7 in both banks); 52
via and pad shapes removed, 39 connects kept.

Detailed route
--------------

Pin access 6 min, detail routing 1 h 52 min, peak 31.3 GB. Violations
after each round:

::

    99,143 / 34,640 / 33,755 / 5,587 / 2,199 / 1,142 / 759 / 505 / 341 /
    199 / 60 / 38 / 34 / 11 / 11 / 11 / 8 / 8 / 4 / 4 / 4 / 3 (rounds 21 to 26)
    / 2 (27 to 31) / 1 from round 32 to the end (rounds 61 to 64 skipped)

Against route-18 (99,380 / 34,848 / 33,360 / 5,660 / 2,253 / 1,435 /
1,004 / 797 / 570 / 379 / 220 / 166 / 137 ...; 6 from round 32): after
round 12, 34 violations (route-18: 137), 2 of them in the 20 um tile over
and east of cell macro 8 (route-18: 88); none there from round 16 on.
Wire length 1,948,493 um, 2,322,181 vias. Antenna check: no violation.

The one violation left::

    Metal Spacing M3  (131.958, 29.953)-(131.961, 29.987)  _012451_ / VDD

``_012451_`` is the scan connection from ``g_record[5].record[19]`` to
``g_record[5].record[13]`` in the release-record array; its M3 wire at
x 131.949 um passes 3 nm from the M3 pad of the grid's stack from the M5
strap at x 131.952 down to the M2 rail at y 29.97 um.

Route fix
---------

``flow/route_fix.tcl`` (stage ``route-fix``, between detailed route and
the ECO) reads the router's last report. A signal wire against a stack
from an M5 strap to an M2 rail is the one kind that it repairs, by
removing that stack whole; the rail keeps its stacks under the straps
5.4 um to either side. Any other violation, a violation with no stack
beside it, or a line of the report that it cannot read stops the stage
without a database: run on a report with a signal-to-signal short, on one
with a spacing marker 32 um from any stack and on one with an unreadable
line, it stopped with those three errors.

Here it removed the one stack (via4_5, VIA34, the M3 pad, VIA23 at
x 131.952 to 132.168 um, y 29.953 to 29.987 um).

ECO, finishing, stream
----------------------

On the extracted layout, before the ECO (``5_2_eco_before``)::

    core_clk   wns   -115.4 ps  tns    -6305.6 ps  failing 227
    link_clk   wns    -48.7 ps  tns      -48.7 ps  failing 1
    FF  link_clk   hold wns   -5.4 ps  tns  -17.4 ps  failing 5

After 220 threshold swaps (``5_2_eco_after``)::

    core_clk   wns   -102.8 ps  tns    -2812.3 ps  failing 92
    link_clk   wns     20.8 ps  tns        0.0 ps  failing 0
    FF  link_clk   hold wns   -4.2 ps  tns   -8.1 ps  failing 2

Finished database, by corner (``6_final_corners.txt``)::

    SS  setup wns   -102.8 ps  tns    -1854.2 ps  failing 57
    SS  hold  wns     21.7 ps  tns        0.0 ps  failing 0
    TT  setup wns     69.7 ps  tns        0.0 ps  failing 0
    TT  hold  wns     13.1 ps  tns        0.0 ps  failing 0
    FF  setup wns    119.5 ps  tns        0.0 ps  failing 0
    FF  hold  wns     -4.2 ps  tns       -8.1 ps  failing 2

Design area 33,659 um2 (62 % of the core), 591,071 filler cells; the
final database is 392.7 MB, the stream 325.6 MB (224 cells).

Global route had read -31.6 ps on 17 endpoints; extraction reads -115.4
on 227. The worst paths start at ``ingress_entries.load_hdr`` and
``release_walker.pick_hdr`` and run through chains of five to seven
synthesis buffers (BUFx2 and BUFx3, ten loads each, 40 to 110 ps a
stage), and their launch clock arrives 50 to 75 ps after the capture
clock (384 to 410 ps against 334 to 351 ps at SS). The two FF hold misses
are on ``link_clk`` in the release-record array, from
``handover_record[14]`` to ``g_record[76].record[14]`` (-4.2 ps) and its
neighbour (-4.0 ps): the capture clock arrives 83 ps after the launch clock
(336.5 against 253.3 ps), and no threshold swap on the two-cell path
covers it.

.. image:: route-19.png

The picture is the finished DEF, fillers left out.

Sign-off, layout checks
-----------------------

``signoff run signoff/delphos_vca.toml --only
routing,lvs,drc,antenna,placement,macros,grid -j 6`` on this layout (a
partial run, so no verdict of sign-off)::

    PASS  grid         7 of 7 items
    PASS  placement    4 of 4 items
    PASS  macros       11 of 11 items
    PASS  drc          3 of 3 items; the deck ran on 116 of the die's 578
                       windows; 133,329 markers in 16 rules that stock
                       blocks break too are not judged
    N/A   antenna      the kit has no antenna rules
    FAIL  routing      5 of 6 items; the one failure: nothing fails under
                       the pending row delphos_vca:routing
    FAIL  lvs          7 of 8 items; the one failure: nothing fails under
                       the pending row delphos_vca:lvs; the GDS's metal and
                       vias were traced to the cells' pins (the kit has no
                       LVS deck), the macros taken as their LEF pins

Routing and LVS find nothing wrong in the layout; both rows are removed
from the pending list.

Sign-off, timing, power and logic checks
----------------------------------------

``--only slack,clocks,electrical,corners,parasitics,power,ir -j 6`` and
``--only lock,size,equiv,rtl,structure,crossings,gatesim -j 4`` on the same
layout, beside the layout run::

    PASS  parasitics, corners, power
    OPEN  slack        59 of 66: setup func/SS and capture/SS -102.8 ps,
                       93 of 73,559 endpoints, -2.879 ns; hold func/FF and
                       capture/FF -4.2 ps (2); shift hold -40.6 ps at SS
                       (61), -16.6 ps at TT (28), -22.4 ps at FF (177)
    OPEN  electrical   10 of 19: slew 18 pins over at SS, 6 at TT, 7 at FF
                       in every mode, worst next_cell_muxes.mux_290/A
                       420.4 ps (at most 320)
    PASS  lock, size, structure, equiv (scan_en at 0), crossings, rtl
    FAIL  gatesim      23 of 24: final/test=model_cases from seed 3,
                       "preferred offers after a lapse: offers lapsing in
                       cycles 17654 and 17655 were made again in 17661 and
                       17664, not 6 cycles later"

The same run passed on the synthesized netlist from the same start and on
the final netlist from the other two random starts and from all ones; the
cause lay in the bench (below).

The clocks check was still waiting behind the constraint audits (one
thread, one to two hours a mode; func took about 1 h 40 min) when this was
recorded. The ir check, run on its own (``--only ir -j 2``), passes::

    PASS  ir   drop/VDD 1.4867 % (at most 3), 10.4 mV at clkload672 (5.4, 121.77)
               drop/VSS 1.2066 % (at most 3), 8.45 mV at
               ingress_buffer.bank0_cell8.macro_rclk_tap (298.188, 120.42)

against 1.40 % and 1.17 % on the record-gate copies, with the 52 stack
shapes beside cell macros 7 and 8 and the one stack of the route-fix
stage removed.

Clock report
------------

``make clock-report`` on the finished database, at SS (ps after the port)::

    core_clk  sinks 25,516  302.0 to 422.8  skew 120.8  OCC 63.5  macro lead -46.6 to 72.7
    link_clk  sinks  9,450  260.4 to 471.4  skew 211.0  OCC 65.7  macro lead  44.0 to 67.3
    cfg_clk   sinks    133  543.4 to 590.7  skew  47.3

It fails on insertion, skew, OCC and lead for both fast clocks at SS.

Wire capacitance at global route
--------------------------------

``scripts/rc_correlation.tcl`` on ``5_route.odb`` (guides kept) and the
ECO's SPEF, one net in ten::

    17,628 nets: placement 31,768 fF, global route 36,205 fF, extracted 38,590 fF
    least squares: extracted = 1.271 x placement -0.101 fF
                   extracted = 1.145 x global route -0.163 fF
    worst setup at SS: placement estimate -88.7 ps, global route -31.6 ps,
                       extracted -115.4 ps

By extracted capacitance the ratio to the global-route estimate runs from
1.04 (1 to 3 fF) to 1.18 (10 to 30 fF) and 1.29 (above 30 fF). The
global-route stage repairs on the kit's layer values, which the routed
wires exceed, so it stopped at -31.6 ps where the layout needed more.

Not done
--------

- No whole sign-off run; the clocks, sdc, constrained and exceptions
  checks of this layout were not read.
- ``make views`` and the SDC views of the routed layout were not run.
- The scan shift check did not finish within its limit, twice. It shifts
  as many cycles as there are scan flops (one chain may hold them all), and
  the final netlist of route-19 has 35,045 of them, against 33,576 when it
  last passed (``runs/signoff-5.rst``). The same compiled simulation run
  by hand with a limit of about two hours had printed nothing after 100
  minutes; whether a chain stays unknown (the run then shifts all 35,145
  cycles) or the simulation is only slow is not known.

Gate-level bench failure and its repair
---------------------------------------

The failing run was traced on the RTL bench (built by
``scripts/bench_entries.sh`` in a scratch folder). ``+verilator+seed``
seeds the bench's own stimulus as well as the initial values, and the RTL
bench fails ``model_cases`` from stimulus seeds 2 and 10 of 1 to 12 with
the same message, from random, all-zero and all-one initial values alike;
the final netlist fails seed 3 from all three. Resetting every register of
the egress logic that has no reset, in a scratch copy, changed nothing.
The cause is the bench: ``case_entry_ro`` leaves the link partner at 20
posted data credits, ``case_ordering_ro`` (which restores them) is skipped
at ``PENDING_ENTRIES`` = 2, and with some write lengths the reservations of
``case_preferred_offers`` leave 11 credits, under the 12 that an offer
after another of the same pool must keep to spare (*Delphos-VCA
interface*, section Request, offer and transfer). The younger lapsed entry
then waits for credit, and its offer comes later than the case expects.

``edbbdf7`` starts ``case_preferred_offers`` from the generous partner
credits. The RTL bench then passes ``model_cases`` from seeds 1 to 12, and
sign-off's gatesim check passes every run on both netlists of route-19
(``--only lock,design,bench,coverage,mutants,gatesim``).

With that bench, the same run read bench 12 runs in 68 s, lines 98.8 %,
branches 98.0 %, mutants 26 of 30 and 19 of 20 (the survivors as before).

Own checks on the final netlist
-------------------------------

``make check-own`` with the final netlist (the commands of ``make
signoff``), beside the sign-off runs::

    PASS occ     exactly 2 pulses in each of 4,705 captures, OCC cone of 109 cells
    FAIL scan    simulation timed out (Icarus, 900 s limit; 35,045 scan flops
                 in 16 chains); run again with less load beside it, it timed
                 out again
    PASS reset   29 control outputs known from cycle 0 after release
    PASS slvt    SLVT share 17.3 % (29,901 of 173,060 instances)
    check_floorplan: pass, utilization 62.0 %, 16 chains hold 35,045 scan flops
