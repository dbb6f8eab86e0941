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

![Routed layout, RTL 6940e01, fillers left out](runs/route-9.png)

The design is **not signed off**. The RTL of `6940e01` has been taken to
GDS for the first time (`runs/route-9.rst`): the detailed route ends with
33 violations after its ten rounds (91,081 after the first), all nets
routed, then fill, extraction and the stream. The first whole sign-off run
on that layout (`runs/signoff-1.rst`; the flow of `b38ba19` made the
layout) had not ended when these records landed, so it has no verdict and
`runs/signoff.csv` does not exist yet; every check but the routing check
had reported. What fails: setup, hold in shift and slew on the
routed layout (no timing repair has run on routed parasitics), static IR
drop (VDD 9.7 %, VSS 15.1 % against 3 %), the clock targets, 86 DRC
markers of one rule in the grid's via stacks, and 8 shorts in LVS from the
router's last violations; besides these, checks that now pass failed on
pending rows written before there was a final netlist (listed in that
record; the list is now up to date).

Since that run, the clock-tree stage builds the project's own trunk
(`runs/cts-7.rst`, a trial of the stage on the same placement: `core_clk`
281.1 to 387.3 ps at SS against 374.6 to 499.1, setup after the tree -23.6
ps against -36.8) and the grid's via stacks keep to six rows, the cause of
the DRC markers. Neither has been through the rest of the flow yet.

## RTL freeze

The RTL was frozen at `d7a8516`. Later changes each came with the report
line that asked for it: five timing changes (`e3740f4`, `1322422`, listed
in `runs/place-9.rst`) and one core reset copy per queue-manager unit
(`6940e01`, `runs/place-12.rst`). The freeze now stands at `6940e01`; a
later RTL change needs a reason from a report, a review or a failing test.

| Item | Value |
|---|---|
| Synthesized cells | 135,223 (RTL `6940e01`, synthesis with the table's read multiplexers in a module of their own, flattened after mapping; 130,129 for `1322422` without that module) |
| Cells after placement | 144,309 (`runs/place-13.rst`) |
| `PENDING_ENTRIES` | 2 |
| Die | 328.32 x 164.16 um |
| Core | 324.00 x 159.84 um, from (2.16, 2.16) um |
| Starting utilization | 54.0 %, scan flops included |

## Targets

Figures are from the runs named in the last column (records in `runs/`).
"Placement" figures use placement parasitics at the slow corner and are
estimates of the routed result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, func and capture, core_clk | 0 ps (placement aim -47 ps) | placement: -0.8 ps in func and capture (RTL `6940e01`); -33.8 ps before the lookups' group multiplexers joined the table | `runs/place-13.rst`; `runs/place-12.rst` |
| Setup, func and capture, link_clk | 0 ps (placement aim -50 ps) | placement: +2.5 ps in func and capture (RTL `6940e01`) | `runs/place-13.rst` |
| Setup, func cfg_clk, capture scan_clk | 0 ps | placement: +2,154 ps, +4,654 ps | same |
| Setup, shift | 0 ps | not reported at placement | |
| Setup after the clock tree, SS, func | 0 ps | core_clk -36.8 ps on 140 endpoints, link_clk -21.2 ps on 10 (RTL `6940e01`, estimated parasitics) | `runs/cts-6.rst` |
| Setup after global route, SS, func | 0 ps | core_clk -169.7 ps, link_clk -131.3 ps, no repair (RTL `6940e01`) | `runs/route-7.rst` |
| Setup and hold on the routed layout | 0 ps | setup -311.3 ps at SS on 1,571 endpoints (func and capture), -11.8 ps at TT; hold -25.6 ps at FF on 57 in func, and in shift -391.7 ps at SS on 236 endpoints; 2,707 pins over the slew limit at SS; no repair on routed parasitics (RTL `6940e01`) | `runs/signoff-1.rst` |
| Global-route overflow, detailed route violations | 0 | global route 1,372 tracks, all but 17 on M6; detailed route 33 after ten rounds, all nets routed (RTL `6940e01`) | `runs/route-7.rst`; `runs/route-9.rst` |
| DRC, LVS | clean | DRC: 86 markers of M6.W.2 in the 113 windows that the deck ran on (grid via stacks), 71,798 markers in 15 rules that stock blocks break too and that sign-off does not judge; LVS: 8 shorts | `runs/signoff-1.rst` |
| Hold after the clock tree, SS, TT, FF | 0 ps | +10.0 ps after 7,317 hold cells (RTL `6940e01`) | `runs/cts-6.rst` |
| core_clk insertion, every sink | 280 to 350 ps | routed: 367.3 to 502.4 ps at SS (TT 274.8 to 395.5, FF 225.3 to 341.6); own trunk on the placement: 281.1 to 387.3 ps | clock report in `make signoff` on `runs/route-9.rst`; `runs/cts-7.rst` |
| link_clk insertion | at most 350 ps | routed: 489.0 ps at SS; own trunk: 383.5 ps | same |
| Skew per domain | 80 ps | routed: core_clk 135.1 ps, link_clk 140.3 ps at SS; own trunk: 106.1 ps and 140.6 ps | same |
| OCC share of insertion | 50 ps | routed: core_clk 92.6 ps, link_clk 90.2 ps at SS; own trunk: 65.7 ps and 64.4 ps | same |
| SRAM clock pins ahead of their flops | 40 to 60 ps | routed: core_clk -45.0 to 84.5 ps, link_clk 23.5 to 69.3 ps at SS; own trunk: 37.4 to 55.0 ps and 40.6 to 56.7 ps | same |
| SLVT share | at most 35 % | 18.1 % of 160,664 instances in the final netlist (RTL `6940e01`) | `make check-own` in `make signoff` on `runs/route-9.rst` |
| Static IR drop per rail | 3 % | VDD 9.7 %, VSS 15.1 % on the routed layout (RTL `6940e01`) | `runs/signoff-1.rst` |
| Grant to first egress beat | at most 8 cycles | 6 | bench `workload`, `6940e01` |
| Receive throughput | at least 0.93 beats per core cycle | 0.9400 | bench `workload`, `6940e01` |
| Transmit throughput | at least 0.93 beats per core cycle | 0.9987 | bench `workload`, `6940e01` |
| OCC: two pulses per capture, none at scan_en edges, 20 patterns | pass | pass on the final netlist (OCC cone of 81 cells simulated) | `make check-own` in `make signoff` on `runs/route-9.rst` |
| Scan shift through all 16 chains | pass | pass on the final netlist: 33,576 scan flops, chains of 131 to 2,357 | same |
| Four-state reset: no control output unknown | pass | pass on the final netlist: 29 outputs known from cycle 0 | same |
| Bench, coverage, mutants | pass | pass: 12 runs; lines 98.8 %, branches 98.0 %; mutants 26 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants` at `6940e01` |
| Gate-level bench | pass | pass on the final netlist of RTL `6940e01` | `runs/signoff-1.rst` |
| Netlist against RTL (`rtl`), against synthesis (`equiv`) | pass | both pass on the final netlist of RTL `6940e01`; 133 of 105,278 rtl compare points rest on random cycles | `runs/signoff-1.rst` |
| Clock-domain crossings and port structure | pass | pass on the final netlist of RTL `6940e01` (two tables listed as other, not verified) | `runs/signoff-1.rst` |
| Instances | about 48,000 planned | 135,223 at `PENDING_ENTRIES` = 2 | synthesis of `6940e01`; choice in `runs/synth-size.rst` |

## What is open

- Sign-off: the first whole run (`runs/signoff-1.rst`) is not a pass.
  Setup misses at SS on the routed layout: no timing repair has run on
  routed or global-route parasitics (the last repair ran after the tree).
  `make eco` repairs setup and hold on the routed parasitics and lets the
  router work again, and has not been run on this design; its database is
  not yet what sign-off reads. Hold in shift misses by up to 391.7 ps on
  236 endpoints (register port to the core's register flops), and 2,707
  pins break the slew limit at SS, worst the SE pins of the clock-gate
  copies that the tree stage makes (1.5 ns): nothing buffers their SE net.
- Static IR drop on the routed layout is 9.7 % on VDD and 15.1 % on VSS
  against 3 %: the worst points lie at the die's edges beyond the outer
  bump rows and beside the clock root. The grid and the bump rows have not
  been reworked; the six-row limit on the M5-M8 via stacks adds
  resistance there.
- The detailed route leaves 33 violations after its ten rounds, 26 of them
  in one spot of the south band (x 137 to 161 um, y 34 to 44 um), and LVS
  finds 8 shorts among them (`runs/route-9.rst`).
- DRC: the grid's stacks of vias from the M5 straps to the M8 mesh left
  M6 pads 1.536 um tall, over the 0.64 um maximum width of M6 (M6.W.2, 86
  markers in the 113 of 561 windows that the deck ran on). The grid now
  keeps those stacks to six rows (checked on a new floorplan: no M6 pad
  over 0.64 um, both nets connected); the layout has not been rebuilt with
  it. The deck's 71,798 markers in 15 rules that stock blocks break too are
  not judged by sign-off and have not been read here.
- The clock report fails at SS on the routed layout: `core_clk` 367.3 to
  502.4 ps against 280 to 350, skew 135.1 ps against 80, the OCC 92.6 ps
  against 50, `link_clk` up to 489.0 ps, macro leads -45.0 to 84.5 ps. The
  own trunk (`runs/cts-7.rst`) brings `core_clk` to 281.1 to 387.3 ps and
  the macro leads to 37.4 to 55.0 ps on the placement, still 37 ps over the
  ceiling, with `link_clk` skew 140.6 ps; the latest registers sit two
  local levels below a gate that sits two local levels below its tap.
- The global-route probe on a placement database stopped once in its
  fourth extra round with GRT-0228, an edge usage that reads as a small
  negative number (`runs/place-12.rst`); with three rounds it ran. The
  stage itself, on the clock-tree database, ran its ten rounds.
- The synthesis module that holds the table's read multiplexers keeps
  ABC from merging them with the readers' logic: synthesis gives 135,223
  cells where it gave 130,129, and the outline grew from 326.16 x 163.08
  to 328.32 x 164.16 um at the same 54 %.
- Two crossings are listed as scheme `other` and are not checked by
  structure: the buffer manager's release records and next-cell table,
  written on `link_clk` and read by index on `core_clk`. They rely on each
  entry being written before the pointer that makes it visible crosses,
  which only the bench exercises.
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
- Five mutants survive the bench (numbers from the draw at `6940e01`).
  Mutant 99 of the control set (the phase table's fetch dropped during a
  register access) is caught by the `tx_ready` run, which now checks the
  active table's preference word by word while the shadow table is
  written and read. Of the rest, 14 (a next-cell entry written on the
  falling `link_clk` edge), 20 (the free header list's first pop skipping
  four numbers, far more than the credits can use), 24 (the credit-limit
  hold captured while a restart is up, when nothing reads it) and 29 (the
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
