Global route of the clock tree on the routability-driven placement
==================================================================

The stage ``make grt`` of flow ``e6937a9`` on *Clock tree on the placement
judged by the global router* (RTL ``d7a8516``): pin access and global
routing at 12 threads, signals on M2 to M7, the tree on M5 to M7 without
non-default rules, ten congestion rounds, then repair with global-route
parasitics in incremental mode. Pin access took about 20 minutes and the
route 41; the repair was stopped after 30 minutes, before the stage wrote
its database.

Lines from the router::

    M2             1027165        632465           61.57%             3 /  0 / 923
    M3             1629999       1151010           70.61%             1 /  4 / 46
    M4             1268494        762856           60.14%             6 /  0 / 3646
    M5             1280263        723701           56.53%             1 /  2 / 69
    M6              974456        482481           49.51%             8 /  0 / 4527
    M7             1124934        277901           24.70%             1 /  3 / 46
    Total          7305311       4030414           55.17%            20 /  9 / 9257
    [INFO GRT-0018] Total wirelength: 2742125 um
    [INFO GRT-0303] Global routing runtime = 00:41:01

.. image:: route-3.png
   :width: 600

Overflow map (``scripts/congestion_png.py`` on the router's report, 7,656
tracks listed, worst bin 58). With the tree in, the overflow has gathered
in two columns over the cell macros 7 and 8 of both banks (x = 258 to 270
and 287 to 297 um, y = 40 to 125 um), where M1 to M4 are blocked and
horizontal wires have only M6, and in a thinner column over the header and
first cell macros in the west. The next-cell table of the buffer manager
(2,304 cells, x = 232 to 321 um, y = 7 to 102 um) straddles the east
columns, and its select nets were the most frequent among those listed at
placement (*Placement judged by the global router*).

Setup at SS with global-route parasitics, func (``report_timing_summary``)::

    cfg_clk    wns   2114.4 ps  tns        0.0 ps  failing 0
    core_clk   wns  -1089.0 ps  tns  -522251.1 ps  failing 3818
    link_clk   wns   -286.8 ps  tns   -14593.5 ps  failing 141

The worst path ends in the third next-cell lookup of the ingress entries,
where one gate drives 81 fF of routed wire and its load sees a slew of
1,790 ps::

     1   81.0  636.5  129.1 1735.3 ^ _151544_/Y (OA22x2_ASAP7_75t_R)
              1790.8  596.6 2331.8 ^ queue_manager.ingress_entries.third_lookup.group_cell[6][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

so most of the loss against the tree stage (-245.6 ps) is nets that the
router took round the crowded columns, for the slew repair to buffer.

That repair did not end. A stack sample of the running tool showed
``repair_design`` inserting a repeater, asking for the new wire's
parasitics, and the global router re-routing the nets near it
(``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::getCongestionNets``)
for each one. The stage now routes in three rounds, reports and saves, and
leaves the repair with routed parasitics to the routed database.

A trial with the next-cell table's cells held in a region south-east below
the lower macro row (x = 225 to 323 um, y = 3 to 43 um) stopped in global
placement (``GPL-0307``, divergence after 16 % routability inflation).

Not checked here: detailed routing; hold with global-route parasitics.
