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

![Layout after placement, current flow](runs/place-8.png)

The design is **not signed off**. The RTL is frozen (below). The flow has
placed the frozen RTL with routability-driven placement judged by the
global router (`runs/place-6.rst`), built the clock tree with the scan
chains stitched along its leaves (`runs/cts-3.rst`) and routed it globally
(`runs/route-3.rst`, `runs/route-4.rst`). The detailed router stopped in its
first round on pins of the lower macro row, which lay off the M4 track grid
(`runs/route-4.rst`); the floorplan now puts every macro on that grid, and
the placement holds the next-cell table east of the macros
(`runs/place-7.rst`). The flow has placed again from the floorplan with
both (`runs/place-8.rst`: `core_clk` -98.0 ps, `link_clk` +60.2 ps); its
clock tree, routes, GDS and the full sign-off run are still to come. `make signoff` takes the
same committed files from the tree to GDS, the own checks and the recorded
sign-off run.

## RTL freeze

The RTL is frozen at commit `d7a8516`. After it, an RTL change needs a reason
from a report, a review or a failing test.

| Item | Value |
|---|---|
| Synthesized cells | 130,971 (`build/reports/synth_stat.txt` of `d7a8516`) |
| Cells after placement | 139,359 |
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
| Setup, SS, func and capture, core_clk | 0 ps (placement aim -47 ps) | -98.0 ps in func and capture (current flow); earlier -243.0 ps placed on wire length, -422.9 ps routability-driven without the table's region | flow `505789d` (`runs/place-8.rst`); `runs/place-5.rst`; `runs/place-6.rst` |
| Setup, func and capture, link_clk | 0 ps (placement aim -50 ps) | +60.2 ps func, +86.7 ps capture (current flow) | flow `505789d` (`runs/place-8.rst`) |
| Setup, func cfg_clk, capture scan_clk | 0 ps | +2,196 ps, +4,448 ps | same |
| Setup, shift | 0 ps | not reported at placement | |
| Setup after the clock tree, SS, func | 0 ps | core_clk -245.6 ps, link_clk -133.3 ps (estimated parasitics) | clock tree of `d7a8516` with flow `af9cdfb` (`runs/cts-3.rst`) |
| Setup after global route, SS, func | 0 ps | core_clk -362.1 ps, link_clk -199.7 ps, no repair (three rounds); -1,089.0 ps after ten rounds | flow `1cfb509` (`runs/route-4.rst`); flow `e6937a9` (`runs/route-3.rst`) |
| Hold after the clock tree, SS, TT, FF | 0 ps | +10.0 ps after 8,385 hold cells (chains along the tree's leaves) | clock tree with flow `af9cdfb` (`runs/cts-3.rst`) |
| core_clk insertion, every sink | 280 to 350 ps | 401.5 to 520.0 ps at SS (TT 305.0 to 397.7, FF 249.7 to 341.2); best 353.7 to 470.7 in `runs/cts-2.rst` | clock report on the tree with flow `af9cdfb` (`runs/cts-3.rst`) |
| link_clk insertion | at most 350 ps | 434.2 ps at SS; best 398.0 in `runs/cts-2.rst` | same |
| Skew per domain | 80 ps | core_clk 118.5 ps, link_clk 104.2 ps at SS | same |
| OCC share of insertion | 50 ps | core_clk 92.3 ps, link_clk 84.6 ps at SS | same |
| SRAM clock pins ahead of their flops | 40 to 60 ps | core_clk -63.7 to 62.8 ps, link_clk -69.5 to 55.3 ps at SS | same |
| SLVT share | at most 35 % | 15.7 % of 168,706 instances, taps included, after the tree | `scripts/slvt_check.sh` on the clock tree with flow `af9cdfb` (`runs/cts-3.rst`) |
| Static IR drop per rail | 3 % | not measured yet | |
| Grant to first egress beat | at most 8 cycles | 6 | bench `workload`, `d7a8516` |
| Receive throughput | at least 0.93 beats per core cycle | 0.9412 | bench `workload`, `d7a8516` |
| Transmit throughput | at least 0.93 beats per core cycle | 0.999 | bench `workload`, `d7a8516` |
| OCC: two pulses per capture, none at scan_en edges, 20 patterns | pass | pass | `make check-occ` on the synthesized netlist of `1fe9c0b` |
| Scan shift through all 16 chains | pass | pass: 33,304 scan flops, chains of 131 to 2,375, ordered along the tree's leaves | `scripts/scan_check.sh` on the netlist of the tree of `runs/cts-3.rst`, written with the net names of flow `207a942` |
| Four-state reset: no control output unknown | pass | pass: 29 outputs known from cycle 0 | `make check-reset` on the synthesized netlist of `1fe9c0b` |
| Bench, coverage, mutants | pass | pass: 12 runs; mutants 26 of 30 and 19 of 20 | `signoff --only design,bench,mutants` at `10ee6bf`; coverage at `f49de8a` |
| Gate-level bench on the synthesized netlist | pass | pass from every start | `signoff --only gatesim`, `d7a8516` |
| Instances | about 48,000 planned | 130,971 at `PENDING_ENTRIES` = 2 | synthesis of `d7a8516`; choice in `runs/synth-size.rst` |

## What is open

- Placed setup slack misses the 5 % window on `core_clk`: -98.0 ps in
  func and capture with the current flow (`runs/place-8.rst`), 51 ps
  outside the -47 ps aim, after seven placements (`runs/place-5.rst`:
  -243.0 ps; the trial `runs/place-7.rst`: -114.0 ps). `link_clk` meets
  its aim (+60.2 ps). The worst
  paths run from the header macro's read through the header's SEC-DED
  correction into the enqueue registers; a register behind the correction
  would take them apart. Routability-driven placement judged by the global
  router, without the table's region, cost setup (-422.9 ps on
  `core_clk`, `runs/place-6.rst`); after the tree the header paths are
  again the worst (-245.6 ps, `runs/cts-3.rst`).
- The clock report fails at SS: `core_clk` insertion 401.5 to 520.0 ps
  against 280 to 350, skew 118.5 ps against 80, the OCC 92.3 ps against 50,
  `link_clk` up to 434.2 ps, and some macro clock pins lag their flops
  (`runs/cts-3.rst`; best 353.7 to 470.7 ps in `runs/cts-2.rst`). The tree
  builder balances its gate tree and its register tree with delay buffers
  at the top, the register tree has seven levels (`runs/cts-1.rst`), and
  the routability-driven placement spreads each gate's registers further.
  An own trunk is the next attempt.
- Global routing leaves overflow (9,257 tracks after ten rounds, 18,901
  after three) in two columns over the cell macros 7 and 8 of both banks,
  where horizontal wires have only M6, and a thinner one over the west
  macros (`runs/route-3.rst`, `runs/route-4.rst`). With the next-cell table
  held east of the macros the west column goes and the east ones stay
  (`runs/place-7.rst`). Taking the M6 power straps off the macros (about
  14 % of M6 there) is the next attempt.
- With global-route parasitics setup reads -362.1 ps on `core_clk` and
  -199.7 ps on `link_clk` after three rounds. Repair in the router's
  incremental mode did not end (`runs/route-3.rst`); repair moves to the
  routed database (`make eco`), which has not been run.
- The detailed router stopped in its first round with `DRT-0255` on 17
  nets to west-edge pins of the lower macro row, all of whose pins lay off
  the M4 track grid (`runs/route-4.rst`). The floorplan now places every
  macro on a 2.16 um grid; the flow has been run through placement with it
  (`runs/place-8.rst`), not yet through routing.
  Detailed routing, GDS, power, IR drop, DRC, LVS and the full sign-off run
  have not been completed on the full design.
- Hold after the tree is met (+10.0 ps) with 8,385 hold cells, now that
  each chain runs leaf by leaf; hold with routed parasitics is not known.
- The placement and clock tree of `runs/place-6.rst` and `runs/cts-3.rst`
  ran at 6 threads in a side folder; the flow's stamps name 8, so a build
  from scratch places again at 8 threads and may differ in detail.
- The slice is 2.7 times the planned instance count; `PENDING_ENTRIES` is 2,
  the nearest allowed value (`runs/synth-size.rst`).
- Five mutants survive the bench. Mutant 99 of the control set (the phase
  table's fetch dropped during a register access) is caught by the
  `tx_ready` run, which now checks the active table's preference word by
  word while the shadow table is written and read. Of the rest, 14 (a
  next-cell entry written on the falling `link_clk` edge), 19 (the free
  header list's first pop skipping four numbers, far more than the credits
  can use), 23 (the credit-limit hold captured while a restart is up, when
  nothing reads it) and 28 (the first stage of one freed-header
  synchronizer without reset, which the core side clears within a cycle)
  show no difference at the ports in a zero-delay simulation, by argument
  rather than proof. Mutant 95 (saturation of `HDR_ERRORS`) needs 65,535
  corrected headers, which the run budget of 40 s does not allow. The
  `tx_ready` run no longer checks a preference that differs between the two
  VCs, which its earlier version did.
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
