Own clock trunk on the placement with the table's readers beside it
===================================================================

A trial of the clock-tree stage with the project's own trunk
(``flow/trunk.tcl``, sourced by ``flow/cts.tcl``), run by hand on the
placement database of *Placement with the lookups' group multiplexers held
by the table* (RTL ``6940e01``), 3 threads, in a build folder of its own,
with the flow files of the commit that adds this record. It was not taken
on to global or detailed routing. Its inputs differ from *Clock tree of the
placement with the table's readers beside it* only in the tree.

Why
---

A trace of the clock paths in the database of *Clock tree of the placement
with the table's readers beside it* (SS, placement parasitics, latest
arrival) showed where the tree builder spends its time. To the latest
``core_clk`` register (494.5 ps)::

    OCC mux AO22x2                    36.2 ps
    OCC gate ICGx2                    99.1
    drive buffer beside the OCC      135.6
    4 delay buffers (balancing)      180.9 .. 232.7   at the core's centre
    regs tree root                   249.8 .. 271.0
    5 levels that zig-zag            297.3 .. 417.5   (196,84) (213,113) (229,91) (212,103) (191,93)
    leaf buffer 80 um away           486.4            (201,14)

The tree builder balances its gate and register trees with delay buffers
at the top (as in *First clock tree*), and its levels below the root do not
follow the geometry: the last level drives a leaf 80 um south of it.

What the trunk does
-------------------

- An H-tree of BUFx16f (SLVT) per functional clock, from the OCC to the
  core's centre and then by halves to 32 leaves of about 40 x 40 um (fewer
  where a box holds no sink). The registers on the root net move to the
  leaf of their box.
- The clock gates on the root net (the design's own and the copies) move
  onto a tap of their own in each leaf's box, fed from the trunk node
  three levels up, so that a gate and the tree below it start about three
  levels earlier than the registers beside it.
- The tree builder then builds only the local trees (``-clk_nets``):
  below each leaf and gate tap, below each gate with more than 32
  registers or registers spread over more than 80 um (half perimeter),
  the ``cfg_clk`` tree and the macro branches. A smaller gate drives its
  registers itself, as an ICGx4 above 16 registers. Gate copies are made
  per 32 registers rather than 64.
- The OCC's clock gate is an ICGx4 (the ICGx2 took 63 ps at SS) and drives
  the trunk's first wire; the trunk's first buffer takes the root delay.

Trials before this one, on the same placement and the tree alone (no
repair), with the latest register reached (midway arrival, SS, placement
parasitics), each changing what the previous trace showed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``core_clk`` registers
   * - tree builder (the stage as it was)
     - 
     - latest 494.5 ps (late arrival)
   * - 1
     - trunk, gates one level up on the same net, OCC ICGx4
     - 286.4 to 505.6 ps: one node drove 176 gate clock pins unbuffered
   * - 2
     - gates on taps of their own, two levels up; small gates (16, 30 um) drive their registers
     - 265.3 to 376.5 ps
   * - 3
     - as 2, one level up
     - 255.9 to 388.3 ps
   * - 4
     - as 2, small gates up to 32 registers, ICGx4 above 16
     - 265.3 to 375.4 ps
   * - 5
     - as 4, three levels up
     - 279.7 to 376.6 ps
   * - 6
     - as 5, small gates up to 80 um
     - 279.3 to 367.3 ps

This run is trial 6 with the whole stage: scan chains along the leaves,
the port budgets taken from the tree, repair and hold repair.

Results
-------

Stage log::

    clock gate copies: 286
    trunk core_trunk: 6953 sinks, 58 leaf and gate taps
    trunk link_trunk: 2735 sinks, 36 leaf and gate taps
    nets for the tree builder: 471; gates that drive their registers: 1096
    core_clk flops 24024, 279.3 to 367.3 ps
    scan hops between leaves: 25294 before, 3797 after
    [INFO RSZ-0032] Inserted 6196 hold buffers.

    cfg_clk    wns   2117.7 ps  tns        0.0 ps  failing 0
    core_clk   wns    -23.6 ps  tns     -146.0 ps  failing 22
    link_clk   wns      0.6 ps  tns        0.0 ps  failing 0

Before repair setup read -229.9 ps on 778 endpoints, the enables of the
crossbar input registers' clock gates: with its gate on a tap three levels
up the trunk, the gate's clock arrives earlier and its enable has less
time. Repair of the worst tenth took it to -23.6 ps on 22 endpoints.

.. list-table:: After the tree, SS, func, placement parasitics
   :header-rows: 1

   * - Figure
     - *Clock tree of the placement with the table's readers beside it*
     - This run
   * - ``core_clk`` setup
     - -36.8 ps, 140 endpoints
     - -23.6 ps, 22 endpoints
   * - ``link_clk`` setup
     - -21.2 ps, 10 endpoints
     - +0.6 ps
   * - hold, worst of SS, TT, FF, after repair
     - +10.0 ps after 7,317 hold cells
     - +10.0 ps after 6,196 hold cells

Clock report (``scripts/clock_report.tcl`` on this database, placement
parasitics)::

    func     core_clk  SS     24047    281.1    387.3   106.1   65.7    281.1    325.8    37.4    55.0  insertion,skew,occ,lead
    func     core_clk  TT     24047    226.8    307.6    80.8   45.2    226.8    251.6    28.7    49.0  ok
    func     core_clk  FF     24047    196.9    270.7    73.8   35.0    198.7    215.5    20.9    48.4  ok
    func     link_clk  SS      9450    242.8    383.5   140.6   64.4    242.8    292.6    40.6    56.7  insertion,skew,occ
    func     cfg_clk   SS       133    173.6    218.3    44.8   82.2        -        -       -       -  ok
    capture  scan_clk  SS       133    208.5    253.3    44.8  117.2        -        -       -       -  ok
    clock_report: FAIL

.. list-table:: Clock report at SS, placement parasitics
   :header-rows: 1

   * - Figure
     - Limit
     - *Clock tree of the placement with the table's readers beside it*
     - This run
   * - ``core_clk`` insertion, every sink
     - 280 to 350 ps
     - 374.6 to 499.1 ps
     - 281.1 to 387.3 ps
   * - ``link_clk`` insertion
     - at most 350 ps
     - 432.6 ps
     - 383.5 ps
   * - skew, ``core_clk`` / ``link_clk``
     - 80 ps
     - 124.4 / 100.1 ps
     - 106.1 / 140.6 ps
   * - OCC share, ``core_clk`` / ``link_clk``
     - 50 ps
     - 91.1 / 84.6 ps
     - 65.7 / 64.4 ps
   * - macro clock pins ahead of their flops, ``core_clk`` / ``link_clk``
     - 40 to 60 ps
     - -74.9 to 51.2 / 9.1 to 61.1 ps
     - 37.4 to 55.0 / 40.6 to 56.7 ps

The trunk takes the latest ``core_clk`` sink 112 ps earlier and brings the
macro leads nearly into their window, but the report still fails:
``core_clk`` ends 37 ps over its ceiling, ``link_clk`` 34 ps, the OCC
takes 15 ps over its share, and the skew of ``link_clk`` grew, as its
earliest sinks are now the macro pins (242.8 ps) while its latest
registers sit behind gates. The latest registers still hang two local
levels below a gate that hangs two local levels below its tap; that depth,
not the trunk, is what remains to cut.

The flow's clock-tree stage now builds this trunk; the next full run of
the flow from the tree on is its test on routed parasitics.
