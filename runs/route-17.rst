Detailed route of the lapse-repaired RTL with the macro strip closed
=====================================================================

RTL ``8669154``, flow of ``978b72d``, built by ``make route`` from an
empty build folder on a new machine: eight threads for every stage but global
and detailed route, which take twelve. Synthesis, placement, the tree
stage and global route gave the figures of *Layout of the lapse-repaired
RTL with room in the release-record array* to the last digit (tree stage
``core_clk`` -75.5 ps on 827 endpoints, global route -30.0 ps on 33,
``link_clk`` +26.3 ps, hold met at every corner, FF +9.6 ps).

What changed
------------

The detailed route of the earlier run kept 15 M4 spacing violations along
the east edge of cell macro 8 of both banks from round 21 on. The cell
macros' M4 obstruction stops 0.1 um short of their east edge, where only
the ends of the M4 supply rails reach 0.052 um past it, so no wire fits
there. ``flow/route.tcl`` now closes that strip on M4 for the route and
opens it again before the database is written.

Detailed route
--------------

Violations after each round, from the router's log: 97,438 / 32,243 /
30,527 / 4,855 / 2,177 / 988 / 651 / 401 / 326 / 227 / 132 / 97 / 87 / 63 /
48 / 48 / 29 / 29 / 22 / 20 / 20, then 13 from round 21 to round 31, 11,
19, 19, 13 ... and 11, 11, 12, 12 in rounds 38 to 41 (the per-round reports
``5_route_drc.rpt-N.rpt`` give the same late figures; those of rounds 27
and 28 are missing). Round 0 read 97,438 against the earlier run's 97,430, and both runs
ended their first 20 rounds with 13 to 20 violations left.

The run did not end. In its 43rd round, at 27.5 GB, the kernel stopped it
for lack of memory, because a second detailed route (*Detailed route with
keep-outs along the macro edges*) had been started beside it on the same
48 GB machine; the two together needed about 55 GB. The make target then
started this route again, and that copy was stopped by hand, so the log of
this run was overwritten and the round counts above were read from it
while it ran. There is no routed database.

The 12 violations after round 41 (``5_route_drc.rpt-42.rpt``) all lie
within 0.8 um of the east edge of cell macro 8 of bank 1 (x 309.9 to
310.8 um, y 58 to 69 um): 6 M6 shorts between signal nets, 3 M6 spacing
to the landing pads of the grid's via stacks, 3 M4 spacing and shorts at
the closed strip. The two M3 shorts to VDD in the release-record array
that were still there in round 26 had gone. The first route of global
route had listed its one congested bin at the same place (308.94 to
309.51 um, 58.71 to 59.28 um: eight nets on seven horizontal tracks),
among them ``_134999_`` and ``buffer_manager.g_next[122].next_cell[6]``,
which the router's violations name too.

The cause is the grid, not the strip. An M5 strap pair (VDD 310.152 to
310.368 um, VSS 310.440 to 310.656 um) starts 0.094 um east of the
macro's edge. Between the edge and the pair there is room for one or two
M5 tracks, the pair's via stacks up to M8 put M6 landing pads in the gap
every 5 um, and M6 is the only horizontal layer over the macro. Global
route counted the strip and the gap as capacity and dropped nets from M6
over the macro into them. Closing the strip only moved the M4 violations
from x 310.0 to the macro edge at 310.058 and added M5 shorts to the VDD
strap, which later rounds turned into M6 shorts.

Not done
--------

- No routed database, extraction, ECO, stream or sign-off of this flow.
- The fix that the violations point to, keep-outs on M4 and M5 between
  the macro edge and such a strap pair from global route on, is the next
  run (*Detailed route with keep-outs along the macro edges*).
