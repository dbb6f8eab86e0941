Global and detailed route of the clock tree on the track-grid placement
=======================================================================

The stages ``make grt`` (flow ``7bac390``: M5 to M7 derated 0.05, ten
rounds) and ``make route`` (flow ``8746f48``: ten rounds at most) on *Clock
tree on the placement with the macros on the track grid* (RTL
``d7a8516``), at 12 threads in the flow's build folder.

Global route: pin access 16 minutes, routing 27.5 minutes, no repair::

    M2             1027869        554885           53.98%             2 /  0 / 264
    M3             1629983       1021013           62.64%             1 /  2 / 10
    M4             1267821        674614           53.21%             7 /  0 / 859
    M5             1562362        771765           49.40%             1 /  2 / 27
    M6             1110502        475314           42.80%             8 /  0 / 2606
    M7             1287954        330602           25.67%             1 /  1 /  7
    Total          7886491       3828193           48.54%            20 /  5 / 3773

    cfg_clk    wns   2131.5 ps  tns        0.0 ps  failing 0
    core_clk   wns   -707.4 ps  tns  -287163.7 ps  failing 2666
    link_clk   wns    -18.0 ps  tns      -35.9 ps  failing 2

.. image:: route-6.png
   :width: 600

The same router settings left 221 tracks on the placement before the tree
(*Global-route derates on the upper layers*). The tree, its 7,562 clock
nets on M5 to M7 and the 8,017 hold buffers bring it to 3,773, of which
2,606 on M6, almost all over the cell macros 8 of both banks and north of
them. A count of the global-route guides on M6 over the upper macro 8
(x = 290 to 306 um, y = 80 to 150 um) found 1,865 nets, most of them
driven by entries of the buffer manager's next-cell table
(``buffer_manager.g_next[*].next_cell``), held east of the macros, on their
way to the readers' multiplexers in the queue manager to the west.

The worst setup paths with these parasitics are the same families as at
placement, lengthened by the detour: the release record's select into the
ingress entries (``load_hdr`` to ``first``, -707.4 ps) and the next-cell
table into the free-cell row (-483.6 ps) and the crossbar sender
(-352.4 ps).

Detailed route: pin access 16 minutes, then the first round took 43
minutes and 26.6 GB, and left 122,674 violations::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   2242      0   2150      0    727      0    415      0
    EOL                  0      0   4080      0   2381      0   1780      0    529      0    185      0     30
    Metal Spacing      354      0   2322      0   6599      0   2485      0    639      0    649      0     71
    Recheck             59      0  10263      0   8313      0   3424      0   1359      0    440      0     53
    Short                0      1   8639    564   5178    171   4362    299   3223    266   3059    188    344
    eolKeepOut           0      0  21825      0   7534      0   9669      0   3513      0   1853      0    435

The second round ran at the same pace (10 % in 4 minutes), so the ten
rounds would have ended long after the time that was left; the run was
stopped in its second round and wrote no database. The flow should not
start detailed routing again before the global route is clean and setup
at global route is within reach: both wait on the next-cell table's
crossing and on the RTL paths above, which the RTL after ``d7a8516``
addresses.

Not reached: a routed database, fill, GDS, the routed timing, and the
sign-off run.
