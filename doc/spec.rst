Delphos-VCA specification
=========================

Delphos-VCA is one port slice of a five-slice PCIe Gen5 x16 switch, built
flat as ``delphos_vca`` in ASAP7 for a ``core_clk`` of 1.0625 GHz (period
0.941 ns). One slice faces the host and four face drive bays. The receive
side takes TLPs from the port's data link layer on ``link_clk``, stores them
in a 16 KB two-clock buffer and offers them to the other four slices over
the switch-core channel. The egress column takes TLPs from the other four
slices, arbitrates between them by virtual channel, type and link-partner
credit, corrects their ECC and passes them to the link layer. The block has
about 48,000 instances and 23 SRAM macros.

The ports, beat formats, request and offer protocol, credits, registers and
reset behaviour are specified in *Delphos-VCA interface*, and the units and
the signals between them in *Delphos-VCA units*. This document gives the
architecture, the budgets and the physical design.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``rx_frontend``
     - ``link_clk``
     - receive registers, header parse, routing against the five virtual
       bridges, SEC-DED encoders, cell and header writes, link registers
       (about four stages)
   * - ``ingress_buffer``
     - both
     - 18 ``fakeregfile_128x64`` cell macros in two banks of nine, and 3
       ``fakeregfile_128x64`` header macros, written on ``link_clk`` and read
       on ``core_clk``
   * - ``buffer_manager``
     - both
     - free cell lists (one per bank), free header list, handover of
       complete TLPs, release records, next-cell table, freed receive
       credits
   * - ``queue_manager``
     - ``core_clk``
     - header correction, posted, non-posted and completion queues per VC,
       ingress entries, requests, acceptance of offers, streaming onto
       ``xbar_out_beat``
   * - ``xbar_column``
     - ``core_clk``
     - input registers for the four neighbours and the column multiplexer,
       bit-sliced
   * - ``egress_arbiter``
     - both
     - mirror entries, link-partner credit check, time-based weighted
       round-robin, offers
   * - ``phase_table``
     - ``core_clk``
     - two ``fakeram7_64x28`` macros (active and shadow table)
   * - ``tx_ecc``
     - ``core_clk``
     - SEC-DED correction and the transmit registers
   * - ``reg_port``
     - ``cfg_clk``
     - register port and its handshakes into the other two domains
   * - ``clock_reset``
     - all
     - OCCs on ``core_clk`` and ``link_clk``, ``cfg_clk`` test multiplexer,
       reset synchronizers

A received TLP is parsed and routed from its first beat, and every beat is
written as one 64-byte cell with eight check bits per 64-bit word. The
header entry, which carries the routing fields and the first cell number
under its own SEC-DED code, is written after the header has been parsed. A
TLP becomes visible on ``core_clk`` only after its last cell is written, and
its header number and cell list then cross through the handover FIFO. The
ingress therefore never reads a cell that has not been written, and a
``link_clk`` reset can only drop a TLP that has not crossed. Forwarding
through the crossbar is cut-through, and the egress passes a TLP on as soon
as its first beat has arrived.

Request, offer and transfer
---------------------------

For each destination and VC the ingress holds ``PENDING_ENTRIES`` entries.
An entry holds a requested TLP together with its first beat, read ahead
from the buffer, so that an offer is answered without an SRAM access. Each
entry also has a stage, which takes the next TLP of its tag while the entry
waits for its offer or streams. The egress keeps a mirror entry for each
entry. Every cycle the egress checks the link partner's credits and may
drive one offer. The offer reserves the
TLP's header and data credits in the same cycle, so the check in the next
cycle already counts them. The ingress accepts by sending the first beat at
a fixed latency, or lets the offer lapse when its output is busy or when an
older unsent entry must stay ahead of the offered TLP. A lapse is seen at
cycle 4 and releases the reservation. A TLP that ends with ``tx_err``
because of a double-bit error, the error bit on its last beat or a beat
count that differs from its request is released in cycle T + 1, where T is
the cycle of its last beat on the ``tx_`` port, and its credits count in
``CREDIT_AVAIL`` from cycle T + 3. A TLP cut short by its neighbour is
released at the cut instead, and its credits count from cycle T. A TLP that
ends without ``tx_err`` is charged in cycle T + 1, which moves its need
from reserved to consumed and leaves ``CREDIT_AVAIL`` unchanged. A TLP
longer than its request ends with ``tx_eop`` and ``tx_err`` on its
requested last beat, and the neighbour's further beats are ignored. The
cycle-by-cycle protocol, the ordering table and the credit rules are in
*Delphos-VCA interface*, section Request, offer and transfer.

The latency from the egress offer register to the first beat on the
``tx_`` port is bounded at 8 cycles, of which the pipeline uses 6.

.. list-table:: Grant-to-beat budget
   :header-rows: 1

   * - Cycle
     - Register
     - Half
   * - 0
     - egress offer (grant) register, drives ``xbar_gnt_outk``
     - egress
   * - 1
     - ingress offer input register
     - ingress
   * - 2
     - ingress decision register, 9 copies of the beat select
     - ingress
   * - 3
     - ingress beat register, drives ``xbar_out_beat``
     - ingress
   * - 4
     - egress input register
     - egress
   * - 5
     - column multiplexer register
     - egress
   * - 6
     - transmit register, drives ``tx_data``
     - egress

The plan left three spare cycles, one for the ingress half and two for the
egress half. The ingress decision register uses the ingress half's spare
cycle. The first placement showed the accept decision, the selection of the
576-bit first beat and the read address of the second cell about 2 ns over
one cycle, because the beat bits and their select span the width of the die
(run record *First placement*). The two spare cycles left belong to the
egress half. Using one moves the cycle numbers of the protocol in every
slice, so it is a change of the interface.

Throughput
----------

The x16 Gen5 link carries 32 GT/s on 16 lanes with 128b/130b encoding,
which is 0.985 G beats per second, or 0.93 beats per ``core_clk`` cycle.
Receive takes at most one beat per ``link_clk`` cycle, 1.000/1.0625 = 0.941
beats per core cycle. Transmit moves at most one beat per core cycle.

Cells of a TLP alternate between the two banks, so a streaming TLP reads
one bank per cycle and the other bank is free for the read-ahead of the
next first beat. Every cell macro has a write port and a read port, so a
bank serves one write and one read in each cycle.

To reach full transmit rate the egress must place TLPs back to back, with
the first beat of an accepted TLP in the cycle after the last beat of the
one before. The entries of one ingress, destination and VC limit this. An
entry offered in cycle 0 for a TLP of ``n`` beats sends its beats in cycles
3 to ``n + 2``. Its tag is free after that, so the next request on it can be
driven in cycle ``n + 3`` at the earliest, with its first beat read ahead
while the previous TLP streams. The egress registers the request in cycle
``n + 4``, makes it a candidate of its mirror queue in cycle ``n + 5`` and
can offer it in cycle ``n + 6``. With ``PENDING_ENTRIES`` = ``P`` entries in
turn and offers every ``n`` cycles, the first entry is needed again in cycle
``P * n``, so back-to-back transfer holds when ``(P - 1) * n >= 6``.

.. list-table:: Smallest TLP sent back to back from one ingress and VC
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - Beats
     - Smallest power-of-two payload (bytes)
   * - 2
     - 6
     - 512
   * - 3
     - 3
     - 128
   * - 4
     - 2
     - 64

The plan expected 256-byte TLPs to go back to back at 2 entries. The
registered candidate stage of the egress costs one cycle, so from one
ingress and VC that now needs TLPs of 6 beats, payloads over 304 bytes.
Traffic from several ingresses or both VCs fills the gaps, and the workload
run measures the transmit rate. One-beat TLPs reach full rate only when
they come from more than one ingress or VC. The table holds because the
stage of an entry has loaded the next TLP, read its first beat and made its
request by the cycle of the last beat, so the request is driven in the cycle
after it. A tag whose entry holds a non-posted TLP waiting for its offer
takes its next TLP only after that offer, so it is requested again a few
cycles after the last beat.

The workload run of the testbench prints ``FIGURE rx_beats_per_cycle``,
``FIGURE tx_beats_per_cycle`` and ``FIGURE grant_to_beat_cycles``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Reaches
   * - ``core_clk``
     - 0.941 ns
     - func, capture
     - core logic, SRAM read clocks, phase tables
   * - ``link_clk``
     - 1.000 ns
     - func, capture
     - receive logic, SRAM write clocks
   * - ``cfg_clk``
     - 5.000 ns
     - func
     - register port
   * - ``scan_clk``
     - 10.0 ns
     - shift, capture
     - every flop in shift through each OCC and the ``cfg_clk``
       multiplexer, the ``cfg_clk`` flops in capture

The three functional clocks are asynchronous to one another. Every crossing
takes one of these forms:

- a Gray-coded pointer or count, which moves by at most one step per source
  cycle (free lists, handover, credit counts)
- a level handshake (register port, flow-control request and acknowledge)
- data held stable and read under a synchronized qualifier (free-list rows,
  register data and answers, the infinite-credit flags with their valid bit)
- the buffer's record and next-cell tables, which are written before the
  pointer that makes an entry visible is passed across (see *Delphos-VCA
  units*, section Buffer)

No crossing pointer or count is reset by one side alone. The modes are
selected by case analysis on two ports, so exactly one clock passes each
multiplexer and no generated clocks are needed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

Scan and OCC
------------

The 16 scan chains are built after floorplan. Every flop on a chain is
swapped to an SDFH scan flop by a script once the floorplan is fixed, and
the chains are stitched after global placement, each chain inside one clock
domain and ordered by placement. The flow shares the 16 chains out between
the domains by flop count. Once the clock tree is built, each chain keeps
its flops and its ends but is ordered again leaf net by leaf net, so that
neighbours on a chain share a leaf of the tree and the hold repair of the
scan paths is needed only where the chain passes from one leaf to the next. OCC controllers and reset synchronizers stay off
the chains. Wide registers are clock-gated, and each gate's test enable is
``scan_en``.

Each OCC contains a clock multiplexer, a pulse gate and a controller. In
shift it passes ``scan_clk``. In capture it synchronizes the fall of
``scan_en`` into its own clock and then passes exactly two pulses, launch
and capture, at the rate of that clock. The controller also drives the
multiplexer's select and the gate's test enable from its own flops on that
clock, and the select changes only while the gate is closed. It moves to
``scan_clk`` a cycle before the test enable rises and back to the OCC's
clock a cycle after the test enable falls, with ``scan_clk`` low. A delay
difference of up to a cycle between the two branches therefore lets no
pulse reach the domain while ``scan_en`` changes. The ``cfg_clk`` flops
capture on ``scan_clk``.

Resets
------

Each domain has its own active-low reset with asynchronous assertion and a
release synchronized inside the slice. Only the reset synchronizers and the
OCC controllers use an asynchronous reset, because the ASAP7 scan flops
have none. Every other flop is reset synchronously or not at all. The
crossing pointers and counts, free lists and the state that must outlive a
reset of one side are reset only when ``core_rst_n`` and ``link_rst_n`` are
low together.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Summary
   * - ``link_rst_n``
     - The TLP being received is dropped and its cells are kept for reuse.
       A TLP whose last beat was sampled before ``link_rst_n`` fell is
       forwarded. Flow control starts again.
   * - ``core_rst_n``
     - ``xbar_ready_out`` falls, queues and entries empty, held TLPs are
       discarded and their credits freed, then ``xbar_ready_out`` rises.
       Consumed link-partner credits are kept.
   * - ``cfg_rst_n``
     - The register access in progress is abandoned without hanging either
       side.

No port accepts a transfer while the logic behind it is in reset. The port
behaviour of each case is in *Delphos-VCA interface*, section Resets.

Size
----

The ingress entries dominate the area. They hold 4 destinations x 2 VCs x
``PENDING_ENTRIES`` first beats of 576 bits each, the data and check bits.
The control bits are formed when the beat is sent.

.. list-table:: Ingress entry flops
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - Flops
   * - 2
     - 9,216
   * - 3
     - 13,824
   * - 4
     - 18,432

The first synthesis counted the instances at each value, and
``PENDING_ENTRIES`` is set to 2, the value nearest to 48,000 instances
(run record *First synthesis and the choice of PENDING_ENTRIES*). Tags run
from 0 to 1.

.. list-table:: First synthesis, slow corner
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - Instances
     - Cell area, macros included (um2)
   * - 2 (chosen)
     - 130,403
     - 24,733
   * - 3
     - 146,632
     - 27,260
   * - 4
     - 157,978
     - 29,549

The slice is about 2.7 times the planned 48,000 instances at every allowed
value. Besides the entries, it holds 32,296 flops at 2 entries, about 15,000
output inverters (the scan flop has an inverted output only), 1,058 clock
gates, the buffer's release records and next-cell table, three 128-entry
free lists, the handover list and the egress credit pools. The count after
hold repair is taken at the clock tree stage, which has not been run yet.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle twice as wide as tall, with a starting utilization
of 54 %. The utilization counts the synthesized cell area, with every chain
flop counted at the area of the SDFH flop that replaces it, plus the
macros. With ``A_cells`` that cell area and ``A_macros`` the macro area, the
core area, width and height are

.. math::

   A = \frac{A_{cells} + A_{macros}}{0.54}, \qquad
   W = \sqrt{2A}, \qquad H = \frac{W}{2}

``A_macros`` is 21 x 8.36 x 33.6 um2 for the two-clock macros plus 2 x 14.63
x 6.0 um2 for the table macros, 6,074 um2 in all. ``A_cells`` is set by the
first synthesis, so the outline is set by the flow. The width must also
hold the north pins (below). Where the pins need more, they set the width
and the utilization falls below 54 %.

Macros
~~~~~~

The datapath is bit-sliced across the width. The 18 cell macros stand in
two rows across the middle of the core, bank 0 in one row and bank 1 in the
other, and cell macro ``m`` of each bank lies under the 64-bit slice (bits
``64m+63 : 64m``) that it stores. The three header macros sit at the west
end of the band beside the queue manager. The two phase-table macros sit in
the north strip beside the egress arbiter. The ingress entries are
bit-sliced too and fill the band between the cell macros, so the north
strip stays near the average density.

Every macro has all its pins on its west edge, on M4 (at a pitch of 0.144
um on the cell and header macros, 0.048 um on the table macros). Macros are placed R0 (pins west) or MY (pins east), always with the pins
facing a channel. Two neighbouring macros can face one channel.

A channel holds, per macro that faces it, the registers that drive the
macro's 80 used inputs (64 data, 7 + 7 address, 2 enables), the 64 flops
that take its read data, and one or two hold buffers per input. The cell
macro has 212 pins on its west edge: the 146 used signal pins (64 write
data, 64 read data, 14 address, 2 enables, 2 clocks), 64 write-mask pins,
which the wrapper ties high, and the two supplies.

.. list-table:: Channel width per facing macro
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - SDFHx1 flops (1.350 x 0.27 um)
     - 144
     - 52.5
   * - HB1xp67 hold buffers (0.216 x 0.27 um)
     - 160
     - 9.3
   * - Total
     -
     - 61.8

Spread along the 33.6 um height of the macro at 60 % density, this needs
3.1 um, so a channel faced by one macro is at least 3.1 um wide and one
faced by two macros at least 6.2 um.

Strips
~~~~~~

The north strip holds the four input registers, the column multiplexer, the
output beat register, the egress arbiter and the phase tables. The south
strip holds the receive pipeline, the ECC encoders and the transmit
correction. Both clock ports and both OCCs sit at the middle of the south
edge. Egress beats cross the macro band on M5 and M7. Signals are routed on
M1 to M7.

Pins
~~~~

Every port is registered directly behind its pin. Bit ``j`` of the four
crossbar inputs and of the crossbar output have adjacent pins, so each bit
of the column multiplexer is local.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - ``xbar_*``
     - 3,177
     - M5, M7
   * - South
     - ``rx_*``, ``tx_*``, ``core_clk`` and ``link_clk`` at mid-edge
     - 1,292
     - M5, M7
   * - West
     - ``reg_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``cfg_clk``, ``scan_clk``, the three resets
     - 119
     - M4, M6

The ASAP7 track pitch is 0.048 um on M5 and 0.064 um on M7. Pins alternate
between the two layers and each pin keeps one free track to the next pin on
its layer, so the mean pin pitch along the edge is at least one M7 pitch.
The north edge therefore needs 3,177 x 0.064 = 203.3 um, and the south edge
82.7 um. The west edge is not limited by its pins.

Clock tree
----------

``core_clk`` insertion delay is 280 to 350 ps at every sink, SRAM clock pins
included, in func and in capture, to match the neighbour slices that share
the clock. ``link_clk`` insertion is at most 350 ps. Skew is within 80 ps in
each domain. Each OCC sits beside its clock port and takes at most 50 ps of
the 350 ps. Low-Vt clock buffers on M5 and above are used where the cap
needs them. A clock gate with more than 96 registers (the crossbar input
and column registers, the transmit data) is copied once for each group of
about 64 of its registers and placed among them, so that each copy sits one
level down the main tree.

The SRAM clock pins are balanced 40 to 60 ps ahead of the flops that drive
the macro inputs, inside the insertion window. This is the hold plan for
the macros' 50 ps hold time, so the channels are sized for one or two hold
buffers per input rather than five. Insertion delay and skew are measured
at the slow corner, where the cap binds, and reported at the others.

Power grid
----------

The grid runs from M1 and M2 rails through M5, M6 and M7 straps to an M8
and M9 mesh, which is fed at the chip's bump positions. Strap and mesh
pitches and the bump positions are set by the flow. Static IR drop must
stay within 3 % on each rail.

The M7 straps (0.544 um, one of each net every 10.8 um) join the M6 straps
to the M8 mesh through wide via arrays and take about a tenth of the M7
tracks. Without them the M5 straps carry the current to stacks of vias
under the mesh, and the first routed layout dropped 9.7 % on VDD and
15.1 % on VSS. Each net has an M8 strap every 10 um, so that both meshes
reach the north and south edges, and the bumps stand in four rows 40 um
apart, centred on the die.

The grid is sized for the cell power of the workload run plus 2.0 mW per
two-clock macro and 0.4 mW per table macro, 42.8 mW for the 23 macros. The
macro figures are estimates. The macro views of the PDK carry placeholder
clock-pin energies (about 5.7 mW per two-clock macro at speed), so
sign-off reads run-time copies of those views without them and counts the
specification's figures once.

Interfaces
----------

Port budgets are input and output delays counted from the mean clock
arrival at the port registers. The constraints model every interface with
the driver and load below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - In and out
     - Driver
     - Load
     - Reason
   * - North, ``xbar_*``
     - ``core_clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
     - Both ends are registers behind the pins, and the channel between
       slices is routed with repeaters in the switch core, so each slice
       gets half the cycle. ``xbar_out_beat`` reaches four slices, and the
       load stands for the wire to the first channel repeater.
   * - South, ``rx_*``
     - ``link_clk``
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
     - The link layer sits along the south edge with its registers close
       to the pins. The 600 ps inside covers the route from the pin to the
       receive registers.
   * - South, ``tx_*``
     - ``core_clk``
     - 380 ps
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
     - As for receive. ``tx_ready`` reaches only the offer logic through its
       own register.
   * - West, ``reg_*``
     - ``cfg_clk``
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
     - The management bus spans the chip and is slow, so half the period
       is left outside.
   * - West, scan
     - ``scan_clk``
     - 5 ns (shift)
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
     - Half the tester period on each side.
   * - Clock ports
     - own
     -
     - ``BUFx4_ASAP7_75t_R``
     -
     - Driven by the chip clock tree at the south mid-edge (west edge for
       ``cfg_clk`` and ``scan_clk``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup
     - met at SS, 0.63 V, 100 C with 5 % OCV in func, shift and capture
     - sign-off
   * - Hold
     - met at SS and FF in every mode
     - sign-off
   * - Setup uncertainty
     - 30 ps ``core_clk`` and ``link_clk``, 150 ps ``cfg_clk``
     - constraints
   * - Hold uncertainty
     - 8 ps
     - constraints
   * - ``core_clk`` insertion
     - 280 to 350 ps at every sink, SRAM pins included, func and capture
     - clock tree script
   * - ``link_clk`` insertion
     - at most 350 ps
     - clock tree script
   * - Skew
     - at most 80 ps per domain
     - clock tree script
   * - OCC share of insertion
     - at most 50 ps
     - clock tree script
   * - SRAM clock advance
     - 40 to 60 ps ahead of the driving flops
     - clock tree script
   * - SLVT share
     - at most 35 % of instances
     - own script
   * - Static IR drop
     - at most 3 % per rail
     - sign-off
   * - Receive and transmit throughput
     - at least 0.93 beats per core cycle each
     - workload run
   * - Grant to first egress beat
     - within 8 core cycles without contention, with a credit check and
       an offer every cycle
     - workload run
   * - OCC pulses
     - exactly two pulses per capture from each OCC and none while
       ``scan_en`` changes, in a netlist simulation that steps both edges of
       ``scan_en`` over one ``core_clk`` period in 1 ps steps with either
       branch of each OCC delayed
     - own script
   * - Scan shift
     - every chain shifts
     - own script
