Placement with two-cycle next-cell lookups
==========================================

This placement is of commit ``d7a8516``. The entry's second and third cells
are looked up in two cycles each, and the receive parser compares both
address layouts with every bridge window before the format bit picks a
result. It also holds the nine copies of the read-ahead capture select of
commit ``4dda5a2``, which no placement had carried before. The flow is that
of the previous run.

.. image:: place-5.png
   :width: 600

Lines from the stage log (setup repair, then the second slew repair)::

    final |      22 |    4422 |      246 |     29 |    92 |    +0.3% | -272.637 |  -100634.9 |  -180634.2 |   2653 | queue_manager.enqueue_queue\[2\]$_DFF_P_/D
    final |     +1.6% |     464 |    2499 |          1089 |         0

.. list-table:: Setup at the slow corner, placement parasitics
   :header-rows: 1

   * - Mode, clock
     - Previous run (``1331568``)
     - Capture-select copies alone (``a81c285``)
     - This run (``d7a8516``)
   * - func, ``core_clk``
     - -349.9 ps, TNS -432,423 ps, 2,814 endpoints
     - -327.5 ps, TNS -294,228 ps, 2,312 endpoints
     - -243.0 ps, TNS -121,581 ps, 1,856 endpoints
   * - func, ``link_clk``
     - -103.9 ps, 19 endpoints
     - -234.0 ps, 12 endpoints
     - -26.9 ps, TNS -258 ps, 10 endpoints
   * - capture, ``core_clk`` and ``link_clk``
     - as func
     - 
     - as func
   * - func ``cfg_clk``, capture ``scan_clk``
     - met
     - met
     - met (+2,196 ps, +4,448 ps)
   * - cells after placement
     - 138,199
     - 
     - 139,359

The run on ``a81c285`` placed the capture-select copies without the lookup
change, so that each change is seen alone. Its worst paths moved to the
header macro's read into the enqueue logic and from the enqueue registers
to the link-table clock gates, both about -320 ps. The lookup paths have
left the worst list.

``link_clk`` is now inside the placement aim of -50 ps. The worst
``core_clk`` paths start at the header macro, whose read takes 240 ps of
the cycle, pass the SEC-DED correction of the header and end in the
enqueue registers::

    Startpoint: ingress_buffer.header2.macro
    Endpoint: queue_manager.enqueue_queue[2]$_DFF_P_
         1    1.1    7.3  239.8  239.8 v ingress_buffer.header2.macro/rdata_out[40] (fakeregfile_128x64)
         ...
         2   18.9  106.9   70.8  856.5 ^ _126927_/Y (XOR2x2_ASAP7_75t_SL)
                                 -243.0   slack (VIOLATED)

A register behind the correction would take this path apart at the cost of
one cycle on the header's way to the queues. Setup at placement still
misses the aim of -47 ps on ``core_clk``.

Not checked in this run: hold, the clock tree, routing and congestion.
