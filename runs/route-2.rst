Global route of the clock tree stage without clock rules
========================================================

A diagnostic run on the database of *Clock tree of the frozen RTL* (RTL
``d7a8516``, flow ``9b7ca0d``, 181,010 instances). The non-default rules of
all 7,554 clock nets were removed before ``global_route``, with the flow's
layers (signals M2 to M7, the tree M5 to M7) and adjustments (0.3 on M2,
0.25 on M3, 0.2 above), three congestion rounds and ``-allow_congestion``.
Pin access was not run, so the pins' access points are estimates.

The route ended in 5 minutes, where *Global routing of the clock tree
stage* had not ended in 115. The router's lines::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1027360        521987           50.81%             5 /  1 / 4057
    M3             1629999        946488           58.07%             1 /  6 / 830
    M4             1268494        636475           50.18%             8 /  0 / 4020
    M5             1280263        571918           44.67%             1 /  3 / 410
    M6              974456        450982           46.28%            10 /  1 / 5159
    M7             1124934        237079           21.07%             1 /  4 / 408
    Total          7305506       3364929           46.06%            26 / 15 / 14884
    [INFO GRT-0018] Total wirelength: 2298314 um
    [INFO GRT-0303] Global routing runtime = 00:05:03

Overflow map (``scripts/congestion_png.py`` on the router's congestion
report; white none, yellow to black up to the worst bin of 100 tracks in
2 x 2 um), image ``route-2.png``. Of the 12,849 tracks of overflow listed,
most lie south-east of x = 245 um below y = 80 um. The two dark columns
are the bank-1 cell macros 7 and 8 (x = 258 and 290 um): M1 to M4 are
blocked over a macro, so horizontal wires crossing it have only M6. South
of the macros the overflow is on M2 and M4 among cells. The flops there are
the next-cell table of the buffer manager and the east half of the transmit
data. The box x = 255 to 305 um, y = 0 to 70 um holds 14,189 instances
(4.1 per um2), the sparsely filled north-east corner (x over 300 um, y = 70
to 150 um) 1,961 (1.0 per um2).

Decisions taken from this run, in flow ``ec6005b``:

- the tree is built without non-default rules (``-apply_ndr none``); its
  wires keep to M5 and above by the routing layers;
- global placement is routability-driven, so that cells are spread where
  the wires crowd;
- the chains are stitched leaf by leaf after the tree
  (``flow/scan_leaves.tcl``). On this tree it cut the hops between leaves
  from 25,998 to 5,390, and 17,903 hold cells were left without loads;
- each tie-high load gets its own tie cell.

Not checked here: pin access, timing with global-route parasitics and
detailed routing.
