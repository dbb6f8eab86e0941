Detailed route, fill and stream of the placement with the table's readers beside it
====================================================================================

``make route`` (12 threads, ten rounds), then ``make finish`` and ``make
gds`` (8 threads), on *Global route of the placement with the table's
readers beside it* (RTL ``6940e01``, flow as at the commit that adds this
record, less its changes to ``flow/eco.tcl`` and the two picture scripts).
The route stage started from the global route of that record; the
stages before it were not run again.

.. image:: route-9.png

The layout (fillers left out of the picture). Violation map after the
third round (round 2, 23,267 entries in the report, which keeps at most
10,000 of a type; the router counted 24,186):

.. image:: route-9-violations.png

Detailed route
--------------

Pin access took 15 min 48 s, the ten rounds 2 h 19 min (22 h of processor
time), at most 28.4 GB. The router's counts after each round::

    round        0       1       2      3      4     5     6     7     8    9   final check
    violations   91,081  25,278  24,186 3,211  1,252 641   428   267   207  72  33
    minutes      37.1    35.1    29.4   14.8   4.7   2.9   2.1   2.2   2.0  2.2 6.0

The first two rounds repeat those of *Detailed route of the placement
with the table's readers beside it* to the violation, as a run at a fixed
thread count should. Most of the cut came in the fourth round (round 3),
where the router's cost on violations rises.

Left after the last round (``build/reports/5_route_drc.rpt``, 33 entries,
counted by ``scripts/congestion_png.py``)::

       9  Metal Spacing on M3
       4  Lef58EolKeepOut on M4
       3  Short on M3
       3  Short on M2
       3  Lef58EolKeepOut on M2
       2  Short on M4
       2  Metal Spacing on M4
       2  Lef58CutSpacingTable on V4
       2  Recheck on M3
       1  Lef58SpacingEndOfLine on M2
       1  Lef58SpacingEndOfLine on M4
       1  Recheck on M2

Twenty-six of them lie in one spot at x = 137 to 161 um, y = 34 to 44 um
(the south band of dense cells west of the clock port), two at (304.5,
145.2) in the table region's north-east corner, the rest at (175.4, 24.8)
and (223.9, 25.1). The map after round 2 shows the same three places as
the densest bins of the clock-tree database (*Detailed route of the
placement with the table's readers beside it*). All nets are routed; the
stage found no antenna violation (the kit has no antenna rules).

Finish and stream
-----------------

``make finish``: 547,371 fillers, cell area 32,361 um2 (62 % of the core),
both supply nets connected, extraction of 162,702 nets. Its corner table
(routed parasitics, functional mode)::

    SS  setup wns     19.7 ps  tns   -76228.2 ps  failing 1582
    SS  hold  wns     48.3 ps  tns        0.0 ps  failing 0
    TT  setup wns    160.2 ps  tns      -11.8 ps  failing 1
    TT  hold  wns     27.5 ps  tns      -31.5 ps  failing 4
    FF  setup wns    235.3 ps  tns        0.0 ps  failing 0
    FF  hold  wns     15.4 ps  tns     -301.0 ps  failing 57

The ``wns`` column is wrong where several clocks are timed: it takes the
worst path of the first path group found rather than the least of all
groups, so SS setup shows +19.7 ps beside 1,582 failing endpoints. The
failing counts and totals are right. ``flow/finish.tcl`` takes the least
of the groups from the next run of the stage on; the sign-off run on this
layout gives the worst slack of each mode and corner
(*Sign-off of the first routed layout*).

``make gds``: 1 min, 209 cells, the kit's cell layouts merged; the two
memories stay empty cells, as the kit ships no layout for them.

What follows
------------

- Setup misses at SS on 1,582 endpoints. No timing repair has run on
  routed or global-route parasitics: repair ran last after the tree. The
  ECO stage (``make eco``) repairs setup and hold on the routed
  parasitics and lets the router work again on what it changed and on the
  33 violations. It now stops after ten rounds too, and writes its
  database whatever the router leaves, so that sign-off judges it.
- Hold misses at FF on 57 endpoints (-301 ps in all) and at TT on 4, after
  the tree's repair gave +10 ps on estimated parasitics.
