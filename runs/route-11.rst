Rebuild with calibrated placement estimates
===========================================

``make gds`` from a clean build folder, RTL ``6940e01`` with the flow of
``6b8ea1c`` to the detailed route and ``9ed4fb0`` for the ECO stage
after it (8 threads, 12 for routing), on a machine of its own. The change
against *Rebuild with the new grid: placement, tree and global route* is
the placement estimate of *Wire capacitance: estimates against extraction
on the rebuild* (signal wires at 1.3 times the kit's RC), which placement,
the tree stage and the placement reports now repair and report against.

.. image:: route-11.png

The finished layout, fillers left out of the picture. Violation map of the
detailed route:

.. image:: route-11-violations.png

Stages
------

Placement, tree and global route ran in 10, 28 and 16 minutes, the
detailed route in 70 (5 min of pin access, ten rounds and the final
check, at most 29.1 GB), the ECO stage in 16 and finishing in about 20.

Placement repairs against the raised estimate::

    [INFO RSZ-0040] Inserted 346 buffers.
    [INFO RSZ-0051] Resized 2801 instances: 945 up, 0 up match, 0 down, 1856 VT
        final |  ... | -202.852 |   -86184.8 |   -67857.3 |   1232 | tx_err
    [INFO RSZ-0038] Inserted 3259 buffers in 1471 nets.

and its reports read, in func at SS::

    core_clk   wns   -137.5 ps  tns   -35039.3 ps  failing 690
    link_clk   wns   -103.1 ps  tns     -175.5 ps  failing 6

The tree stage ends at::

    cfg_clk    wns   2043.8 ps  tns        0.0 ps  failing 0
    core_clk   wns    -85.6 ps  tns    -7136.4 ps  failing 565
    link_clk   wns    -31.5 ps  tns     -146.9 ps  failing 14
    [INFO RSZ-0046] Found 4029 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5236 hold buffers.

Global route::

    M5     1521214   636064   41.81%   1 /  1 /  23
    M6     1133155   319511   28.20%   6 /  0 / 812
    Total  7731166  3156527   40.83%   7 /  2 / 836
    [INFO GRT-0018] Total wirelength: 2153262 um
    core_clk   wns    -86.4 ps  tns    -4362.4 ps  failing 198
    link_clk   wns      3.9 ps  tns        0.0 ps  failing 0

Detailed route, violations after each round::

    round        0       1       2       3      4      5    6    7    8    9   final check
    violations   86,557  23,933  22,367  3,700  1,611  916  689  535  444  375  311

The ECO stage on the extracted layout (threshold swaps only, no wire
changed)::

    before  core_clk   wns   -213.3 ps  tns   -14586.3 ps  failing 301
            link_clk   wns    -36.0 ps  tns      -67.1 ps  failing 2
    setup swaps: 314 endpoints under 5 ps
    setup swaps: 194 cells moved in 276 s
    hold swaps: 529 endpoints under 5 ps
    hold swaps: 439 cells moved in 186 s
    eco: 633 threshold swaps, no wire changed
    after   core_clk   wns   -213.5 ps  tns    -3522.8 ps  failing 97
            link_clk   wns     19.3 ps  tns        0.0 ps  failing 0

Finishing (fill, extraction again, every corner, all checks and path
groups, ports and recovery and removal included)::

    SS  setup wns   -213.5 ps  tns    -3471.7 ps  failing 97
    SS  hold  wns    -16.4 ps  tns      -95.2 ps  failing 18
    TT  setup wns     44.6 ps  tns        0.0 ps  failing 0
    TT  hold  wns    -30.3 ps  tns     -289.7 ps  failing 47
    FF  setup wns    100.7 ps  tns        0.0 ps  failing 0
    FF  hold  wns    -39.1 ps  tns    -3012.3 ps  failing 558

The ECO stage's own hold count at FF (185 endpoints, paths to each of
the three clocks) and the finishing report's (558, every path group) were
taken by different queries on different sessions; what the difference
consists of was not read. The final netlist has
155,812 instances, 17.0 % of them SLVT (``make check-slvt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This rebuild
     - Before (*Detailed route of the rebuild with the new grid* and its stages)
   * - setup after the tree, placement estimate
     - core_clk -85.6 ps on 565 endpoints, link_clk -31.5 ps
     - -23.7 ps on 49, -21.2 ps (kit estimate)
   * - setup at global route
     - core_clk -86.4 ps (-4.36 ns, 198), link_clk +3.9 ps
     - -213.2 ps (-15.04 ns, 461), -95.8 ps
   * - setup extracted, before the ECO stage
     - core_clk -213.3 ps (-14.6 ns, 301), link_clk -36.0 ps
     - -327.1 ps (-47.0 ns, 997), -102.8 ps
   * - setup extracted, after the ECO stage
     - core_clk -213.5 ps (-3.5 ns, 97), link_clk +19.3 ps
     - not reached
   * - hold extracted at FF, after the ECO stage
     - core_clk -29.4 ps on 152, link_clk -39.1 ps on 33
     - 731 endpoints before repair (ECO trial)
   * - global-route overflow
     - 836 (812 on M6)
     - 619 (599 on M6)
   * - detailed-route violations left
     - 311 (224 in one 20 x 20 um window)
     - 70 (58 in the same window)
   * - wirelength at global route
     - 2,153,262 um
     - 2,142,195 um

The estimate now predicts the route. After the tree it read -85.6 ps, at
global route -86.4 ps, where the kit's estimate had read -23.7 and -213.2
ps. Extraction still adds about 130 ps on the worst path, all of it on one
net group: the path from ``queue_manager.release_walker.pick_hdr[2]`` to
``buffer_manager.free_credit_data[4]`` runs through two BUFx2 with a fanout
of 10 that synthesis placed, which drive 79.9 and 45.9 fF of extracted wire
with slews of 340 to 450 ps. Sized on the placement estimate, they were
left at the smallest drive. Threshold swaps cannot mend them, since every
cell on the path is already SLVT. The swaps took the failing endpoints from
301 to 97 and the total from -14.6 to -3.5 ns.

The hold misses left at FF are on the neighbour inputs: ``xbar_in*_beat``
and ``xbar_req_in*`` go through their input buffer (already RVT) to flops
that the routed tree clocks 50 to 60 ps after the registers' mean
arrival, the reference of their port budget. They need delay cells, which
the ECO stage does not place.

Clock report on the finished layout (``make clock-report``, extracted
parasitics, func; capture gives the same figures)::

    clock     scene  sinks earliest   latest    skew    occ lead_min lead_max
    core_clk  SS     24047    293.8    466.5   172.8   65.7    56.1    86.9
    core_clk  TT     24047    236.6    379.9   143.3   44.3    48.2    74.0
    link_clk  SS      9450    267.2    448.1   180.9   67.9    45.0    72.0
    cfg_clk   SS       133    538.5    581.2    42.7   31.4       -       -

The same tree, built by the same script in *Rebuild with the new grid:
placement, tree and global route*, read 280.0 to 384.0 ps and 104.0 ps of
skew for ``core_clk`` on placement parasitics. Routed, the latest sinks
come 82 ps later. The clock report of this build's tree database was not
taken.

The violation hot spot
----------------------

224 of the 311 violations lie between x 140 and 160 um, y 20 and 40 um,
where both earlier routes left most of theirs. The window at x 145 to 162
um, y 28 to 42 um holds 1,081 instances on 80 % of its area (the block
averages 61 %): 160 BUFx16f clock buffers and 70 ICGx2 among them. They are
the clock gates of the buffer manager's 128 release records and the trees
below them. The 128 gates sit within 17 x 16 um (x 150 to 167 um, y 29 to
45 um), but the 23 registers of each record are spread over the block (a
median span of 112 um, x and y added), so the tree stage built 461
buffers below the gates, most of them BUFx16f, and placed the first
levels beside them. Shorts, end-of-line keep-out and spacing on M2 to M5
follow from the pin density there. (Read from the routed database by a
scratch script that is not in the repository.)

What is open
------------

- Setup: the BUFx2 pair above, on the extracted layout. A repair that can
  size cells must run before routing, on estimates that see their load, or
  in an ECO that reroutes.
- Hold at FF on the neighbour inputs, and 311 route violations, most of
  them in the record-gate cluster. Copies of each record gate beside the
  groups of its registers, as the beat gates already have, would spread
  the gates and shorten the record trees; that change to placement has
  not been made.
- Sign-off has not run on this layout when this record is written.
