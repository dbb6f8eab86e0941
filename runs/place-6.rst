Placement judged by the global router
=====================================

RTL ``d7a8516``, flow ``26e64f0``. Against *Placement with two-cycle
next-cell lookups* the flow now gives every tie-high and tie-low load a tie
cell of its own (1,368 and 61 new cells) and places routability-driven,
with the global router (``-routability_use_grt``) on the routing stage's
layers and adjustments judging each round. The constraints bound the
joint-reset crossings from the port. This placement and the clock tree
built on it ran at 6 threads in a side folder while a run with the
placer's own congestion estimate went on at 8; the flow's default is 8.

.. image:: place-6.png
   :width: 600

The run with the placer's own estimate (RUDY) inflated the cells by
0.02 % and then ran for over 50 minutes without output in the scan step,
where every scan flop's clock is queried; it was stopped. The cause of the
stall was not found. With the router judging, the placer's lines::

    [INFO GPL-0048] Routing congestion (1.3321) lower than previous minimum (1e+30). Updating minimum.
    [INFO GPL-0048] Routing congestion (1.1154) lower than previous minimum (1.182). Updating minimum.
    [INFO GPL-0049] Routing congestion (1.0706) higher than minimum (1.0711). Consecutive non-improvement count: 3.

and of the setup repair and the slew repair after it::

    final |      10 |    3937 |      138 |      7 |    43 |    +0.2% | -682.035 |  -162687.7 |  -741456.6 |   4789 | xbar_column.neighbour\[2\].input_gate.icg/ENA
    final |     +2.6% |     518 |    3766 |          1592 |         0

.. list-table:: Setup at the slow corner, placement parasitics (``make reports``)
   :header-rows: 1

   * - Mode, clock
     - Previous run (``d7a8516``, placed on wire length)
     - This run
   * - func and capture, ``core_clk``
     - -243.0 ps, TNS -121,581 ps, 1,856 endpoints
     - -422.9 ps, TNS -436,921 ps, 3,352 endpoints
   * - func and capture, ``link_clk``
     - -26.9 ps, 10 endpoints
     - -105.8 ps, 1 endpoint
   * - func ``cfg_clk``, capture ``scan_clk``
     - met
     - met (+2,195 ps, +4,688 ps)
   * - instances after placement
     - 139,359 cells
     - 151,066, taps and tie cells included

A global route of this placement (three congestion rounds, no pin access,
clock rules removed) left 5,964 tracks of overflow (``place-6-congestion.png``),
against 14,884 on the clock tree stage of the previous placement
(*Global route of the clock tree stage without clock rules*)::

    M2             1027202        529438           51.54%             5 /  0 / 1096
    M4             1268494        624408           49.22%             7 /  0 / 3076
    M6              974456        373232           38.30%             8 /  0 / 1729
    Total          7305348       3229349           44.21%            23 / 12 / 5964

The cells now fill the north-east corner that the previous placement left
almost empty. What overflow is left lies over the bank-1 cell macros 7 and
8, where horizontal wires have only M6, and it comes from the next-cell
table of the buffer manager: most of the nets listed there are the table's
fan-out-10 select buffers from synthesis, whose loads span x = 240 to
320 um and y = 10 to 100 um, across both macros.

The price is setup: the worst ``core_clk`` path is now the free-cell row
select, whose synthesized buffer tree of fan-out 10 reaches loads spread
further than before (-422.9 ps). The worst ``link_clk`` path is the receive
gate's enable into the free-header fetch (-105.8 ps).

Not checked here: timing after the tree, pin access and detailed routing.
