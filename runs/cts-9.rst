Copies of the release-record clock gates
========================================

The tree stage of ``c796882`` on the placement of *Rebuild with
calibrated placement estimates* (RTL ``6940e01``, 8 threads, 12 for the
global route), in a build folder of its own, judged at global route and then routed.

Cause
-----

In *Rebuild with calibrated placement estimates*, 224 of the detailed
route's 311 violations lie under the buffer manager's 128 release-record
clock gates. Each gate clocks the 23 registers of one record, which lie
over a median of 112 um (x and y added), but placement put all 128 gates
within 17 x 16 um, and the tree stage hung 461 buffers below them, most of
them BUFx16f, beside the gates. The tree stage copied only gates of more
than 48 registers.

Fix
---

A gate whose registers spread over more than 80 um now gets a copy for
every 40 um of spread (at most one for every four registers), each at the
centre of its group of registers, by the same k-means grouping as the large
gates' copies. The record gates get two copies each::

    clock gate copies: 481          (286 before)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - With the copies
     - Before (*Rebuild with calibrated placement estimates*)
   * - window x 145 to 162, y 28 to 42 um
     - 965 instances on 63 % of its area, 55 BUFx16f, 36 ICGx2
     - 1,081 on 80 %, 160 BUFx16f, 70 ICGx2
   * - setup after the tree (placement estimate)
     - core_clk -86.0 ps (-8.01 ns, 565), link_clk -31.6 ps (23)
     - -85.6 ps (-7.14 ns, 565), -31.5 ps (14)
   * - hold buffers after the tree
     - 5,770 for 4,037 endpoints
     - 5,236 for 4,029
   * - global-route overflow
     - 380 (369 on M6)
     - 836 (812 on M6)
   * - setup at global route
     - core_clk -39.3 ps (-1.57 ns, 116), link_clk -27.8 ps (10)
     - -86.4 ps (-4.36 ns, 198), +3.9 ps
   * - wirelength at global route
     - 2,151,089 um
     - 2,153,262 um

Global route, as the stage printed it::

    M5     1521214   635237   41.76%   1 /  0 /   7
    M6     1133155   317413   28.01%   3 /  0 / 369
    Total  7730876  3154376   40.80%   5 /  2 / 380

The window's figures were read from the global-route database by a
scratch script that is not in the repository.

Detailed route
--------------

``make route`` on this database (12 threads, 56 min with pin access, at
most 28.7 GB), violations after each round::

    round        0       1       2       3      4    5    6    7   8   9   final check
    violations   83,543  21,956  20,091  1,862  642  241  102  24  17  10  9

against 311 left by *Rebuild with calibrated placement estimates*. All
nets are routed. The nine left are on M3 (three shorts, six spacing), one
each at scattered places along the south band and one at the north edge,
none in the former record-gate window.

What is open
------------

``link_clk`` lost 31.7 ps at global route, and the copies cost 534 more
hold buffers. The ECO stage, finishing, the stream and sign-off of this
layout had not run when this record was written, and the insertion delay
and skew of the new tree have not been measured.
