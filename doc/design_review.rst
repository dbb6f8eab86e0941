Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
tried to break it with concrete cases worked step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown
by a failing case were reported. Rows R1 to R11 are the findings of that
review, and rows A to D are cases found on a second reading of the plan.
Every fix is in the specification.

Bench runs are runs of the top-level testbench. The two Murphi models,
``model/messages.m`` (messages between slices) and ``model/pipeline.m``
(arbiter and ingress pipelines cycle by cycle), run with ``make model``, and
each counterexample they give becomes a case of the bench run
``model_cases``. Flow runs are named by stage.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partner has one posted header credit and two ingresses are
       offered 1-beat writes in cycles 0 and 1. Credits charged when the
       first beat arrives (cycle 4) let both pass the check, and the
       partner overflows.
     - high
     - The offer reserves header and data credits in its own cycle, the
       next check counts the reservation, and a lapse releases it.
     - bench run ``credit_race``, ``model/messages.m``
   * - R2
     - A data limit seen in steps of 64 bytes starves a pool. With PD = 32,
       a 4-byte write moves the limit to 33, seen as 32, and a 512-byte
       write then waits for ever. NPD of 1 or 2 is seen as 0.
     - high
     - Every data count crosses as two Gray counts, one in steps of 4
       credits and one in single credits, added on the receiving side.
     - bench runs ``min_credits``, ``reset_link``, ``reset_core``
   * - R3
     - Freed cells return as a count. A read to a blocked slice holds cell 0
       while cells 1 to 255 leave, and the count cannot say which cells
       are free, so reuse overwrites cell 0 or posted traffic deadlocks
       behind it.
     - high
     - Free cell numbers return through one asynchronous FIFO per bank,
       header numbers through another, and each TLP's cell list crosses
       with its header number.
     - bench run ``out_of_order``
   * - R4
     - The link layer drops ``tx_ready`` during back-to-back 9-beat writes.
       Up to 13 beats are already committed, with no storage for them and
       no way to stop the north interface.
     - high
     - ``tx_ready`` gates offers only, and the link layer must take at most
       16 more beats after it falls.
     - bench run ``tx_ready``
   * - R5
     - Posted TLP E0 is offered in cycle 0 and lapses because the ingress
       is busy. Posted TLP E1 is offered in cycle 2 and accepted, so a
       completion-queue write passes its data write.
     - high
     - The ingress accepts an offer only when no older unsent entry of the
       same destination and VC must stay ahead, and the egress offers again
       in order.
     - bench run ``lapse_order``, ``model/messages.m``,
       ``model/pipeline.m``
   * - R6
     - A 9-cell write is forwarded cut-through after cell 4, and a
       ``link_clk`` reset hits at cell 5. The stream stalls the remote
       column or sends stale cells with valid check bits.
     - high
     - A TLP crosses to ``core_clk`` only whole, after its last cell is
       written. No crossing pointer or count is reset by one side alone.
     - bench run ``reset_link`` (reset at every beat position)
   * - R7
     - Slice S resets ``core_clk`` while neighbour X holds three requests to
       it. X waits for ever, and S's restarted tags match stale offers with
       wrong credit charges.
     - high
     - ``xbar_ready_out`` and ``xbar_ready_in0`` to ``3``. While a neighbour
       is not ready its entries are cleared, a TLP in flight from it ends
       with the error bit and its tags restart.
     - bench runs ``reset_core``, ``neighbour_reset``,
       ``model/messages.m``
   * - R8
     - Header check bits are stored but not checked. A single-bit flip in
       the first-cell field streams and frees another TLP's cells, and a
       flip in length or route misroutes or miscounts.
     - medium
     - Every header entry is corrected as ``core_clk`` reads it. The
       handling of a double-bit error is row D.
     - bench run ``ecc``
   * - R9
     - The PDK's macro views give about 5.7 mW per two-clock macro at speed,
       and sign-off adds the specification's macro figures on top, so the
       grid sized for 2.0 mW per macro fails.
     - high
     - The grid is sized for cell power plus 2.0 mW per two-clock macro and
       0.4 mW per table macro. Sign-off reads run-time macro views without
       the placeholder clock-pin energies, so the figures count once, and
       macro power is marked as an estimate.
     - sign-off run (static IR drop)
   * - R10
     - The outline was sized before scan insertion and before
       ``PENDING_ENTRIES`` was set. About 26,600 flops swapped to SDFH move
       a 54 % floorplan near 60 %, and one step of the parameter moves it
       by about 6 points.
     - medium
     - Starting utilization counts chain flops at scan-flop area and is set
       after ``PENDING_ENTRIES`` is fixed. The ingress entries fill the band
       between the macros.
     - placement run, with the floorplan check (utilization, channels)
   * - R11
     - Five hold buffers per macro input would add 9,000 to 15,000
       instances after the size is set.
     - low
     - Macro clock pins are placed 40 to 60 ps early as the hold plan, the
       channels are sized for one or two buffers per input, and the
       instance count is taken again after hold repair.
     - placement and clock tree runs (hold buffer count, macro clock
       arrival)
   * - A
     - Crossbar beats carried no destination, and all four neighbours see
       ``xbar_out_beat``. Two egresses offer the same ingress entries of
       equal VC and tag in one cycle, the ingress accepts one of them, and
       the other egress matches the first beat and takes the TLP as well.
     - high
     - Destination field in beat bits 591:589. An egress ignores every beat
       whose destination is not its own slice number.
     - bench run ``neighbour_reset``, which also drives beats for other
       slices
   * - B
     - Receive credits did not guarantee a free cell. Credits used in their
       worst packing, or a preferred bank with no free cell, left a beat
       with nowhere to go.
     - high
     - Initial credits are sized for the worst packing, 221 of the 256
       cells. A cell is taken from the other bank when the preferred bank
       is empty.
     - bench run ``out_of_order`` (buffer-fill case)
   * - C
     - A ``core_clk`` reset alone cleared the consumed credit counts while
       the link partner's limits kept growing, so the egress could overrun
       the partner's buffer.
     - high
     - Consumed counts survive a ``core_clk`` reset. Flow-control
       initialisation restarts the limits and consumed counts together
       through a handshake between the two domains.
     - bench runs ``reset_core``, ``reset_link``
   * - D
     - An uncorrectable header error held the entry at the head of its
       queue, blocking the VC, or lost the TLP's cells and credits.
     - medium
     - The TLP is discarded, and its cells, header number and credits are
       freed from release records kept in registers.
     - bench run ``ecc``
   * - E
     - An offer lapses after a later offer has already been made. Reopening
       the column at the lapse lets a third offer land its beats on top of
       the later offer's beats (found by ``model/pipeline.m``).
     - high
     - Only a lapse of the latest offer reopens the column, from its cycle
       5. An earlier lapse frees nothing.
     - ``model/pipeline.m``, bench run ``model_cases``
   * - F
     - A neighbour resets and comes back ready before the egress has seen
       its ready low. Its tags restart, and a stale offer for tag 0 is
       accepted with the new TLP of tag 0, with the wrong length and
       credits (found by ``model/messages.m``).
     - high
     - ``xbar_ready_out`` stays low for at least 16 cycles once it falls.
     - ``model/messages.m``, bench run ``model_cases``
   * - G
     - Requests of one destination and VC leave out of entry order. The
       egress offers its oldest entry by request order, the ingress judges
       age by fill order and refuses it, for ever.
     - high
     - Requests of one neighbour and VC leave in the order their entries
       were filled.
     - bench runs ``lapse_order``, ``model_cases``
   * - H
     - A ``core_clk`` reset alone returns the slice number to 0 while TLPs
       wait in the handover list. They are routed after the scrub with the
       wrong neighbour numbers.
     - high
     - Configuration registers are reset only by the joint reset. A reset
       of one domain alone keeps the routing and the slice number.
     - bench runs ``reset_core``, ``reset_link``
   * - I
     - A TLP nullified by a double-bit error was charged to the partner's
       credits, which a receiver does not count, so credits leak.
     - medium
     - A TLP that ends with ``tx_err`` releases its reservation instead of
       consuming it.
     - bench run ``ecc``
   * - J
     - The OCC gate enable is held at 1 through ``test_mode`` in functional
       mode. Static timing passes no edge through a gate whose enable is a
       constant, so both at-speed domains are untimed.
     - high
     - The OCC opens its gate in functional mode through a flop.
     - flow timing reports (no unclocked register), ``make check-occ``
   * - K
     - The accept decision, the 576-bit beat selection and the second
       cell's read address in one cycle miss timing by 2 ns at placement,
       because the beat bits span the die.
     - high
     - The ingress registers its decision and sends the first beat in
       cycle 3. The ingress half's spare cycle is spent, and grant to
       beat takes 6 of 8 cycles.
     - placement run records, every bench run, ``model/pipeline.m``
   * - L
     - The slice synthesizes to about 130,000 instances at 2 entries, 2.7
       times the planned 48,000.
     - medium
     - None without removing a specified function. ``PENDING_ENTRIES`` is
       2, the nearest value, and the size stays under the sign-off
       ceiling of 144,000 cells.
     - run record *First synthesis and the choice of PENDING_ENTRIES*
   * - M
     - The egress offer selection, 25 logic levels after a slice-number
       register placed across the die, misses its cycle by 550 ps at
       placement.
     - high
     - Each mirror queue registers its oldest allowed candidate with
       credit, beside the candidates to present if that one is granted or
       the offer resolving in the same cycle lapses, and the pick among
       eight follows a cycle later. A new
       request is offered one cycle later, so back-to-back transfer from
       one ingress and VC at 2 entries needs 6-beat TLPs instead of 5.
     - placement run records, bench runs ``workload`` and ``model_cases``
   * - N
     - One synchronous core reset net reaches about 20,000 flops and takes
       more than a cycle.
     - medium
     - Each ``core_clk`` unit takes the reset from a register of its own,
       the queue manager one for each of its units.
       The link reset stays direct, because a register there lets the
       receive pins take a beat after ``link_rst_n`` falls.
     - bench runs ``reset_core``, ``reset_link``; run record *Placement
       with one core reset register per unit*
   * - O
     - The lookup of an entry's second and third cells in the 256-entry
       next-cell table follows a five-level buffer tree that spreads the
       cell number to the table's 2,048 flops, and misses its cycle by
       350 ps at placement.
     - high
     - Each lookup takes two cycles. Four registered copies of the low
       bits pick a cell in each group of sixteen, and the high bits pick
       the group a cycle later. The third cell is written four cycles
       after the load, still two cycles before the entry's first offer
       can be accepted. Synthesis keeps every register by name, so the
       four copies stay apart (16 low-bit registers in each lookup of the
       synthesized netlist of RTL ``6940e01``). The group multiplexers
       and the table are placed together, east of the last macro column.
     - every bench run; run records *Placement with two-cycle next-cell
       lookups*, *Placement with the lookups' group multiplexers held by
       the table*
   * - P
     - The bridge-window compares of the receive parser start after the
       format bit has chosen between the 3-dword and 4-dword address
       layouts, and miss the ``link_clk`` cycle by 104 ps at placement.
     - medium
     - Both layouts are compared with every window at once, and the format
       bit selects only the results.
     - bench runs ``workload``, ``neighbour_reset``; run record *Placement
       with two-cycle next-cell lookups*
