Global route in three rounds and the first detailed route
=========================================================

The stages ``make grt`` (flow ``1cfb509``) and ``make route`` (flow
``4d4a59e``) on *Clock tree on the placement judged by
the global router* (RTL ``d7a8516``), at 12 threads.

Global route: pin access (about 20 minutes), three congestion rounds
(7 minutes), timing with global-route parasitics, no repair::

    M2             1027165        601900           58.60%             4 /  0 / 4609
    M3             1629999       1062219           65.17%             1 /  4 / 128
    M4             1268494        729218           57.49%             7 /  0 / 8236
    M5             1280263        665661           51.99%             1 /  3 / 88
    M6              974456        499698           51.28%             9 /  1 / 5749
    M7             1124934        281459           25.02%             1 /  4 / 91
    [INFO GRT-0303] Global routing runtime = 00:07:16

    cfg_clk    wns   2114.4 ps  tns        0.0 ps  failing 0
    core_clk   wns   -362.1 ps  tns  -257957.2 ps  failing 2951
    link_clk   wns   -199.7 ps  tns    -2016.9 ps  failing 52

.. image:: route-4.png
   :width: 600

Overflow map (``make grt`` draws it from the router's report: 17,212
tracks listed, worst bin 94). The overflow lies where the ten-round route
left it (*Global route of the clock tree on the routability-driven
placement*), over the cell macros 7 and 8 and the west macros, with more of
it on M2 and M4 south of them. Setup with these parasitics is better than
after ten rounds (-362.1 against -1,089.0 ps), since fewer nets were taken
round the crowded columns.

Detailed route: the first start stopped at once, since the router no
longer takes ``-bottom_routing_layer`` (``DRT-0509``); the stage now sets
its layers with ``set_routing_layers``. The second start reached 20 % of
its first round in 6 minutes (18.4 GB) and then stopped::

    Failed to find a path between pin ingress_buffer.header1.macro/raddr_in[5] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net net10467 in worker of routeBox ( 7980 63840 ) ( 11970 67830 ).
    Error: route.tcl, 16 DRT-0255

Seventeen nets failed, all to west-edge pins of the lower macro row
(``header1``, ``bank1_cell2``, ``bank1_cell3``, ``bank1_cell5``). A count of
each macro's signal pins against the M4 track grid of the placed database
found all 208 pins of every lower-row macro and all 64 of each phase table
off the tracks, and none of the upper row: the lower row stood at
y = 45.09 um and the tables at 152.82 um, the upper row at 84.24 um, a
multiple of both the row height (0.27 um) and the M4 pitch (0.048 um). The
floorplan now puts every macro's y on a multiple of 2.16 um (flow
``505789d``), which moves the lower row to 43.2 um and the tables to
151.2 um. That change reruns the flow from the floorplan.

Not reached: a detailed route, fill, GDS and the sign-off run.
