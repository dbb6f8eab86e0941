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

![Routed layout of the rebuild with the new grid, RTL 6940e01, fillers left out](runs/route-10.png)

The design is **not signed off**. The RTL of `6940e01` has been taken to
GDS once (`runs/route-9.rst`, flow of `b38ba19`), and sign-off has run on
that layout twice (`runs/signoff-1.rst`, `runs/signoff-2.rst`). What fails
there: setup at SS and hold in shift (no repair on routed parasitics, and
a `cfg_clk` tree some 400 ps ahead of the core tree in shift), slew on the
SE nets of the clock-gate copies, static IR drop (VDD 9.7 %, VSS 15.1 %
against 3 %), the clock targets, 86 DRC markers of one rule in the grid's
via stacks, and 8 shorts in LVS from the router's last violations.

The flow has changed since, each change traced to those reports:

- The grid adds M7 straps, an M8 strap of each net every 10 um and a
  fourth bump row (`runs/grid-1.rst`: in a static study of the routed
  layout the worst drop fell from 96.4 and 83.0 mV to 18.0 and 18.9 mV),
  and its via stacks keep to six rows (the DRC markers).
- The clock-tree stage builds the project's own trunk (`runs/cts-7.rst`)
  and delays the `cfg_clk` tree to the core tree's arrival in shift; shift
  hold on the new tree database misses only at FF, by at most 4.4 ps
  (`runs/cts-8.rst`).
- `repair_design` runs with `scan_en` and `test_mode` free, so their nets
  are repaired too.
- An ECO stage repairs slew, setup and hold on the extracted layout
  between the detailed route and finishing (`runs/eco-1.rst`, a trial on
  the old layout: setup -279.2 to -110.7 ps before it was stopped).

A rebuild with these changes has been routed (`runs/cts-8.rst`,
`runs/route-10.rst`: 70 violations left after ten rounds, 58 of them in one
window of the south band, all nets routed). Its ECO stage had just started
when these records landed; finishing, the stream and sign-off have not run
on it.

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
| Setup after the clock tree, SS, func | 0 ps | core_clk -23.7 ps on 49 endpoints, link_clk -21.2 ps on 12 (RTL `6940e01`, estimated parasitics, new grid and tree) | `runs/cts-8.rst` |
| Setup after global route, SS, func | 0 ps | core_clk -213.2 ps, link_clk -95.8 ps, no repair (RTL `6940e01`) | `runs/cts-8.rst` |
| Setup and hold on the routed layout | 0 ps | rebuild, extracted, before the ECO stage's repair: core_clk -327.1 ps on 997 endpoints (47.0 ns in all), link_clk -102.8 ps on 14. Old layout at sign-off: setup -311.3 ps at SS on 1,571 endpoints, -11.8 ps at TT; hold -25.6 ps at FF on 57 in func, and in shift -391.7 ps at SS on 236 endpoints; 2,707 pins over the slew limit at SS. The ECO stage, tried on the old layout, reached -110.7 ps on 23 endpoints before its detailed route was stopped | `runs/route-10.rst`; `runs/signoff-2.rst`; `runs/eco-1.rst` |
| Global-route overflow, detailed route violations | 0 | rebuild: global route 619 tracks, 599 on M6; detailed route 70 after ten rounds, all nets routed (RTL `6940e01`); old layout: 1,372 and 33 | `runs/cts-8.rst`; `runs/route-10.rst`; `runs/route-9.rst` |
| DRC, LVS | clean | DRC: 86 markers of M6.W.2 in the 113 windows that the deck ran on (grid via stacks), 71,798 markers in 15 rules that stock blocks break too and that sign-off does not judge; LVS: 8 shorts | `runs/signoff-1.rst` |
| Hold after the clock tree, SS, TT, FF | 0 ps | +10.0 ps after 5,943 hold cells (RTL `6940e01`); in shift, read on the same database: no miss at SS, 3 at FF (worst -4.4 ps) | `runs/cts-8.rst` |
| core_clk insertion, every sink | 280 to 350 ps | new tree, placement parasitics: 280.0 to 384.0 ps at SS (TT 225.6 to 303.5); old layout routed: 367.3 to 502.4 ps | `runs/cts-8.rst`; clock report in `make signoff` on `runs/route-9.rst` |
| link_clk insertion | at most 350 ps | new tree: 381.5 ps at SS; old layout routed: 489.0 ps | same |
| Skew per domain | 80 ps | new tree: core_clk 104.0 ps, link_clk 124.4 ps at SS; old layout routed: 135.1 ps and 140.3 ps | same |
| OCC share of insertion | 50 ps | new tree: core_clk 65.7 ps, link_clk 64.4 ps at SS; old layout routed: 92.6 ps and 90.2 ps | same |
| SRAM clock pins ahead of their flops | 40 to 60 ps | new tree: core_clk 39.8 to 56.7 ps, link_clk 37.1 to 61.9 ps at SS; old layout routed: -45.0 to 84.5 ps and 23.5 to 69.3 ps | same |
| SLVT share | at most 35 % | 18.1 % of 160,664 instances in the final netlist (RTL `6940e01`) | `make check-own` in `make signoff` on `runs/route-9.rst` |
| Static IR drop per rail | 3 % | sign-off on the old layout: VDD 9.7 %, VSS 15.1 % (RTL `6940e01`); the new grid has not been through sign-off (a static study of its own gives a fifth of the old grid's drop) | `runs/signoff-2.rst`; `runs/grid-1.rst` |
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

- Sign-off: no run is a pass. The runs so far read the old layout
  (`runs/signoff-2.rst`), made before timing repair on routed parasitics,
  the new grid, the trunk and the shift fixes. The rebuild with them is
  routed; its ECO stage, finishing and sign-off are still to run. The ECO stage needs
  about 30 GB of memory, and a whole sign-off run on a routed layout about
  8 hours, most of it a single-threaded audit of the constraints at func
  and SS (`runs/signoff-2.rst`), so `make signoff` from a clean checkout
  does not fit in one working day.
- Setup: the tree stage leaves -23.7 ps, and the global route reads -213.2
  ps on `core_clk` (`runs/cts-8.rst`). On the old layout the ECO stage's
  repair on extracted parasitics resized cells only and stopped at -110.7
  ps (`runs/eco-1.rst`). Closing setup on the routed layout will need
  repair with buffering, or repair at the global route, which an earlier
  trial found too slow in its incremental mode.
- Static IR drop: the new grid (M7 straps, denser M8 mesh, four bump rows)
  reads a fifth of the old grid's drop in the project's own static study
  (`runs/grid-1.rst`), which is not sign-off's analysis. It departs from
  the plan's grid (straps on M5 and M6 only) and takes about a tenth of
  the M7 tracks; the change has not been through a design review.
- The detailed route leaves violations: 33 on the old layout, with 8
  shorts among them in LVS (`runs/route-9.rst`), and 70 on the rebuild
  (`runs/route-10.rst`), most of them in both cases in one window of the
  south band (x 140 to 160 um, y 20 to 40 um) whose cause has not been
  read from the layout.
- DRC: the old grid's stacks of vias from M5 to M8 broke M6.W.2 (86
  markers in the 113 of 561 windows that the deck ran on). The new grid
  keeps the stacks to six rows and has no M6 shape taller or M7 shape wider
  than 0.64 um on its floorplan. The deck's 71,798 markers in 15 rules that
  stock blocks break too are not judged by sign-off and have not been read.
- The clock targets still fail on the new tree (`runs/cts-8.rst`):
  `core_clk` 280.0 to 384.0 ps at SS against 280 to 350, skew 104.0 ps
  against 80, the OCC 65.7 ps against 50, `link_clk` up to 381.5 ps with
  124.4 ps of skew, macro leads down to 37.1 ps against 40. The OCC and
  the first trunk wire take 137 ps, and the trunk five levels below that.
- Shift hold at FF on the new tree: -4.4 and -3.3 ps on the removal check
  of the `cfg_clk` reset synchronizer from `cfg_rst_n`, -0.3 ps on
  `reg_wdata[24]`. The flow repairs hold in functional mode only.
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
- The slice is 2.7 times the planned instance count; `PENDING_ENTRIES` is 2,
  the nearest allowed value (`runs/synth-size.rst`).
- Five mutants survive the bench (numbers from the draw at `6940e01`).
  Mutant 99 of the control set (the phase table's fetch dropped during a
  register access) is caught by the `tx_ready` run, which checks the
  active table's preference word by word while the shadow table is
  written and read. That run no longer checks a preference that differs
  between the two VCs, which its earlier version did. The survivors are
  argued from the RTL, not proved:
  - 24 (the credit-limit hold captured while the flow-control request is
    up) differs only between a `link_clk` reset and the first
    acknowledge, the one time the request is up while `seen` is low. The
    first valid cycle after the acknowledge captures the hold again in
    both versions and raises `seen`, and `infinite_valid` rises two
    cycles later. The `core_clk` side gates every infinite flag with that
    valid bit, which crosses in the same synchronizer, so no port or
    register differs.
  - 29 (the first stage of the `rx_fc_freed_ph1` synchronizer without
    reset) loads the source's Gray count on every `link_clk` edge. The
    first `core_clk` edge of a joint reset clears that count, always
    before the last `link_clk` edge in reset, because each side leaves
    reset two cycles of its own clock after the pins. The stage therefore
    holds 0 before the second stage and the count leave reset.
  - 14 (next-cell entry 76 written on the falling `link_clk` edge) writes
    the same value half a cycle early, since its enable and data come from
    `link_clk` registers. Cell 76 then belongs to the TLP being received,
    and the `core_clk` side reads its entry only after that TLP's number
    has crossed.
  - 20 (the free header list's first pop skipping numbers 1 to 4) leaves
    124 header numbers, against at most 64 header credits and the few
    numbers on their way back, so the list never runs empty. The numbers
    themselves differ, and the scrub after a `core_clk` reset walks them
    in order. The cycle in which a held TLP's credits return on
    `rx_fc_freed_*`, their order across pools after the first 124 TLPs,
    and the rise of `xbar_ready_out` can therefore move. The interface
    specification fixes none of these, so only a check of the
    implementation's own timing would catch it.
  - 95 (saturation of `HDR_ERRORS` bits 15:0) needs 65,535 corrected
    headers, at least 65.5 us at one header per `link_clk` cycle, or
    about 20 s at the runs' 3.3 us per second, against 40 s for all runs.
    A preset of the counter is ruled out, because the sign-off tool does
    not let the bench reach inside `dut`, and the same bench runs on the
    flattened netlist with the same defines and plusargs.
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
| `.ci/run` | the test command: the threshold-swap toy, lock, design, bench, coverage and mutants, the flow through placement, the early sign-off check on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each writing its database under `build/` |
| `make cts grt route eco finish gds views` | the stages after placement (`flow/backend.mk`): clock tree, global route, detailed route, threshold swaps on the extracted layout, fill and parasitics, stream, hand-off views |
| `make signoff` | the layout to GDS, the clock report, the own checks on the final netlist, the floorplan check and the recorded sign-off run |
| `make clock-report` | insertion delay and skew of every domain at every sink, in func and capture, at SS, TT and FF |
| `make model` | the two Murphi models of the crossbar protocol (outside CI) |
| `make check-own` | the project's own netlist checks: OCC pulses, scan shift, four-state reset, SLVT share |
| `make check-swaps-toy` | the ECO stage's threshold swaps on a toy netlist: a hold miss mended, a setup miss reduced, a swap to another outline refused |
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
