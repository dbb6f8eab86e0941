Global route on scaled layer values
===================================

A trial of the global-route stage with the kit's per-layer resistance and
capacitance of M2 to M7 scaled by 1.15, the fit of extracted to
global-route wire capacitance on route-19 (*Detailed route without the
grid stacks beside the macro edges*). Flow of ``a9feb5f`` on the branch
``grt-rc``, not merged; the tree-stage database of route-19 (its build
folder copied up to the tree stage), twelve threads, beside sign-off runs.

Calibration on route-19
-----------------------

The global-route estimate of route-19's own layout (``5_route.odb``, whose
cells are those that global route left), with the layer values scaled in
memory, against the extraction of its routed wires, func mode at SS::

    kit values                  wns   -31.6 ps  tns    -203.0 ps  failing 17
    C x 1.15                    wns   -82.9 ps  tns   -3135.4 ps  failing 194
    R and C x 1.15              wns   -97.1 ps  tns   -7572.1 ps  failing 426
    C x 1.3                     wns  -133.1 ps  tns  -25079.7 ps  failing 1084
    extracted                   wns  -115.4 ps  tns   -6305.6 ps  failing 227

Of the four, R and C at 1.15 come nearest the extraction in TNS, with the
worst path still 18 ps short.

The trial
---------

.. list-table::
   :header-rows: 1

   * - 
     - route-18 and route-19 (kit values)
     - trial (R and C x 1.15)
   * - first route, core_clk
     - -90.4 ps on 108
     - -306.6 ps on 792
   * - hold misses before the repair (all corners)
     - 628
     - 776
   * - setup repair, the resizer's own figure
     - 
     - -167.1 to -70.0 ps, 365 buffers, 1,630 cells resized
   * - hold buffers
     - 486
     - 1,318
   * - after the repair, core_clk (its own estimate)
     - -31.6 ps on 17
     - -167.5 ps on 420 (-10.26 ns)
   * - the same on the scaled estimate
     - -97.1 ps on 426 (-7.57 ns)
     - -167.5 ps on 420 (-10.26 ns)
   * - after the repair, link_clk
     - +7.7 ps
     - -12.3 ps on 2
   * - hold at SS, TT, FF after the repair
     - met
     - met (FF +10.0 ps)

On the same estimate the trial ends 70 ps worse than the layout that it
was meant to improve, and it is not adopted.

Diagnosis
---------

The kit has one set of extraction rules, so the scaled values served the
fast corner too. The trial found 776 hold misses before its repair against
628 on the kit's values, and the hold repair put 1,318 buffers (486
before) on paths whose setup the setup repair had just brought to -70 ps
on its own estimate. On route-19's finished cells the scaled estimate
shows no hold miss at FF, nor does the kit's, while the extraction shows 4
(-5.4 ps) before the ECO; so the extra hold work comes from the tree-stage
layout under the scaled values (the clock routes scale too), and was not
traced further.

The same scale on the slow corner alone (``set_layer_rc -corner SS``),
tried in memory on route-19's layout, reads setup at SS as before (-97.1
ps on 426 endpoints) and leaves hold at TT and FF on the kit's values, so
that hold repair runs as in route-18 while setup repair sees the scaled
estimate. That is the next trial (``eb8e738``, same branch).
