Delphos-VCA units
=================

The slice is one flat level, ``delphos_vca``, built from the units below.
Each unit is a module of its own file in ``rtl/``, and a unit may have
submodules. This document fixes the signals between units. The behaviour at
the ports is specified in the interface document.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``clock_reset``
     - all
     - OCCs on ``core_clk`` and ``link_clk``, ``cfg_clk`` test multiplexer,
       reset synchronizers
   * - ``reg_port``
     - ``cfg_clk``
     - register port and its handshakes into ``core_clk`` and ``link_clk``
   * - ``rx_frontend``
     - ``link_clk``
     - receive pipeline, header parse, routing, SEC-DED encode, link
       registers
   * - ``ingress_buffer``
     - both
     - 18 cell macros and 3 header macros
   * - ``buffer_manager``
     - both
     - free cell and header lists, handover of complete TLPs, release
       records, next-cell table, freed receive credits
   * - ``queue_manager``
     - ``core_clk``
     - header correction, queues, ingress entries, requests, acceptance of
       offers, streaming onto ``xbar_out_beat``, discards, reset scrub
   * - ``xbar_column``
     - ``core_clk``
     - input registers of the four neighbours and the column multiplexer
   * - ``egress_arbiter``
     - both
     - mirror entries, link partner credits, time-based WRR, offers
   * - ``phase_table``
     - ``core_clk``
     - active and shadow arbitration tables and their registers
   * - ``tx_ecc``
     - ``core_clk``
     - SEC-DED correction and the transmit registers

Wrappers
--------

Library cells and macros are used only through these wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - ``sync_2ff #(WIDTH)``
     - ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flip-flops per bit, synchronous reset to 0
   * - ``clock_gate``
     - ``clk_in``, ``enable``, ``test_enable``, ``clk_out``
     - one ``ICGx2_ASAP7_75t_R``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``clk_out`` is ``clk1`` when ``select`` is 1
   * - ``sram_2clk_128x64``
     - ``wclk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``rclk``,
       ``ren``, ``raddr[6:0]``, ``rdata[63:0]``
     - one ``fakeregfile_128x64``, instance ``macro``; ``rdata`` is the word
       read at the last ``rclk`` edge with ``ren`` high
   * - ``sram_1p_64x28``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[27:0]``,
       ``rdata[27:0]``
     - one ``fakeram7_64x28``; a read takes effect at the ``clk`` edge with
       ``ce`` high and ``we`` low
   * - ``gray_step_cross #(WIDTH)``
     - ``src_clk``, ``src_rst``, ``step``, ``dst_clk``, ``dst_rst``,
       ``count[WIDTH-1:0]``
     - a Gray counter in the source domain that advances by one for each
       cycle with ``step``, synchronized into the destination domain and
       given there in binary; ``src_rst`` and ``dst_rst`` are the joint
       resets

Clocks and resets
-----------------

``clock_reset`` gives the clocks ``core_clk_gated``, ``link_clk_gated`` and
``cfg_clk_muxed``, which every other unit uses. It gives each domain an
active-high synchronous reset, asserted at once when the reset port falls
and released two cycles after it rises: ``core_reset``, ``link_reset`` and
``cfg_reset``. Each ``core_clk`` unit takes ``core_reset`` through a register of its own
(``reset_fanout``), placed beside its loads, so the units leave reset one
cycle later than the synchronizer and all in the same cycle. The queue
manager takes six such copies, one for its own registers and one for each
of its units (header check, queues, ingress entries, sender, release
walker), since a single copy spread over it needed about half the period
in buffers. The neighbours' ready inputs are registered once for each of
these units for the same reason. The
``link_clk`` units take ``link_reset`` directly, because the receive pins
must stop taking beats in the first cycle of a link reset. It also gives
the joint resets ``core_joint_reset`` and
``link_joint_reset``, which are asserted only while ``core_rst_n`` and
``link_rst_n`` are both low. Crossing pointers and counts, free lists and
the state that must outlive a reset of one side use the joint reset. The
``cfg_clk`` side of the register port sees ``core_reset`` and
``link_reset`` through ``sync_2ff`` as ``core_in_reset`` and
``link_in_reset``.

In ``test_mode`` each reset output follows its port directly, so the tester
controls it.

Register bus
------------

``reg_port`` gives each of the ``link_clk`` and ``core_clk`` domains a
register bus.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``<d>_reg_req``
     - 1
     - one-cycle pulse that starts an access
   * - ``<d>_reg_write``
     - 1
     - write when 1
   * - ``<d>_reg_addr``
     - 10
     - word address, byte address bits 11:2
   * - ``<d>_reg_wdata``
     - 32
     - write data

The signals are stable from the pulse until the next one. Each unit that
owns registers returns ``reg_rdata[31:0]`` and ``reg_ok`` from registers,
valid in the second cycle after the pulse and 0 when the address is not its
own. ``reg_ok`` is 1 for an access to one of its registers that is allowed.
``reg_port`` takes the OR of the answers of its domain in that cycle; an
access with no ``reg_ok`` ends with ``reg_err``.

.. list-table:: Register owners
   :header-rows: 1

   * - Registers
     - Owner
   * - ``LINK_CTRL``, ``BUS_b``, ``MEM_*``, ``RX_DISCARD``
     - ``rx_frontend``
   * - ``CORE_CTRL``, ``HDR_ERRORS``
     - ``queue_manager``, which gives ``own_slice[2:0]`` to the egress units
   * - ``PHASE_*``
     - ``phase_table``
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTED``
     - ``tx_ecc``
   * - ``CREDIT_AVAIL``
     - ``egress_arbiter``

Buffer
------

A cell number has 8 bits: bit 7 is the bank and bits 6:0 the row. In
``ingress_buffer`` the wrappers are named ``bank<b>_cell<m>`` (cell macro
``m`` of bank ``b``) and ``header<w>`` (header word ``w``), so a macro's
instance path ends in, for example, ``bank1_cell3.macro``. A cell
holds one beat as 576 bits, the 512 data bits and 64 check bits in the
order of the crossbar beat; cell macro ``m`` (0 to 8) of a bank holds bits
``64m+63 : 64m``.

.. list-table:: ``ingress_buffer`` ports
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``cell_wr_en``, ``cell_wr_cell[7:0]``, ``cell_wr_data[575:0]``
     - link
     - write one cell
   * - ``hdr_wr_en``, ``hdr_wr_addr[6:0]``, ``hdr_wr_data[191:0]``
     - link
     - write one header entry
   * - ``cell_rd_en[1:0]``, ``cell_rd_row0[6:0]``, ``cell_rd_row1[6:0]``
     - core
     - read one row of each bank
   * - ``cell_rd_data0[575:0]``, ``cell_rd_data1[575:0]``
     - core
     - bank 0 and bank 1 data, valid in the cycle after the read and held
   * - ``hdr_rd_en``, ``hdr_rd_addr[6:0]``, ``hdr_rd_data[191:0]``
     - core
     - read one header entry, data valid in the cycle after

A header entry is three (64,57) code words. Word ``w`` lies in header
macro ``w``, with data in bits 56:0 and check bits in 63:57. The 171 data
bits ``D`` hold:

.. list-table::
   :header-rows: 1

   * - Bits of D
     - Field
   * - 127:0
     - TLP header, dword 0 in bits 31:0, byte order as received
   * - 130:128
     - destination slice
   * - 131
     - vc
   * - 133:132
     - class
   * - 134
     - ro
   * - 138:135
     - beats
   * - 144:139
     - data credits
   * - 152:145
     - first cell
   * - 156:153
     - dwords in the last beat (0 means 16)
   * - 170:157
     - 0

Word ``w`` carries ``D[57w+56 : 57w]``.

``buffer_manager`` gives the ``core_clk`` side the following, and takes
freed resources back. Everything is in the ``core_clk`` domain unless
stated.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``tlp_valid``, ``tlp_hdr[6:0]``
     - out
     - a complete TLP has crossed; its header number
   * - ``tlp_pop``
     - in
     - takes it
   * - ``release_records[128*23-1:0]``
     - out
     - per header number, written on ``link_clk`` before the number crosses
       and stable until it is freed: 22:21 kind, 20:19 class, 18 vc, 17:12
       data credits, 11:8 beats, 7:0 first cell
   * - ``next_cells[256*8-1:0]``
     - out
     - per cell, the next cell of its TLP, written on ``link_clk`` before the
       TLP crosses
   * - ``free_cell_push[1:0]``, ``free_cell_row0[6:0]``,
       ``free_cell_row1[6:0]``
     - in
     - return one row of each bank
   * - ``free_hdr_push``, ``free_hdr[6:0]``
     - in
     - return one header number
   * - ``free_credit_valid``, ``free_credit_vc``, ``free_credit_class[1:0]``,
       ``free_credit_data[5:0]``
     - in
     - free one header credit and the data credits of one TLP

Kind 0 is a TLP to forward, 1 a discarded TLP whose credits are freed, and 2
a TLP cut by a ``link_clk`` reset, whose credits are not freed because flow
control starts again. Every push is taken in the cycle it is made; the free
lists hold every number, so they cannot overflow.

Ingress entries
---------------

An entry of ``ingress_entries`` holds up to two TLPs of its tag. Its stage
takes a TLP from the loader of ``tlp_queues``, looks up the TLP's release
record and second and third cells, reads its first beat ahead and drives its
request. The entry itself holds the requested TLP until its last beat has
been sent. The stage is filled while the entry waits for its offer or
streams, so the next request of a tag is made in the cycle of the last beat
and is on ``xbar_req_out`` in the cycle after it.

.. list-table:: Stage states
   :header-rows: 1

   * - State
     - Meaning
   * - ``EMPTY``
     - free
   * - ``LOAD``
     - loaded, waiting for the read of its first beat
   * - ``READ``
     - first beat being captured, may request
   * - ``HELD``
     - first beat held, may request
   * - ``DROP``
     - discarded while its neighbour was absent, waiting for the done slot

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
   * - ``IDLE``
     - free
   * - ``OPEN``
     - requested, waiting for an offer; the stage's fields are copied in
       its first cycle
   * - ``SEND``
     - accepted, streaming
   * - ``RELEASE``
     - sent or discarded, waiting for the done slot

A stage requests when every older stage of its group has requested, its
entry is idle or sends its last beat in that cycle, and its third cell is in
place by the copy. A non-posted stage also needs another entry of its group
that is not waiting for an offer. A stage and its entry share one
first-beat register, and the sender takes the entry's beat in the cycle
after the accept, so a stage reads its first beat only while the entry is
not waiting for an offer.

A sent or discarded TLP moves to the entry's done slot, where the release
walker finds it. A TLP that ends while the slot is taken stays in
``RELEASE``, and the stage does not request until it has moved. An offer is
therefore never let lapse for want of the slot.

.. list-table:: Signals between the queues, the entries and the release walker
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``entry_empty_next[e]``
     - out
     - the stage of entry ``e`` can take a TLP in the next cycle; 0 while the
       entry holds a non-posted TLP that waits for its offer, and in the
       cycle after a request
   * - ``entry_class_next[2e+1:2e]``
     - out
     - the class of the TLP in entry ``e`` in the next cycle
   * - ``load_valid``, ``load_entry``, ``load_hdr``, ``load_class``,
       ``load_ro``, ``load_dwords``
     - in
     - one TLP for a stage
   * - ``entry_done[e]``, ``entry_hdr[7e+6:7e]``
     - out
     - the done slot of entry ``e`` holds a header number to release
   * - ``entry_clear[e]``
     - in
     - the release walker has taken it

Egress
------

``queue_manager`` gives ``own_slice[2:0]`` from ``CORE_CTRL``. The egress
units take the neighbour ports directly. ``egress_arbiter`` owns the
link-partner credit limits, which it takes from the ``rx_fc_*`` ports on
``link_clk``, and the flow-control initialisation handshake.

Test
----

Every unit with wide registers takes ``scan_en`` for the test enable of its
clock gates. The scan chains are stitched by the flow; in the RTL
``scan_out`` is 0.
