Clock port buffers, leaf buffers by load and the repaired RTL at global route
===========================================================================

The first layout of the repaired RTL (``1dd7568``: ordering with RO,
refill in the cycle after the last beat, read-starvation bound,
absent-neighbour discard, the OCC's synchronized switch, the first version
of the egress offer repair), built by ``make route`` from an empty folder at
8 threads with the flow of ``35cf1cd``. The run was stopped before detailed
route, because setup after the repair on the global routes still missed by
114.8 ps.

Two changes in the tree stage came with it:

- Each functional clock port drives one BUFx16f above its pin, which drives
  the OCC's mux and the OCC flops' buffer. Sign-off's electrical check had
  found no buffer on ``core_clk`` and ``link_clk`` (*Whole sign-off run on
  the record-gate copies*).
- The tree builder gave every one of its 4,271 buffers the strongest size,
  BUFx16f, 2,394 of them with 8 loads or fewer. The cell density of the
  tree-stage database in 10 um bins put two bins at x 130 to 150 um, y 20 to
  30 um at 96 to 98 %, against a mean of 48 %, with up to 166 clock cells
  each: the release-record gates (79 ICGx2 in 200 um2) with the roots and
  leaves of their local trees. That is the 40 um tile that held 1,444 of
  the 1,678 route violations of *Detailed route of the committed flow's
  global route*. Buffers that drive only registers now take the smallest
  size that drives their pins and wire within about 1.5 fF per unit of
  drive.

Trials of the sizing on the placement of this run (latest ``core_clk``
flop arrival after the trunk, SS, placement estimate):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Buffers resized
     - ``core_clk`` flops
   * - committed flow (*Clock-pin slew under small clock gates and a tree for the OCC flops*, older RTL)
     - none
     - 266.7 to 380.3 ps
   * - port buffers, older RTL
     - none
     - 296.1 to 385.4 ps
   * - every tree buffer at 2.5 fF per unit, older RTL
     - 4,271 (4,079 to BUFx4)
     - 313.3 to 461.6 ps
   * - leaves only at 2.5 fF per unit, older RTL
     - 1,153
     - 295.0 to 408.2 ps
   * - leaves only at 1.5 fF per unit, this run
     - 1,208 (765 BUFx4, 286 BUFx6f, 156 BUFx8, 1 BUFx12f)
     - 296.0 to 407.5 ps

Sized all through, the tree lost 76 ps at its latest flop; with the leaves
alone it loses about 22 ps against the port buffers alone. The hot bins did
not clear: at this run's tree stage they read 98 % and 96 % with 102 and
128 clock cells, because most record gates spread their registers over
more than 40 um and keep a tree builder's tree of three BUFx16f (root and
two leaves, only the leaves now smaller).

A gate of up to 32 registers inside 80 um now drives one buffer at their
centre, sized by load, instead of a tree builder's tree (committed in
``196c920``). Trials of it on this run's placement, tree stage only:

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - This run
     - One buffer, up to 40 um
     - One buffer, up to 80 um
   * - gates with one buffer / nets for the tree builder
     - 0 / 1,018
     - 209 / 809
     - 724 / 294
   * - ``core_clk`` flops
     - 296.0 to 407.5 ps
     - 297.4 to 406.8 ps
     - 288.4 to 394.7 ps
   * - tree builder's buffers
     - 4,474
     - 3,551
     - 1,934
   * - the two hot bins: use / clock cells
     - 98 % / 102, 96 % / 128
     - 98 % / 98, 95 % / 130
     - 91 % / 76, 84 % / 89
   * - ``core_clk`` setup after the stage's repair
     - -207.9 ps, -30.56 ns on 1,040
     - -196.6 ps, -31.11 ns on 1,051
     - -197.4 ps, -28.08 ns on 954

The bins still hold the 79 record gates and their enable logic; a
detailed route is the only judge of whether this is enough.

The retimed RTL
---------------

The RTL of ``79a690b`` (loader paths registered, the egress's three
registered candidates) went through the committed flow of ``196c920``
from an empty folder at 8 threads, to global route. After the tree stage's repair it reads ``core_clk``
-85.2 ps, -4.76 ns on 311 endpoints, and ``link_clk`` -23.7 ps on one,
against -207.9 ps on 1,040 for ``1dd7568`` and -80.7 ps on 378 for the
RTL before the repairs. Synthesis gives 145,304 cells. The ``core_clk``
flops arrive at 310.5 to 411.2 ps; 700 gates drive one buffer and 315 of
the tree builder's leaves became BUFx4. The record gates now sit further
east: the densest bin, x 200 to 210 um, y 20 to 30 um, is at 96 % with 73
record gates and 45 of their one-buffer drivers, whose registers' centres
fall among the gates. Global placement packs the 128 record gates
together; spreading them, by copies or by padding, is the next step.

At global route, with the repair on the global routes: ``core_clk``
-53.5 ps, -1.15 ns on 47 endpoints (-78.1 ps on 79 before that repair),
``link_clk`` +21.2 ps, hold met at SS, TT and FF (FF +9.0 ps), overflow
467 on the first route and 1 after the repair, and five pins over the
slew limit, worst 409.7 ps against 320 on a repair buffer's input. The
committed flow on the RTL before the repairs read -35.8 ps on 15
endpoints there. Detailed route was not started in this session.

Results
-------

.. image:: cts-13.png

Global-route database of this run, cells and macros
(``scripts/layout_png.py``).

From ``build/reports`` (SS, func; global route with the global routes'
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow, older RTL (*Clock-pin slew under small clock gates and a tree for the OCC flops*)
     - This run
   * - setup after the tree stage, ``core_clk``
     - -80.7 ps, -5.48 ns on 378
     - -207.9 ps, -30.56 ns on 1,040
   * - setup at global route after its repair, ``core_clk``
     - -35.8 ps, -274.7 ps on 15
     - -114.8 ps, -8.56 ns on 429
   * - setup at global route after its repair, ``link_clk``
     - -4.4 ps, -29.0 ps on 10
     - +4.3 ps
   * - hold after the repair, SS / TT / FF
     - met / met / +8.2 ps
     - +25.1 / +14.6 / +4.2 ps
   * - overflow, first route / after the repair
     - 0
     - 503 (490 on M6) / 17
   * - slew over the limit after the repair
     - none
     - ``next_cell_muxes`` inputs up to 512.1 ps against 320
   * - synthesized cells
     - 135,223
     - 139,955

The clock report on the global-route database (``scripts/clock_report.tcl``,
func, SS) reads ``core_clk`` 311.6 to 418.4 ps with 106.9 ps of skew, the
OCC at 63.8 ps against its 50, macro leads 36.0 to 58.7 ps, and
``link_clk`` 260.8 to 407.7 ps with 146.9 ps of skew, OCC 64.4 ps. On the
placement estimate of the committed flow the OCC read 46.3 and 46.8 ps;
the report counts the OCC's share from the port, so the port buffer adds
to it. TT and FF meet the report's limits.

The worst ``core_clk`` paths after the tree stage start at the registered
neighbour ready of the header check and run about 25 cells through the
loader of the queues (its group wants, round-robin winner, pick and the new
discard and wait terms) to ``ingress_entries.load_hdr`` (-198.9 ps) and
``tlp_queues.pop_hdr`` (-100.7 ps); 438 and 367 endpoints of the two units
miss. The RTL has since registered the ready inputs per unit, the loader's
group terms and the request word (``79a690b``), which brings those paths
to 20 cells or fewer at synthesis. That has not been placed.

What was not run or did not pass
--------------------------------

- No detailed route, extraction, ECO or sign-off of this RTL.
- The remaining overflow sits in the clock-root column south of the core's
  centre and east of the last macro column; the ``next_cell_muxes`` slew
  misses are the table's select nets, as in earlier runs.
