Sign-off in groups on the rebuild with calibrated estimates
===========================================================

``signoff run signoff/delphos_vca.toml --only ...`` at ``d4e59fd`` on the
finished layout of *Rebuild with calibrated placement estimates* (RTL
``6940e01``), three runs side by side, each with its own ``--out``:

- ``--only grid,power,ir,macros,placement -j 3``
- ``--only drc,lvs,routing -j 4``
- ``--only slack,electrical,clocks,corners,parasitics -j 4``

A run with ``--only`` gives no verdict beyond SIGNOFF PARTIAL, and
``runs/signoff.csv`` is not written by it.

Power and grid
--------------

::

    PASS  grid         7 of 7 items passed, 256 s
    PASS  placement    4 of 4 items passed, 666 s
    PASS  power        6 of 6 items passed, 843 s
    PASS  macros       11 of 11 items passed, 852 s
    FAIL  ir           2 of 3 items passed, 1117 s
            fail pending/*: nothing fails under the pending row delphos_vca:ir: remove the row

    drop/VDD  1.4006 % (at most 3), 9.8 mV at ingress_buffer.header0.macro_rclk_tap (4.698, 118.53)
    drop/VSS  1.1556 % (at most 3), 8.09 mV at clkbuf_0_core_trunk01011_net (149.958, 62.64)
    total     116.6 mW on the run test=workload, mode func, corner TT

The grid of *Power grid and bump rows against static drop* meets the 3 %
bar on both rails, where the first grid dropped 9.7 % on VDD and 15.1 % on
VSS (*Second sign-off run on the first routed layout*). The pending row
for IR drop is removed. Power and drop are estimates, since the macros'
power is only what their Liberty and the locked macro figures state.

Decks
-----

``lvs`` passes 5 of 7 items, ``routing`` 3 of 43 and ``drc`` 2 of 12,
each against its pending row::

    fail shorts: 36 shorts: VDD to _013502_ to _015417_ to _069869_, VSS to _013612_ to
         _102824_ to clknet_1_0__leaf_buffer_manager.g_record[22].record_clk, ...
    fail gds/wires: 38 wires, vias or pins of the database are missing from the GDS:
         on M2 at 70.674 3.123 um, ...
    fail rules/Corner_Spacing/M3: 15402 ...
    fail rule/V1.M2.EN.2: 30916 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 3580 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it
    note: the deck ran on 113 of the die's 561 windows; --seed draws others

No M6.W.2 marker is left: the grid's via stacks of six rows hold the
rule. Most of the other markers lie in the window of the clustered record
gates (x 150 to 170 um, y 28 to 48 um). The note on patches found a fault
of the flow: the ECO stage extracted the routed layout and then wrote its
database, and the extraction had dropped the router's patches (36,502 on
the first 20,000 nets of the routed database, none in the ECO database).
The M2 enclosure markers of V1 are the first sign of it. The ECO stage now
extracts in a session of its own (``bbcd685``). Run again from the same
routed database with that flow, it gives the same timing and swaps, and
its database and the finished one keep the 36,502 patches of the first
20,000 nets (counted by a scratch script that is not in the repository).
The decks have not been run again on that layout: the run was stopped
for lack of memory beside the detailed route of *Copies of the
release-record clock gates*.

Timing
------

The timing run was still in its constraint audit at func and SS, single
threaded, when this record was written; its figures are not in hand.

What was not run
----------------

Everything outside the three groups: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, antenna, sdc,
constrained, exceptions and the project checks. The own checks of
``make signoff`` ran in part: the clock report (fails, see
*Rebuild with calibrated placement estimates*) and the SLVT share (17.0 %,
passes).
