ECO stage with buffering on the extracted rebuild
=================================================

The ECO stage as it then stood (extraction, slew repair, setup and hold
repair with buffers, incremental global and detailed route) on the routed
database of *Detailed route of the rebuild with the new grid* (RTL
``6940e01``), 12 threads, alone on the machine. It did not end: the kernel
stopped it for lack of memory in the first round of its detailed route.
That build folder was lost with its machine, so its log is not in the
repository; the lines below are those that the stage printed.

Two changes to the stage came first, each from a stop of an earlier
attempt on the same database:

- ``estimate_parasitics -placement`` ahead of the extraction. Without it
  the nets that repair creates or changes fell back to wire-load models
  (EST-0027) and buffering stopped on them (RSZ-0075).
- ``repair_timing -setup -skip_buffer_removal``. Removing a buffer merges
  two nets, and the incremental global route then stopped on the merged
  net (GRT-0703).

What it did
-----------

On the extracted layout, setup read -327.1 ps on 997 endpoints
(*Detailed route of the rebuild with the new grid*). Then:

- slew: 464 violations, 598 buffers;
- setup: -261.8 ps to -30.9 ps, on the resizer's own estimates of the
  changed nets, with 59 buffers, 724 resized cells and 357 threshold
  swaps;
- hold: 731 endpoints, 497 hold buffers;
- 2,088 cells new or changed, 2,876 nets without their wires.

The incremental global route took about an hour. The detailed route then
assigned tracks anew to all 1.98 million guides, not only to the changed
nets, and its first round counted 3,284,872 violations at 30 % of the
layout when the process reached 44 GB and was killed.

Diagnosis
---------

At this size the router's incremental mode costs a full route and more
memory than the full route (29.0 GB): a routed ECO that adds or resizes
cells needs every signal wire destroyed and a route from the guides, about
two and a half hours. Threshold swaps keep every outline and pin, so they
need no route at all.

Fix
---

The ECO stage now swaps thresholds only (``flow/eco.tcl``,
``flow/vt_swap.tcl``): faster thresholds on failing setup paths
(``repair_timing -sequence vt_swap``), slower ones on failing hold paths
where every setup path through the cell keeps 10 ps, and a check that
every swapped cell kept its outline, pins and place. What swaps cannot
mend is to be met before routing, which *Wire capacitance: estimates
against extraction on the rebuild* addresses.
