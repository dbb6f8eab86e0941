Integration notes
=================

Delphos-VCA is delivered as one flat hard block, ``delphos_vca``, which the
chip places five times, once per switch port. Each instance connects to the
switch-core channel on its north edge, to its port's data link layer on its
south edge and to the management and test signals on its west edge. The
ports and their protocols are specified in *Delphos-VCA interface*, and the
block's budgets and floorplan in *Delphos-VCA specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - ``core_clk``
     - switch PLL, through the chip clock tree
     - 1.0625 GHz
     - south, middle
   * - ``link_clk``
     - the port's PHY, on its own reference
     - 1.0 GHz
     - south, middle
   * - ``cfg_clk``
     - management controller
     - 200 MHz
     - west
   * - ``scan_clk``
     - tester
     - 100 MHz
     - west

The three functional clocks are asynchronous to one another, and the block
needs no phase relation between them. ``core_clk`` is shared by all five
slices. Inside the block its insertion delay is 280 to 350 ps at every sink,
so the chip tree must deliver ``core_clk`` to the pins of all five slices
with the same arrival, or the north port budgets no longer hold. The
``link_clk`` insertion is at most 350 ps. Each OCC sits inside the block
beside its clock pin, so the chip needs no clock control of its own for
at-speed test.

All clocks must run while their reset is asserted, because the block's
flops are reset synchronously.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``link_clk``, ``cfg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` to every flop
   * - capture
     - 1
     - 0
     - two OCC pulses of ``core_clk`` and of ``link_clk``, ``scan_clk`` to
       the ``cfg_clk`` flops

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Each chain lies in one clock domain and is ordered by placement. The chain
lengths and their domains are set by the flow and come with the netlist.
Shift runs on ``scan_clk`` with ``scan_en`` high.

For a capture the tester lowers ``scan_en`` while ``core_clk`` and
``link_clk`` run at speed. Each OCC synchronizes the fall into its own clock
and passes exactly two pulses, launch and capture, within seven cycles of
that clock. The ``cfg_clk`` flops capture on one ``scan_clk`` pulse.
``scan_en`` must stay low for at least one ``scan_clk`` period (10 ns)
before it rises again, so that both OCCs have finished. Raising
``scan_en`` clears the OCC controllers.

Each OCC also switches its domain between ``scan_clk`` and its own clock on
that clock, within four of its cycles after either edge of ``scan_en``.
``core_clk`` and ``link_clk`` must therefore run whenever ``scan_en``
changes, and ``scan_clk`` must be low when ``scan_en`` changes and stay low
for at least 5 ns after each edge.

In ``test_mode`` each internal reset follows its reset pin directly, so the
tester controls the resets without the synchronizer delay.

Resets
------

At power-on, ``core_rst_n``, ``link_rst_n`` and ``cfg_rst_n`` are held low
together, with all clocks running, for at least 20 ns (four ``cfg_clk``
cycles). This clears the state shared between ``core_clk`` and
``link_clk``, which is reset only while both resets are low together. The
resets may then be released in any order.

Each domain leaves reset two cycles of its own clock after its reset pin
rises, and its inputs are ignored until then. The first receive beat may be
sampled at the fourth rising ``link_clk`` edge after ``link_rst_n`` rises.
The register master holds ``reg_req`` until ``reg_ack``, and the
neighbours follow ``xbar_ready_out``, so neither needs a rule of its own.

A reset of one domain alone is allowed at any time, also in mid-traffic.
Its pulse must last at least four cycles of that domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Neighbour slices
     - Link layer
   * - ``link_rst_n``
     - A TLP whose last beat was sampled before ``link_rst_n`` fell is
       forwarded. The egress stops offering soon after the fall (see
       *Delphos-VCA interface*, section Credits) and offers nothing more
       until flow control has been initialised again.
     - The TLP being received is dropped and counts as not received, so
       its credits never appear on ``rx_fc_freed_*``. The freed counts read
       0 during the reset and resume their cumulative value after it. The
       link layer runs InitFC again with only the free credits (below) and
       presents the partner's new limits from zero. Beats of TLPs offered
       before the egress stopped still appear on ``tx_`` and must be taken.
   * - ``core_rst_n``
     - ``xbar_ready_out`` falls. Each neighbour clears its entries towards
       and from this slice, ends a TLP being received from it with the
       error bit, and restarts tags when ``xbar_ready_out`` rises again
       after the buffer has been emptied.
     - A TLP being sent on ``tx_`` stops without its last beat and must be
       nullified. TLPs held in the buffer are discarded and their credits
       appear on ``rx_fc_freed_*``. The partner's credits already consumed
       are kept, so flow control is not initialised again.
   * - ``cfg_rst_n``
     - none
     - none. The register access in progress is abandoned and must be
       repeated. A write that had already reached its domain has taken
       effect.

Link layer obligations
----------------------

The link layer must meet the following, which the block relies on and does
not check.

* Advertise these initial receive credits in InitFC. They fit the 256 cells
  of the buffer in their worst packing.

  .. list-table::
     :header-rows: 1

     * - VC
       - PH
       - PD
       - NPH
       - NPD
       - CPLH
       - CPLD
     * - 0
       - 16
       - 384
       - 16
       - 16
       - 16
       - 128
     * - 1
       - 8
       - 64
       - 4
       - 4
       - 4
       - 32

* Send receive TLPs only within those credits, at most one beat per
  ``link_clk`` cycle. The block never pushes back.
* Send no TLP whose Length exceeds 128 dwords, other than a read request.
* After a ``link_clk`` reset, advertise only the free credits, which are
  the initial credits minus those received and not yet freed. ``rx_fc_freed_*`` count
  from the last time ``core_rst_n`` and ``link_rst_n`` were low together.
* Present the partner's cumulative limits on ``rx_fc_limit_*``, let them
  only grow, and hold ``rx_fc_valid`` high once they are initialised.
  Lowering ``rx_fc_valid`` starts flow-control initialisation again.
* Take every beat on the ``tx_`` port. From the first cycle in which
  ``tx_ready`` is low at the pin, at most 16 more beats appear.
* Nullify a TLP that ends with ``tx_err``, and a TLP cut short by a
  ``core_clk`` reset.

Pin order
---------

Every port is registered directly behind its pin. The pins sit on these
edges, in the order below from west to east (north and south) or from south
to north (west). The exact coordinates are in the block's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Order
   * - North
     - M5, M7
     - ``xbar_req_*``, ``xbar_gnt_*`` and ``xbar_ready_*``, then for each
       beat bit ``j`` the five pins ``xbar_in0_beat[j]`` to
       ``xbar_in3_beat[j]`` and ``xbar_out_beat[j]`` side by side, the
       control bits 576 to 607 first and then bits 0 to 575, so that bits
       ``64m+63 : 64m`` lie above cell macro ``m``
   * - South
     - M5, M7
     - the ``rx_fc_*`` and the receive and transmit control ports, then
       ``rx_data[j]`` beside ``tx_data[j]`` for ``j`` from 0 to 511, with
       ``core_clk`` and ``link_clk`` at the middle of the edge
   * - West
     - M4, M6
     - the resets, ``test_mode``, ``scan_clk``, ``scan_en``, ``scan_in`` and
       ``scan_out``, ``cfg_clk`` and the ``reg_*`` ports

The neighbour slices are the same block, so two slices side by side in the
switch core face the channel with the same bit order.

Power bumps
-----------

The grid is fed from bumps over its M9 straps, 60 in all, in four rows
across the die. Each bump lands on an M9 strap of its own net and is a pin
of that net, 1.6 um wide and 12 um long along the strap, centred on the
position below.

.. list-table::
   :header-rows: 1

   * - Item
     - Positions (um, from the die's lower left corner)
   * - Rows
     - y = 22.08, 62.08, 102.08 and 142.08
   * - Bumps in a row
     - x = 24.16 + 20 k for k = 0 to 14
   * - VSS
     - even k (8 in each row)
   * - VDD
     - odd k (7 in each row)

SRAM power
----------

The block contains 23 SRAM macros. Their power is an estimate, because the
PDK's macro views are abstract and carry placeholder clock-pin energies.
The power grid is sized, and static IR drop signed off, with these figures.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeregfile_128x64`` (two clocks)
     - 21
     - 2.0 mW
     - 42.0 mW
   * - ``fakeram7_64x28`` (phase tables)
     - 2
     - 0.4 mW
     - 0.8 mW

The chip's power budget for one slice is its cell power from the workload
run plus 42.8 mW.

Hand-off views
--------------

The Makefile builds these views from the routed database of the block.
``make views`` writes them to ``build/views``, except the GDS, which
``make gds`` writes as ``build/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``6_final.gds``
     - layout, with the macros' layout merged
   * - LEF
     - ``delphos_vca.lef``
     - abstract with signal and power pins and obstructions
   * - Liberty
     - ``delphos_vca_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the ports, one per corner
   * - Netlist
     - ``delphos_vca.v``
     - Verilog netlist after routing, with scan chains
   * - SPEF
     - ``delphos_vca.spef``
     - extracted parasitics, one file for all three corners
   * - SDC
     - ``delphos_vca_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode in plain SDC, each exception under the
       comment that gives its reason

The PDK has one set of extraction rules with a single RC corner, so the
block is extracted once and the same SPEF is read at SS, TT and FF. Only
the cells change between corners.

Each SDC view holds the constraints that sign-off reads for its mode, with
every value resolved on the routed database. Times are in ps and
capacitances in fF. The port budgets count from the mean arrival of their
clock at the block's registers, so each input and output delay carries a
``-reference_pin`` at the register nearest that mean at every corner, and
the clocks are propagated. The joint-reset bounds include the latest mean
arrival of the launching clock. The views source no script and use only
SDC 2.1 commands with literal values. Each view is read back in a fresh
OpenSTA session when it is written, with the slow corner's Liberty and the
netlist, and it must read without a warning and give the same constraints
as the source files.

In func, ``test_mode`` is held at 0, which holds the OCC clock gates open.
OpenSTA passes no clock edge through a clock gate whose enable is held at
1, so in OpenSTA the registers behind those gates are timed only with the
case on ``test_mode`` removed after the view is read.
