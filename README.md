# Delphos-VCA

Delphos-VCA is one port slice of a five-slice PCIe Gen5 x16 switch with
virtual-channel arbitration. It receives TLPs from its link layer on
`link_clk`, stores them in 16 KB of two-clock SRAM with SEC-DED, and
forwards them to the other four slices over the switch-core channel on
`core_clk` (1.0625 GHz). Its egress column takes TLPs from the other
slices, arbitrates between them by time-based WRR, VC, class and
link-partner credit, corrects their ECC and hands them to the link layer.
The block is flat (`delphos_vca`) in ASAP7, with 21 `fakeregfile_128x64`
and 2 `fakeram7_64x28` macros, and is implemented with the project's own
Yosys and OpenROAD flow.

![Layout after placement, RTL 1322422](runs/place-9.png)

The design is **not signed off**, and no GDS has been made yet. The flow
has taken the RTL of `d7a8516` through the clock tree (`runs/cts-4.rst`:
`core_clk` -80.2 ps, hold +10.0 ps), global route and one round of
detailed routing (`runs/route-6.rst`). The global route left 3,773 tracks
of overflow over the cell macros 8, which the nets of the buffer
manager's next-cell table cross on M6, and the detailed router left
122,674 violations after its first round; that run was stopped. Five RTL
changes for timing followed, each asked for by a report line, and the
changed RTL (`1322422`) has been placed (`runs/place-9.rst`: `core_clk`
-69.4 ps, `link_clk` +83.7 ps) and given its clock tree
(`runs/cts-5.rst`). Synthesis now keeps every flop by name for the RTL
comparison; with it the same RTL placed at -185.5 ps
(`runs/place-10.rst`). `make signoff` takes the committed files
from the tree to GDS, the own checks and the recorded sign-off run; it has
not been run to its end on the full design.

## RTL freeze

The RTL was frozen at `d7a8516`. After the placement and global route of
that RTL, five timing changes went in with the report lines that asked for
them (`e3740f4`, `1322422`, listed in `runs/place-9.rst`). The freeze now
stands at `1322422`; a later RTL change needs a reason from a report, a
review or a failing test.

| Item | Value |
|---|---|
| Synthesized cells | 130,129 (RTL `1322422` with the name-keeping synthesis of `2f9842b`; 128,989 before it, 130,971 at `d7a8516`) |
| Cells after placement | 140,174 (`runs/place-10.rst`) |
| `PENDING_ENTRIES` | 2 |
| Die | 326.16 x 163.08 um |
| Core | 321.84 x 158.76 um, from (2.16, 2.16) um |
| Starting utilization | 54.0 %, scan flops included |

## Targets

Figures are from the runs named in the last column (records in `runs/`).
"Placement" figures use placement parasitics at the slow corner and are
estimates of the routed result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, func and capture, core_clk | 0 ps (placement aim -47 ps) | -185.5 ps in func and capture at the current commit (name-keeping synthesis); best -69.4 ps in func and capture (RTL `1322422`, earlier synthesis); -98.0 ps for RTL `d7a8516` | `runs/place-10.rst`; `runs/place-9.rst`; `runs/place-8.rst` |
| Setup, func and capture, link_clk | 0 ps (placement aim -50 ps) | +83.7 ps func and capture (RTL `1322422`) | `runs/place-9.rst` |
| Setup, func cfg_clk, capture scan_clk | 0 ps | +2,183 ps, +4,683 ps | same |
| Setup, shift | 0 ps | not reported at placement | |
| Setup after the clock tree, SS, func | 0 ps | core_clk -91.1 ps on 137 endpoints, link_clk +5.0 ps (RTL `1322422`); -80.2 ps on 774 and -5.3 ps for RTL `d7a8516` (estimated parasitics) | `runs/cts-5.rst`; `runs/cts-4.rst` |
| Setup after global route, SS, func | 0 ps | core_clk -707.4 ps, link_clk -18.0 ps, no repair (RTL `d7a8516`) | `runs/route-6.rst` |
| Detailed route violations | 0 | 122,674 after the first of ten rounds; stopped | `runs/route-6.rst` |
| Hold after the clock tree, SS, TT, FF | 0 ps | +10.0 ps after 7,133 hold cells (RTL `1322422`); +10.0 ps after 8,017 (RTL `d7a8516`) | `runs/cts-5.rst`; `runs/cts-4.rst` |
| core_clk insertion, every sink | 280 to 350 ps | 401.5 to 520.0 ps at SS (TT 305.0 to 397.7, FF 249.7 to 341.2); best 353.7 to 470.7 in `runs/cts-2.rst` | clock report on the tree with flow `af9cdfb` (`runs/cts-3.rst`) |
| link_clk insertion | at most 350 ps | 434.2 ps at SS; best 398.0 in `runs/cts-2.rst` | same |
| Skew per domain | 80 ps | core_clk 118.5 ps, link_clk 104.2 ps at SS | same |
| OCC share of insertion | 50 ps | core_clk 92.3 ps, link_clk 84.6 ps at SS | same |
| SRAM clock pins ahead of their flops | 40 to 60 ps | core_clk -63.7 to 62.8 ps, link_clk -69.5 to 55.3 ps at SS | same |
| SLVT share | at most 35 % | 15.7 % of 168,706 instances, taps included, after the tree | `scripts/slvt_check.sh` on the clock tree with flow `af9cdfb` (`runs/cts-3.rst`) |
| Static IR drop per rail | 3 % | not measured yet | |
| Grant to first egress beat | at most 8 cycles | 6 | bench `workload`, `1322422` |
| Receive throughput | at least 0.93 beats per core cycle | 0.9400 | bench `workload`, `1322422` |
| Transmit throughput | at least 0.93 beats per core cycle | 0.9987 | bench `workload`, `1322422` |
| OCC: two pulses per capture, none at scan_en edges, 20 patterns | pass | pass | `make check-occ` on the synthesized netlist of `1fe9c0b` |
| Scan shift through all 16 chains | pass | pass: 33,304 scan flops, chains of 131 to 2,375, ordered along the tree's leaves | `scripts/scan_check.sh` on the netlist of the tree of `runs/cts-3.rst`, written with the net names of flow `207a942` |
| Four-state reset: no control output unknown | pass | pass: 29 outputs known from cycle 0 | `make check-reset` on the synthesized netlist of `1fe9c0b` |
| Bench, coverage, mutants | pass | pass: 12 runs; coverage; mutants 26 of 30 and 19 of 20 | `signoff --only lock,design,bench` and `--only design,bench,mutants` at `d2773fe`, `--only design,coverage` at `37dc184` |
| Gate-level bench | pass | synthesized netlist: pass from every start; clock-tree netlist: 23 of 24, `model_cases` failed from one random start by a fault of the test, since mended | `signoff --only gatesim`, `d7a8516`; `runs/logic-1.rst` |
| Netlist against RTL (`rtl`), against synthesis (`equiv`) | pass | equiv passes; rtl failed on the clock-tree netlist (4,683 of 33,214 registers unmatched by name) and passes on a netlist of the name-keeping synthesis | `runs/logic-1.rst` |
| Clock-domain crossings and port structure | pass | pass: 55,999 crossings under 13 listed schemes, 77 listed port bits | `runs/logic-1.rst` |
| Instances | about 48,000 planned | 130,129 at `PENDING_ENTRIES` = 2 | synthesis of `1322422` with flow `2f9842b`; choice in `runs/synth-size.rst` |

## What is open

- Placed setup misses the 5 % window on `core_clk`. The best figure is
  -69.4 ps in func and capture for RTL `1322422` (`runs/place-9.rst`), 22 ps
  outside the -47 ps aim, after five RTL changes (-98.0 ps before them,
  `runs/place-8.rst`). The same RTL with the name-keeping synthesis of the
  current commit placed at -185.5 ps (`runs/place-10.rst`), with the
  gather of the double-error flags into `tx_err` worst: placement swings
  of this size on paths that cross the die are the limit now. `link_clk` meets its aim.
  The worst paths now run from the crossbar sender's cell number through
  the next-cell table and back (-69.4 ps), because the table is held east
  of the macros and the sender sits west of them. A trial that held the
  table north of the upper macro row between x = 150 and 260 um, near its
  readers, stopped in detailed placement: 715 cells, most of them
  crossbar input flops that belong under the north pins, found no legal
  site, because the detailed placer keeps other cells out of the region.
  Placing the readers' select logic with the table east is the next
  attempt.
- Routing: the global route of the `d7a8516` tree left 3,773 tracks of
  overflow, 2,606 of them on M6 over the cell macros 8, where 1,865 nets,
  most from the next-cell table, cross the macro on the one horizontal
  layer left there (`runs/route-6.rst`). The detailed router left 122,674
  violations after its first round, spread over M2 to M5 as well, and was
  stopped. The route stage now stops after ten rounds; detailed routing
  should start again only from a clean global route with setup nearly met.
  Taking the M6 power straps off the macros (about 14 % of M6 there) is
  still untried. On the tree of the changed RTL a global-route probe left
  12,182 tracks against 3,580 on the earlier tree (`runs/cts-5.rst`): each
  reader of the next-cell table now selects from the whole table with
  one-hot lines, west of the macros, while the table lies east of them.
  That RTL does not route until the readers' multiplexers and the table
  are placed together.
- With global-route parasitics setup reads -707.4 ps on `core_clk` for RTL
  `d7a8516` (the record select and the table reads, which the RTL changes
  address), without repair. Repair on the routed database (`make eco`)
  has not been run.
- No routed database, GDS, power, IR drop, DRC, LVS or full sign-off run
  exists, and `runs/signoff.csv` has not been written.
- The clock report fails at SS on the tree of `runs/cts-3.rst`: `core_clk`
  insertion 401.5 to 520.0 ps against 280 to 350, skew 118.5 ps against
  80, the OCC 92.3 ps against 50, `link_clk` up to 434.2 ps, and some macro
  clock pins lag their flops. It has not been run on the tree of
  `runs/cts-4.rst`. The tree builder balances its gate tree and its
  register tree with delay buffers at the top and the register tree has
  seven levels (`runs/cts-1.rst`); an own trunk is the next attempt.
- Trial logic checks on the clock-tree database of `runs/cts-4.rst`
  (`runs/logic-1.rst`): the gate-level bench failed `model_cases` from one
  random start through a fault of the test, which drew its credit-stopped
  TLP without data at times; the test now fixes its credits. `rtl` found
  4,683 registers unmatched because synthesis packed array entries into
  words, merged equal flops and recoded a state machine; synthesis now
  keeps every flop by name, which passed `rtl` on a netlist of `d7a8516`
  at 304 more cells. Neither fix has been through the flow's clock tree
  yet. `equiv`, `structure` and `crossings` pass.
- Two crossings are listed as scheme `other` and are not checked by
  structure: the buffer manager's release records and next-cell table,
  written on `link_clk` and read by index on `core_clk`. They rely on each
  entry being written before the pointer that makes it visible crosses,
  which only the bench exercises.
- Synthesis merges the four registered copies of the next-cell lookup's
  low bits into one, so the fan-out split of review row O is not in the
  netlist.
- The `reset_link` run passed for the RTL of `1322422`, but a variant of
  that RTL failed it from one seed through a race in the bench: the test
  resumed from a 0.1 ns delay in the same time step as a falling
  `core_clk`, and a process waiting on that edge did not fire. The hazard
  stays in the bench.
- A refunded credit reservation is now released one cycle later than
  before, which shows only in cycle-exact reads of the available credits;
  the documents do not state that cycle.
- The slice is 2.7 times the planned instance count; `PENDING_ENTRIES` is 2,
  the nearest allowed value (`runs/synth-size.rst`).
- Five mutants survive the bench (numbers from the draw at `10ee6bf`).
  Mutant 99 of the control set (the phase table's fetch dropped during a
  register access) is caught by the `tx_ready` run, which now checks the
  active table's preference word by word while the shadow table is
  written and read. Of the rest, 14 (a next-cell entry written on the
  falling `link_clk` edge), 19 (the free header list's first pop skipping
  four numbers, far more than the credits can use), 23 (the credit-limit
  hold captured while a restart is up, when nothing reads it) and 28 (the
  first stage of one freed-header synchronizer without reset, which the
  core side clears within a cycle) show no difference at the ports in a
  zero-delay simulation, by argument rather than proof. Mutant 95
  (saturation of `HDR_ERRORS`) needs 65,535 corrected headers, which the
  run budget of 40 s does not allow. The `tx_ready` run no longer checks a
  preference that differs between the two VCs, which its earlier version
  did.
- Back-to-back transfer from one ingress and VC at 2 entries needs TLPs of 6
  beats, one more than the plan expected (`doc/spec.rst`, Throughput).
- `.ci/run` runs the bench, coverage, mutants and the flow through
  placement, and takes about 50 minutes, well over the 20-minute aim.

## Tools

The project needs the `signoff` command installed on this machine
(`signoff help`); only its verdict SIGNOFF PASS signs the block off. It
also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, rumur for the protocol models, and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, read in place.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off check on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each writing its database under `build/` |
| `make cts grt route finish gds views` | the stages after placement (`flow/backend.mk`): clock tree, global route, detailed route, fill and parasitics, stream, hand-off views |
| `make signoff` | the layout to GDS, the clock report, the own checks on the final netlist, the floorplan check and the recorded sign-off run |
| `make clock-report` | insertion delay and skew of every domain at every sink, in func and capture, at SS, TT and FF |
| `make model` | the two Murphi models of the crossbar protocol (outside CI) |
| `make check-own` | the project's own netlist checks: OCC pulses, scan shift, four-state reset, SLVT share |
| `signoff run signoff/delphos_vca.toml` | the sign-off run |

A stage is rerun when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/units.rst`: the units and the signals between them.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
