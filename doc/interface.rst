Delphos-VCA interface
=====================

Delphos-VCA is one port slice of a five-slice PCIe Gen5 x16 switch. Its
receive side takes TLPs from the port's data link layer on ``link_clk``,
stores them in a 16 KB two-clock buffer and forwards them over the
switch-core channel to the other four slices on ``core_clk``. Its egress
column takes TLPs from the other four slices, arbitrates between them by
virtual channel, type and link-partner credit, corrects their ECC and hands
them to the link layer. This document specifies everything that can be
observed at the ports and through the register port. The cycle numbers in
it are ``core_clk`` cycles unless another clock is named.

Conventions
-----------

All ports are synchronous to the clock named in their table and are
registered directly behind the pin, both ways. A signal is asserted when it
is 1, except the resets, which are active low. A "beat" is 64 bytes. Dword
(DW) counts of 0 mean 16. TLP types are grouped into three classes.

.. list-table:: TLP classes
   :header-rows: 1

   * - Class
     - Code
     - TLPs
   * - Posted (P)
     - 0
     - memory writes, messages
   * - Non-posted (NP)
     - 1
     - memory reads, I/O and configuration requests
   * - Completion (CPL)
     - 2
     - completions with and without data

Code 3 is never used on any port. Locked reads and locked completions are
forwarded as memory reads and completions. AtomicOp requests are discarded
on receive (see Receive path).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1.0625 GHz switch clock, shared with the neighbour slices
   * - ``link_clk``
     - in
     - 1
     - 1.0 GHz PHY clock, asynchronous to ``core_clk``
   * - ``cfg_clk``
     - in
     - 1
     - 200 MHz management clock, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz tester clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk`` domain reset, asynchronous assertion
   * - ``link_rst_n``
     - in
     - 1
     - ``link_clk`` domain reset, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk`` domain reset, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Receive (south, ``link_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_valid``
     - in
     - 1
     - a receive beat is present
   * - ``rx_sop``
     - in
     - 1
     - first beat of a TLP
   * - ``rx_eop``
     - in
     - 1
     - last beat of a TLP
   * - ``rx_data``
     - in
     - 512
     - beat data, byte 0 of the TLP in bits 7:0 of the first beat
   * - ``rx_fc_valid``
     - in
     - 1
     - the link partner's flow-control limits below are initialised
   * - ``rx_fc_limit_ph0`` ... ``rx_fc_limit_cplh1``
     - in
     - 8 each
     - cumulative header credit limits (PH, NPH, CPLH of VC0 and VC1)
   * - ``rx_fc_limit_pd0`` ... ``rx_fc_limit_cpld1``
     - in
     - 12 each
     - cumulative data credit limits (PD, NPD, CPLD of VC0 and VC1)
   * - ``rx_fc_infinite``
     - in
     - 12
     - one bit per pool, set when the partner advertised infinite credits
   * - ``rx_fc_freed_ph0`` ... ``rx_fc_freed_cplh1``
     - out
     - 8 each
     - cumulative receive header credits freed by the slice
   * - ``rx_fc_freed_pd0`` ... ``rx_fc_freed_cpld1``
     - out
     - 12 each
     - cumulative receive data credits freed by the slice

The twelve limit and twelve freed ports are named
``rx_fc_limit_<pool><vc>`` and ``rx_fc_freed_<pool><vc>`` with ``<pool>``
one of ``ph``, ``pd``, ``nph``, ``npd``, ``cplh``, ``cpld`` and ``<vc>`` 0
or 1. Bit ``6*vc + pool`` of ``rx_fc_infinite`` belongs to pool number
``pool`` in that order (PH = 0 ... CPLD = 5).

Transmit (south, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tx_ready``
     - in
     - 1
     - the link layer can take further TLPs
   * - ``tx_valid``
     - out
     - 1
     - a transmit beat is present
   * - ``tx_sop``
     - out
     - 1
     - first beat of a TLP
   * - ``tx_eop``
     - out
     - 1
     - last beat of a TLP
   * - ``tx_err``
     - out
     - 1
     - with ``tx_eop``: the TLP must be nullified
   * - ``tx_dw_count``
     - out
     - 4
     - valid dwords in this beat (0 means 16)
   * - ``tx_vc``
     - out
     - 1
     - virtual channel of the TLP
   * - ``tx_data``
     - out
     - 512
     - corrected beat data

Switch-core channel (north, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xbar_out_beat``
     - out
     - 608
     - this slice's ingress beats, seen by all four neighbours
   * - ``xbar_req_out``
     - out
     - 20
     - this slice's ingress requests, seen by all four neighbours
   * - ``xbar_ready_out``
     - out
     - 1
     - this slice's ``core_clk`` logic is out of reset and ready
   * - ``xbar_gnt_out0`` ... ``xbar_gnt_out3``
     - out
     - 4 each
     - this slice's egress offers to neighbour 0 to 3
   * - ``xbar_in0_beat`` ... ``xbar_in3_beat``
     - in
     - 608 each
     - neighbour 0 to 3's ingress beats
   * - ``xbar_req_in0`` ... ``xbar_req_in3``
     - in
     - 20 each
     - neighbour 0 to 3's ingress requests
   * - ``xbar_gnt_in0`` ... ``xbar_gnt_in3``
     - in
     - 4 each
     - neighbour 0 to 3's egress offers to this slice
   * - ``xbar_ready_in0`` ... ``xbar_ready_in3``
     - in
     - 1 each
     - neighbour 0 to 3 is ready

Neighbour ``k`` is the slice whose number is ``k`` when ``k`` is below this
slice's own number ``S``, and ``k + 1`` otherwise. ``xbar_gnt_outk`` goes to
neighbour ``k`` and ``xbar_gnt_ink`` comes from it.

Register port (west, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack`` is seen
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - error response, valid while ``reg_ack`` is high

Formats
-------

Crossbar beat
~~~~~~~~~~~~~

A crossbar beat has 608 bits. Bits 511:0 carry the 64 bytes of the beat in
receive order. Bits 575:512 carry the SEC-DED check bits, eight per 64-bit
word, with word ``w`` (bits ``64w+63 : 64w``) protected by bits
``512+8w+7 : 512+8w``. The check bits are written by the receiving slice
and travel unchanged to the transmitting slice, which corrects the data.

.. list-table:: Crossbar beat control field
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 576
     - valid
     - the beat carries data
   * - 577
     - sop
     - first beat of a TLP
   * - 578
     - eop
     - last beat of a TLP
   * - 579
     - vc
     - virtual channel
   * - 581:580
     - class
     - P, NP or CPL
   * - 585:582
     - dw_count
     - valid dwords in this beat (0 means 16)
   * - 588:586
     - source
     - number of the sending slice
   * - 591:589
     - destination
     - number of the slice that must take the beat
   * - 593:592
     - tag
     - request tag, meaningful on the first beat
   * - 594
     - error
     - with eop: the TLP was cut short and must be nullified
   * - 607:595
     - reserved
     - driven 0, ignored

A receiving egress takes a beat only when valid is set and the destination
equals its own slice number. A beat with another destination is ignored
whatever its vc and tag. The egress knows the class of a TLP from its
request and does not read the class field of the beat.

The ingress forwards only whole TLPs and ends a TLP that it stops early
without its last beat (see Resets). It therefore always drives the error
bit 0. The egress still nullifies a TLP whose last beat has the error bit
set.

SEC-DED code
~~~~~~~~~~~~

Each 64-bit word uses an extended Hamming (72,64) code. Check bit ``i``
(``i`` = 0 to 6) is the even parity of the data bits whose position in the
Hamming code word has bit ``i`` set, where the 64 data bits occupy the code
word positions 3, 5, 6, 7, 9 ... 71 that are not powers of two, in
ascending order of data bit. Check bit 7 is the even parity of all 64 data
bits and check bits 6:0. The syndrome is the position of a single flipped
bit; a non-zero syndrome with even overall parity is a double error. The
header entries use the same construction over 57 data bits, (64,57).

Request
~~~~~~~

``xbar_req_out`` carries at most one request per cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - a request is present
   * - 3:1
     - destination
     - slice that must transmit the TLP
   * - 4
     - vc
     - virtual channel
   * - 6:5
     - class
     - P, NP or CPL
   * - 7
     - ro
     - relaxed ordering attribute of the TLP
   * - 9:8
     - tag
     - entry number within the destination and VC
   * - 13:10
     - beats
     - length of the TLP in beats, 1 to 9
   * - 19:14
     - data credits
     - data credits (16 bytes each) of the TLP, 0 to 32

Every TLP needs one header credit of its class.

Offer (grant)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - an offer is present
   * - 1
     - vc
     - virtual channel of the offered entry
   * - 3:2
     - tag
     - tag of the offered entry

Request, offer and transfer
---------------------------

Ingress entries
~~~~~~~~~~~~~~~

For each neighbour and VC the ingress holds ``PENDING_ENTRIES`` entries (tags 0 to
``PENDING_ENTRIES - 1``; the value is fixed for all five slices and given in
the block specification). An entry holds one TLP that has been requested
and not yet sent, with its first beat already read from the buffer. A
request is sent only when the first beat is in the entry, and an entry's tag
is reused only after its TLP has been sent or cleared. Requests of one
neighbour and VC leave in the order in which their entries were filled, so
the egress, which keeps a mirror of each entry from the request, sees the
same age order as the ingress.

A non-posted TLP takes the last free entry of its neighbour and VC only
while another of their entries holds an accepted TLP that is being sent.
Unless the other ``PENDING_ENTRIES - 1`` entries all hold non-posted TLPs,
no younger TLP of the same neighbour and VC takes an entry ahead of a
non-posted TLP waiting at the head of its queue, which therefore waits for
at most two entries to be freed once no older TLP is queued. An entry whose
non-posted TLP has already been accepted still counts as non-posted until
its next TLP is requested, so one younger TLP can pass the waiting one for
each such entry, and the bound grows by one entry for each.

Offer and acceptance
~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the egress drives an offer on
``xbar_gnt_outk``. The protocol has a fixed latency.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the egress drives the offer; it reserves the TLP's header and data
       credits in this cycle, and its next credit check already counts them
   * - 1
     - the ingress has the offer in its input register and decides
   * - 2
     - the ingress has its decision in a register and reads the second cell
   * - 3
     - an accepting ingress drives the first beat on ``xbar_out_beat``
   * - 4
     - the egress has the first beat in its input register; a matching first
       beat (valid, sop, source, destination, vc and tag) accepts the offer,
       anything else lapses it and the reservation is released
   * - 5
     - the beat is in the column register
   * - 6
     - the beat is on the ``tx_`` port

The remaining beats of the TLP follow in consecutive cycles with no gap. An
ingress sends one TLP at a time on ``xbar_out_beat``. It accepts an offer
only when all of the following hold, and otherwise lets it lapse:

* the entry named by the offer holds an unsent TLP;
* ``xbar_out_beat`` is free from cycle 3 on, that is the TLP being sent, if
  any, has its last beat in cycle 2 or earlier;
* no other offer is accepted in the same cycle (offers from neighbours that
  arrive together are taken in round-robin order of the neighbour number,
  starting after the last one taken);
* no older unsent entry of the same neighbour and VC holds a TLP that the
  offered one must not pass (see Ordering).

An accepted entry counts as unsent until its first beat is on
``xbar_out_beat``.

An egress that sees the offer lapse may offer the same or another entry
again. The egress offers an entry again only after its previous offer has
lapsed. An egress offers at most one TLP per cycle in all, and times offers
so that the first beat of an accepted TLP arrives in the cycle after the
last beat of the TLP before it: after an offer of an ``n``-beat TLP in cycle
``c``, its next offer is in cycle ``c + n`` or later. When the latest offer
lapses, the egress may offer again from its cycle 5 on. A lapse of an offer
that a later one has followed frees nothing, because the later offer has
already taken the column from ``c' + 4`` on.

The egress learns of a lapse in cycle 4 and offers the lapsed entry again
in cycle 6 at the earliest. It is offered in cycle 6 when the ordering rules
and the credits allow it, no other entry of its neighbour and VC is waiting
to be offered, and the column spacing, ``tx_ready`` and the arbitration
between neighbours and VCs allow an offer of its neighbour and VC in that
cycle. A lapse in cycle 5 of a younger entry of the same neighbour and VC
does not delay it.

The grant-to-beat latency is 6 cycles of the 8 that the specification
allows: 3 in the ingress half (grant, decision and beat registers) and 3 in
the egress half (input, column and transmit registers). The decision
register is the ingress half's spare cycle, taken because the accept
decision, the 576-bit beat selection and the second cell's read address do
not fit one cycle across the width of the die. The two spare cycles left
belong to the egress half; any use of them changes the cycle numbers above
in every slice.

Ordering
~~~~~~~~

Ordering applies between TLPs of one ingress, one destination and one VC.
The later TLP (row) may pass the earlier one (column) as follows.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Later \\ earlier
     - P
     - NP
     - CPL
   * - P
     - no (yes with ro)
     - yes
     - yes
   * - NP
     - no
     - yes
     - yes
   * - CPL
     - no (yes with ro)
     - yes
     - no

A non-posted TLP never passes a posted one, whatever its ro bit. The queue
manager issues requests in an order that keeps these rules, and the ingress
accepts offers under them. Because a posted TLP may pass any
non-posted one and a non-posted TLP leaves another entry free or sending,
posted requests and completions cannot be blocked behind non-posted ones.

The egress offers the oldest entry that the rules and the credits allow,
but its credit check lags the pools. For an offer in cycle 0 the check is
made in cycle -2 against the pool counts of cycle -4, which hold the
reservations of offers up to cycle -4 and the releases up to cycle -5.
The check asks for one more header credit for each offer of the same pool
in cycles -3 to -1, and while there is any such offer it asks for 12 data
credits to spare beyond the entry's need (the offers of three cycles carry
at most 12 data credits together). An older entry whose need fits only
exactly can therefore wait while younger entries that the rules let pass
are offered. A request can be offered two cycles after the egress
registers it only when its pool has at least 4 header and 44 data credits
by the same counts, and otherwise one cycle later at the earliest.

Credits
-------

Link partner credits (egress)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link layer presents the partner's cumulative credit limits on
``rx_fc_limit_*`` (modulo 256 for headers and 4096 for data), as carried by
InitFC and UpdateFC, and holds ``rx_fc_valid`` high once they are
initialised. A limit may only grow. The slice crosses each header limit to
``core_clk`` as one Gray count and each data limit as two Gray counts, one
counting steps of 4 credits and one counting single credits, and adds them
on the ``core_clk`` side. Every Gray count moves by at most one step per
``link_clk`` cycle, so a data limit that grows by 32 credits is fully seen
after eight steps.

For each pool the egress keeps a consumed count and a reserved count. A TLP
passes the credit check when, modulo the pool's width, the limit minus the
consumed count minus the reserved count minus the TLP's need is below half
the range (128 headers, 2048 data credits), or the pool is infinite. The
offer adds the need to the reserved count in cycle 0. A lapse removes it in
cycle 4. The last transmit beat of the TLP moves it from reserved to
consumed, unless the TLP ends with ``tx_err``: a nullified TLP is not counted
by the partner, so its reservation is released instead. The age of the
counts that the check uses, and its margin, are given under Ordering.

When ``rx_fc_valid`` falls, or ``link_rst_n`` is asserted, flow control is
initialised again: the ``link_clk`` side asks the ``core_clk`` side to stop
offering, the ``core_clk`` side waits until no TLP is reserved, clears its
consumed counts and acknowledges, and only then does the ``link_clk`` side
clear its Gray counts and follow ``rx_fc_limit_*`` again from zero. An offer
can still start at any of the first four rising ``core_clk`` edges after
the ``link_clk`` edge that samples ``rx_fc_valid`` low, or after
``link_rst_n`` falls. Those TLPs count against the limits from before the
fall, and their beats appear on the ``tx_`` port. Later offers wait until
the handshake is complete. A ``core_clk`` reset alone clears the
reserved counts and keeps the consumed counts.

Receive credits
~~~~~~~~~~~~~~~

The link layer advertises the following initial receive credits in InitFC.
They fit the buffer in its worst packing. A TLP with ``d`` data credits
takes at most ``1 + floor((d + 1) / 4)`` cells (a four-dword header and a
digest), a completion at most ``1 + floor(d / 4)`` (a three-dword header)
and a non-posted TLP one cell. The credits below therefore take at most
142 cells for posted TLPs, 20 for non-posted TLPs and 60 for completions,
222 of the 256 cells, which leaves room for a TLP cut by a ``link_clk``
reset.

.. list-table::
   :header-rows: 1

   * - Pool
     - VC0
     - VC1
   * - PH
     - 16
     - 8
   * - PD
     - 384
     - 64
   * - NPH
     - 16
     - 4
   * - NPD
     - 16
     - 4
   * - CPLH
     - 16
     - 4
   * - CPLD
     - 128
     - 32

``rx_fc_freed_*`` count, modulo 256 or 4096, the credits freed since the
last time ``core_rst_n`` and ``link_rst_n`` were asserted together. A TLP's
credits are freed when its last beat has left on ``xbar_out_beat``, when it
is discarded, or when a ``core_clk`` reset returns it. The counts cross from
``core_clk`` as Gray counts in the same way as the limits. They are never
reset by one domain alone: after a ``link_clk`` reset the link layer must
advertise in InitFC only the credits that are free, the initial credits
minus those received and not yet freed.

Receive path
------------

Beats arrive one per ``link_clk`` cycle at most, with ``rx_valid``. The
first beat of a TLP carries ``rx_sop`` and its header, the last carries
``rx_eop``; a one-beat TLP carries both. The slice never pushes back: the
link layer only sends TLPs within the receive credits above and the
obligations of *Integration notes*, section Link layer obligations.

The header is parsed from the first beat: format and type, length, traffic
class, attributes, address or target ID. The traffic class selects the VC
through ``LINK_CTRL.tc_vc``. The destination slice is found as follows.

* Memory and I/O requests: the first bridge ``b`` (0 to 4, not the
  upstream slice) whose window ``MEM_BASE_b`` to ``MEM_LIMIT_b`` holds the
  address; otherwise the upstream slice.
* Configuration requests and completions: the first bridge ``b`` (not the
  upstream slice) whose bus range ``BUS_SEC_b`` to ``BUS_SUB_b`` holds the
  target bus number; otherwise the upstream slice.
* Messages: the upstream slice.

A TLP is discarded, its credits freed and ``RX_DISCARD`` counted, when its
destination is this slice, when it is an AtomicOp request or its type is
not one of the above, when its length does not match its beats, or when it
ends without ``rx_eop`` before a new ``rx_sop``.

Each beat is stored as one 64-byte cell with SEC-DED check bits. The
buffer has 256 cells in two banks of 128. Cells of a TLP alternate between
the banks, starting with the bank that has more free cells; when the
preferred bank has no free cell the other is used. A complete TLP becomes
visible to the ``core_clk`` side only after its last cell is written.

Header entries
~~~~~~~~~~~~~~

For each TLP the receive side writes a header entry of three 64-bit words,
each a (64,57) SEC-DED code word, holding the TLP header and its routing
fields (destination, VC, class, ro, beats, data credits, first cell). The
``core_clk`` side corrects every entry as it reads it. A single-bit error is
corrected and counted in ``HDR_ERRORS`` bits 15:0. A double-bit error
discards the TLP: its cells, header number and receive credits are freed
from a copy of the release information that the receive side keeps in
registers, and ``HDR_ERRORS`` bits 31:16 count it.

Egress path and transmit
------------------------

Beats accepted from the neighbours pass the column register and are
corrected before the transmit register. A single-bit error is corrected and
counted in ``ECC_CORRECTED``. A double-bit error is counted in
``ECC_UNCORRECTED``, and the TLP ends with ``tx_err`` on its last beat. Both
counters count one per 64-bit word.

``tx_ready`` is registered behind its pin and gates offers only. The link
layer must take every beat on the ``tx_`` port. Counting from the first
cycle in which ``tx_ready`` is low at the pin, at most 16 more beats appear:
the rest of the TLP being sent (at most 7 beats from that cycle on) and one
TLP of at most 9 beats that was offered before the low level reached the
offer logic. No TLP is offered while the registered ``tx_ready`` is low.

Register map
------------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes. A
read or write of an unlisted address, a write to a read-only register, or
an access to a domain that is in reset completes with ``reg_err``. Counters
saturate and are cleared by writing any value, and a read leaves them
unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - 0x000
     - ``LINK_CTRL``
     - link
     - rw
     - 2:0 own slice number, 6:4 upstream slice number, 15:8 tc_vc (bit t
       gives the VC of traffic class t)
   * - 0x010 + 0x20*b
     - ``BUS_b``
     - link
     - rw
     - 7:0 secondary bus, 15:8 subordinate bus of bridge b (0 to 4)
   * - 0x014 + 0x20*b
     - ``MEM_BASE_LO_b``
     - link
     - rw
     - 31:20 address bits 31:20 of the window base
   * - 0x018 + 0x20*b
     - ``MEM_BASE_HI_b``
     - link
     - rw
     - 31:0 address bits 63:32 of the window base
   * - 0x01C + 0x20*b
     - ``MEM_LIMIT_LO_b``
     - link
     - rw
     - 31:20 address bits 31:20 of the window limit
   * - 0x020 + 0x20*b
     - ``MEM_LIMIT_HI_b``
     - link
     - rw
     - 31:0 address bits 63:32 of the window limit
   * - 0x0C0
     - ``RX_DISCARD``
     - link
     - rw, write clears
     - 15:0 TLPs discarded by the receive checks listed under Receive path
   * - 0x100
     - ``CORE_CTRL``
     - core
     - rw
     - 2:0 own slice number
   * - 0x104
     - ``PHASE_TIME``
     - core
     - rw
     - 7:0 cycles per arbitration phase minus one
   * - 0x108
     - ``PHASE_SWAP``
     - core
     - rw
     - write 1 to bit 0: swap the tables at the next wrap; read: 0 swap
       pending, 1 number of the active table
   * - 0x10C
     - ``PHASE_ADDR``
     - core
     - rw
     - 5:0 word of the shadow table
   * - 0x110
     - ``PHASE_DATA``
     - core
     - rw
     - 27:0 shadow table word at ``PHASE_ADDR`` (phase 2w in 13:0, phase
       2w+1 in 27:14)
   * - 0x120
     - ``ECC_CORRECTED``
     - core
     - rw, write clears
     - 15:0 single-bit errors corrected on transmit
   * - 0x124
     - ``ECC_UNCORRECTED``
     - core
     - rw, write clears
     - 15:0 double-bit errors seen on transmit
   * - 0x128
     - ``HDR_ERRORS``
     - core
     - rw, write clears
     - 15:0 corrected, 31:16 uncorrectable header entries
   * - 0x140 + 4*(6*vc + pool)
     - ``CREDIT_AVAIL``
     - core
     - ro
     - 11:0 limit minus consumed minus reserved of the pool, 12 infinite

``RX_DISCARD`` does not count TLPs discarded for a double-bit header error,
for an absent neighbour or by a ``core_clk`` reset. A memory window holds
the addresses from its base, with address bits 19:0 all zeros, to its
limit, which is inclusive with address bits 19:0 all ones.
``LINK_CTRL.tc_vc`` must change only while no TLP is being received or
held.

All link registers reset to 0 except ``LINK_CTRL.tc_vc``, which resets to
0xFE (TC0 on VC0, the others on VC1). ``CORE_CTRL`` and ``PHASE_ADDR``
reset to 0, and ``PHASE_TIME`` to 15. The configuration registers
(``LINK_CTRL``, ``BUS_b``, ``MEM_*``, ``CORE_CTRL`` and ``PHASE_TIME``) are
reset only while ``core_rst_n`` and ``link_rst_n`` are asserted together,
so a reset of one domain alone keeps the routing and the slice number.
Counters and the other registers reset with their own domain.

Phase table
~~~~~~~~~~~

The arbitration table has 128 phases, two per 28-bit word, in two tables
(active and shadow). A phase entry has 14 bits: 3:0 the neighbours whose
VC0 requests are preferred in this phase (bit k for neighbour k), 7:4 the
same for VC1, 13:8 reserved (stored and read back, no effect). The egress
spends ``PHASE_TIME + 1`` cycles in each phase and steps through the 128
phases in order. In each phase it offers first to the preferred neighbours,
round-robin among them and between VC0 and VC1; when none of them has an
entry that passes the credit and ordering checks, any other neighbour's
entry may be offered. The table macros are not reset, so the egress gives no
preference until the first swap after a ``core_clk`` reset.

The register port writes and reads only the shadow table, at the word
given by ``PHASE_ADDR``, which does not advance on a ``PHASE_DATA`` access.
After a ``core_clk`` reset table 0 is active and ``PHASE_SWAP`` reads 0. A
swap written to ``PHASE_SWAP`` takes effect when the phase counter next
wraps from 127 to 0, and clears the pending bit. A second swap request
before the wrap has no further effect.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
and holds them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_err`` are
valid while ``reg_ack`` is high. The master then lowers ``reg_req``, and
the slice lowers ``reg_ack``. A new request may start once ``reg_ack`` is
low. An access reaches its domain through a four-phase handshake of its own
with held data, so ``reg_ack`` follows ``reg_req`` by several cycles of the
slower clock. An access that starts within four ``cfg_clk`` cycles after
its domain leaves reset may still complete with ``reg_err``.

Resets
------

Each domain has its own reset. Assertion is asynchronous and release is
synchronised inside the slice. No port accepts a transfer while the logic
behind it is in reset, and its inputs are ignored. From the second rising
edge of the domain's clock after its reset pin falls, the valid, control,
request, offer, ready, acknowledge and count outputs of the domain are 0.
Data beside a valid bit of 0 is free (bits 575:0 of ``xbar_out_beat``
carry random values while the ``core_clk`` domain is in reset after
power-on). All three resets are asserted together at power-on.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``link_rst_n``
     - The TLP being received is dropped and its cells and header number are
       kept for reuse. A TLP whose last beat was sampled before
       ``link_rst_n`` fell is forwarded. Flow control is initialised again
       (see Credits). The link counters return to 0; the configuration
       registers are kept.
   * - ``core_rst_n``
     - ``xbar_ready_out`` falls. The queues and all pending entries are
       emptied. Every TLP held in the buffer is then discarded and its cells,
       header number and receive credits are freed, after which
       ``xbar_ready_out`` rises again. A TLP being sent on ``xbar_out_beat``
       or ``tx_`` stops without its last beat, and the receiver must nullify
       it. Consumed link-partner credits are kept. The core counters and the
       phase-table state return to their reset values; the configuration
       registers are kept.
   * - ``cfg_rst_n``
     - The register access in progress is abandoned; the domain side of the
       handshake still completes, so neither side hangs. A write that has
       reached its domain takes effect.

Neighbour ready
~~~~~~~~~~~~~~~

``xbar_ready_out`` stays low for at least 16 cycles once it falls, so that
every offer a neighbour made before it saw the fall has lapsed before the
tags restart. While ``xbar_ready_ink`` is low, this slice treats neighbour
``k`` as absent. Requests to neighbour ``k`` stop within two cycles after
``xbar_ready_ink`` falls at the pin. The ingress discards the entries and
the queued TLPs towards ``k``, freeing their cells and credits. A TLP that
it is sending to ``k`` stops at once, and ``xbar_out_beat`` stays busy
until the cycle in which that TLP's last beat would have been sent, so
offers of the other neighbours for those cycles lapse. The egress clears
the mirror entries of ``k`` and ignores its requests and beats. A TLP being
received from ``k`` ends with a beat that has ``tx_eop`` and ``tx_err``
set, in the third cycle after the first cycle in which ``xbar_ready_ink``
is low at the pin. The ``tx_data`` and ``tx_dw_count`` of that beat are
free, and the TLP's reservation is released. When ``xbar_ready_ink`` rises
again, tags towards and from ``k`` start empty.
