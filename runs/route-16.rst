Layout of the lapse-repaired RTL with room in the release-record array
=====================================================================

RTL ``8669154`` (the egress's choice after a lapse) taken from synthesis
through global route with the flow of ``9f0e4a3``, eight threads, and into
detailed route with twelve (``flow/route.tcl``). Synthesis gives
145,392 cells, 135,771 of them logic cells, against the size check's
144,000 (``signoff run --only size``: pass).

Room in the release-record array
--------------------------------

The earlier routes of this array (*Detailed route of the retimed RTL and
the release-record clock cells*) stalled on M2 to M4 inside it, with
global route reading no overflow there. Two changes were made for this
run, of which the second was taken out again.

1. Placement marks every cell in the 10 um bins in which the record
   registers are more than half of the flops (44 bins, 13,645 cells), and
   each legalization from then on gives them one site of padding on either
   side (``flow/padding.tcl``). Cell area in those bins stays at about
   60 % on average after the tree stage (59.9 %, 59.7 % in the last layout),
   so the padding adds space between cells rather than moving them out.
2. Global route took a fifth of the remaining M2 to M4 capacity off the
   same bins, so that passing nets would route round the array. The first
   route overflowed 4,976, all inside the array, and the repair on the
   detoured routes ended at ``core_clk`` -526.0 ps, ``link_clk`` -207.3 ps,
   overflow 6,254. The overflow lay in lines on the shared edges of the
   10 um boxes (picture below), where the gcells took the derate once for
   each box, and inside the array, whose own nets cannot leave it. The
   derate was removed (``9f0e4a3``) and global route was run again from
   the same tree-stage database.

.. image:: route-16-derate.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup, SS
     - link_clk setup, SS
     - Other
   * - placement
     - -173.0 ps on 1,192 endpoints
     - -20.1 ps on 1
     - 
   * - tree stage
     - -75.5 ps on 827 (-21.80 ns)
     - -56.0 ps on 6
     - 432 clock cells moved out of full bins, up to 14.1 um; shift hold
       met (FF +26.9 ps)
   * - global route, first route
     - -91.5 ps on 219 (-4.12 ns)
     - -67.9 ps on 1
     - overflow 422
   * - global route after the repair
     - -30.0 ps on 33 (-0.34 ns)
     - +26.3 ps
     - hold met at SS, TT and FF (FF +9.6 ps); overflow 405 in the
       router's table, 1 in the flow's own count

::

    core_clk   wns    -30.0 ps  tns     -335.3 ps  failing 33
    link_clk   wns     26.3 ps  tns        0.0 ps  failing 0
    FF  core_clk   hold wns     10.0 ps  tns        0.0 ps  failing 0
    FF  link_clk   hold wns      9.6 ps  tns        0.0 ps  failing 0

This is the best global-route slack of any layout of the repaired RTL
(-50.3 ps on 65 endpoints before).

.. image:: route-16.png

Detailed route
--------------

Violations after each round: 97,430 / 32,339 / 30,286 / 5,082 / 2,023 / 1,034 / 743 / 429 / 246 / 194 / 135 / 91 / 79 / 79 / 51 / 47 / 47 / 334 / 59 / 41 / 41 / 17 / 17 / 17 / 17 / 17 / 16 / 16 / 16 / 16 / 16 (round 30).
Against the last layout of *Detailed route of the retimed RTL and the
release-record clock cells* (102,009 / 37,482 / 39,048 / 9,982 / 5,891 /
4,172 / 3,638 / 3,008 ... 854 in round 12, 196 in round 22), rounds 3 on
are three to seven times lower, and the late rounds take about a minute
each instead of six to fourteen.

After round 1 the report (``5_route_drc.rpt-1.rpt``) held 28,560
violations, 10,446 of them in the two 40 um tiles over the record array
(x 120 to 200 um, y 0 to 40 um), against 12,495 of 31,151 in the last
layout's two tiles, so the early load there fell by a sixth. After round 7
the tiles held 273 of 429, against 2,491 of 3,008 after round 7 before.

The 16 left after round 30 (``5_route_drc.rpt-31.rpt``) are metal spacing:
15 on M4 at x 310.0 um, where signal wires, most of them next-cell table
nets, run along the east edge of cell macro 8 of both banks next to its
obstruction, and one on M3 against a VDD via stack in the record array.

Not done
--------

- The detailed route had not ended when this record was written, and its
  machine and build folder were replaced before it did, so there is no
  routed database, extraction, ECO, stream or sign-off of this run. The
  same flow was run again from an empty folder (*Detailed route of the
  lapse-repaired RTL with the macro strip closed*).
- The clock report of this layout was not made; insertion and skew are
  known only from the earlier layouts.
