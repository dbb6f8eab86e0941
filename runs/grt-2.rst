Global route on scaled layer values
===================================

Two trials of the global-route stage with the kit's per-layer resistance
and capacitance of M2 to M7 scaled by 1.15, the fit of extracted to
global-route wire capacitance on route-19 (*Detailed route without the
grid stacks beside the macro edges*): first on every corner, then on the
slow corner alone (``set_layer_rc -corner SS``). The BUFx2 slew target of
the stage dropped its own division by the earlier fit in both. The flow
changes were made on a branch (``grt-rc``) and are not merged. Both ran on
the tree-stage database of route-19 (its build folder copied up to the
tree stage), twelve threads, beside sign-off runs.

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
     - trial 1 (R and C x 1.15, every corner)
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

Trial 2, with the scale on the slow corner alone::

    hold misses before the repair   635 (kit values 628)
    setup repair                    -168.4 to -70.0 ps on its own figure,
                                    367 buffers, 1,631 cells resized
    hold buffers                    1,114
    after the repair, core_clk      wns -149.4 ps  tns -12538.4 ps  failing 475
                      link_clk      wns   -5.1 ps  tns     -9.9 ps  failing 2
    hold at SS, TT, FF              met, FF +10.0 ps

It too ends worse than route-19 on the same estimate (-97.1 ps on 426,
-7.57 ns), and is not adopted either.

Diagnosis
---------

In both trials the setup repair brought the resizer's own figure to -70 ps,
which it reads with the changed nets on the placement estimate, and the
stage ended 80 to 100 ps worse once those nets were routed and the whole
layout estimated from the routes. The hold repair then placed 1,114 and
1,318 buffers, against 486 on the kit's values, although the misses it
started from were about as many as before (635 against 628 with the slow
corner alone). Where those buffers went and what they cost in setup was
not traced.

The calibration shows what the routed layout needs (a global-route
estimate about 65 ps more pessimistic than the kit's at the worst path);
repairing against it at this stage, as the stage stands, loses more than
it gains. Route-19's flow stays as it is.
