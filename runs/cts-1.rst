Clock tree trials on the full placement
=======================================

These runs built the clock tree on the placement of commit ``a81c285``
(the same flow as *Placement with two-cycle next-cell lookups*) to find why
``core_clk`` reaches its flops far later than the 280 to 350 ps window. Each
stopped after the tree and its SLVT swap, before the macro branches and
repair. Times are at SS, from the clock port, midway between early and late
arrival with the 5 % derates in.

.. list-table:: Latest flop on each tree
   :header-rows: 1

   * - Tree
     - ``core_clk``
     - ``link_clk``
   * - SLVT buffers and gates, stock tree builder
     - 453.1 ps
     - 404.6 ps
   * - and one copy of a clock gate per 64 registers (69 copies)
     - 405.9 ps (flops 339.1 to 405.9 ps)
     - 358.8 ps
   * - and an SLVT OCC clock mux, BUFx16f among the tree buffers
     - 390.0 ps
     - 348.0 ps
   * - with copies per 24 registers and a BUFx24 root instead
     - 392.1 ps
     - 
   * - and ``-delay_buffer_derate 0``
     - 392.1 ps (no change)
     - 

The copies help because the gates that clock the crossbar input registers
(589 flops each), the column register (580) and the transmit data (512)
sat at one point with a tree of their own below them. Copies near their
registers put them one level down the main tree.

The latest flop of the third tree sits on the ungated register tree::

     7.3    7.3 ^ core_clk (in)
    20.9   28.2 ^ clock_reset.core_occ.occ_mux.mux_gate/Y (AO22x2_ASAP7_75t_SL)
    15.6   43.8 ^ clock_reset.core_occ.occ_gate.icg/GCLK (ICGx2_ASAP7_75t_SL)
    18.7   62.4 ^ buffer_manager.core_clk_gated_drive/Y (BUFx16f_ASAP7_75t_SL)
    36.9   99.3 ^ delaybuf_49_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    15.7  115.0 ^ delaybuf_50_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    15.1  130.1 ^ delaybuf_51_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    15.1  145.1 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    ...   (seven tree levels of 18 to 26 ps)
    48.8  359.8 ^ clkbuf_leaf_398_buffer_manager.core_clk_gated_regs/Y (BUFx16f_ASAP7_75t_SL)
     0.4  360.1 ^ tx_sop$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder keeps the clock gates and the ungated registers on two
trees and balances them with delay buffers at the top of the faster one:
three buffers (67 ps early, 85 ps late) on the register tree here, and two
on the gate tree. The OCC takes 44 to 55 ps against its share of 50 ps
(55 to 73 ps with the RVT mux of the stock netlist). Seven levels and a
leaf of 49 to 64 ps make up the rest. ``-delay_buffer_derate`` does not
reach this balancing step.

Below 350 ps the tree needs the balancing buffers gone, which takes a
tree that the builder does not make: gate copies fed from the same trunk
level as the register clusters, or an H-tree of the project's own with the
sinks moved to its taps. That is left open, and the full flow uses the
third tree (copies per 64 registers, SLVT OCC mux, BUFx16f among the
buffers).
