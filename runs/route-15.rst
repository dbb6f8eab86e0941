Detailed route of the retimed RTL and the release-record clock cells
=================================================================

Three layouts of RTL ``79a690b`` were taken into detailed route
(``flow/route.tcl``, 12 threads). All share synthesis, floorplan and
placement; they differ in the tree stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Setup after global route (core_clk, SS)
     - Overflow, first route and after repair
     - Route violations by round
   * - committed tree stage
     - ``8d73ef5``
     - -53.5 ps on 47 endpoints (-1.15 ns)
     - 467, 1
     - 100,036 / 36,632 / 36,485 / 9,495 / 5,935 / 4,758 ... 1,186 / 949 /
       901 / 854 (round 13), stopped
   * - padding of four sites beside clock gates and one-buffer drivers
     - ``be044ed``
     - -210.7 ps on 108 endpoints (-4.65 ns)
     - 0, 35
     - 103,714 / 39,387 / 40,762 / 12,525 / 7,891 / 6,959 (round 5), stopped
   * - padding, and clock cells moved out of full 10 um bins
     - ``f582feb``
     - -50.3 ps on 65 endpoints (-1.05 ns)
     - 1, 1
     - 102,009 / 37,482 / 39,048 / 9,982 ... 854 (round 12) ... 196
       (round 22), still running

Committed tree stage
--------------------

After round 13 (``5_route_drc.rpt-13.rpt``) 844 of the 854 violations lay
in two 40 um tiles, x 200 to 280 um, y 0 to 40 um; 144 alone in the 5 um
square at x 245 to 250 um, y 25 to 30 um. By type: 389 end-of-line
keep-out, 163 shorts, 102 metal spacing, 95 end-of-line spacing; by layer
M2 245, M3 234, M4 228. Each round took 7 to 14 minutes on two of the
twelve threads, since only the two tiles had work left, and removed about
5 % of the rest, so the run was stopped.

The cells in the worst square are the copies of the release-record gates
(81 ``record_gate.icg_copy1`` and 77 of their ``_local`` buffers in
15 x 15 um), among 172 record flops and their read multiplexers. The
original gates and their buffers fill the other tile the same way
(73 ICGx2 and 45 ``_local`` buffers in one 10 um bin at 96 %). Each
record's 21 flops lie in bit slices across the whole record array, so
every record's gate and buffer is placed at the same centroid.

Padding
-------

Four sites of padding on either side of every clock gate (1,682) and
one-buffer driver (700) before each legalization took the bin to 85 %
after the tree stage and the first global route to no overflow. The repair
on the global routes then ended at -210.7 ps, on record-read paths whose
rerouted nets detoured (overflow 35 after the repair), and the detailed
route ran behind the committed layout in every round, 3,354 and 2,912
violations in the two tiles after round 5 against 2,412 and 1,736. The
padding alone does not thin the clock cells there, because they keep
their bins and push the flops out instead.

Clock cells moved out of full bins
----------------------------------

The tree stage now counts clock gates, one-buffer drivers and tree
buffers (``clkbuf_*``) in 10 um bins and moves all but 32 of a bin into
the nearest bins with fewer, skipping bins over macros, before the
legalization with the padding. It moved 384 cells, up to 14.1 um. The
density map of the global-route database reads the record bin at 80 %
with 71 clock-type cells, against 96 % and 148.

::

    clock cells moved out of full bins: 384, up to 14.1 um
    core_clk   wns    -50.3 ps  tns    -1052.1 ps  failing 65
    link_clk   wns     29.7 ps  tns        0.0 ps  failing 0
    FF  core_clk   hold wns      8.3 ps  tns        0.0 ps  failing 0

Violations after each round: 102,009 / 37,482 / 39,048 / 9,982 / 5,891 /
4,172 / 3,638 / 3,008 / 2,370 / 1,780 / 1,147 / 694 / 512 / 448 / 410 /
386 / 354 / 474 / 265 / 237 / 204 / 208 / 196 (round 22). The run
reached 854 in round 12, where the committed layout had 901, and 196 in
round 22, still running when this record was written, at about six
minutes a round. Of the 196, 188 lie in the same two tiles (123 at x 240
to 280 um, 65 at x 200 to 240 um), 33 and 32 in the 5 um squares at
x 235 to 240 um, y 35 to 40 um and x 245 to 250 um, y 25 to 30 um. By
type: 72 end-of-line keep-out, 42 shorts, 39 metal spacing; by layer M3 75,
M2 60, M4 40.

In round 1 the two tiles still held 8,350 and 4,144 violations (8,547 and
4,153 in the committed layout), so moving the clock cells speeds the later
rounds but leaves most of the early load. The global router reads overflow
1 over the same area, so the demand is local to the gcells: the 2,688
record flops sit in bit slices with the 128-to-1 read multiplexers of each
bit and the write data that fans out to all 128 records. A region for the
record array at a lower density, as the next-cell table has, has not been
tried.

Not done
--------

- The detailed route of the last layout had not ended; there is no routed
  database, extraction, ECO, stream or sign-off of RTL ``79a690b``. It
  stopped in round 23 (195 violations at 70 % of the round) when the
  session ended.
- The tree-stage timing and clock report of the last layout were not read
  beyond the stage's own summary (``core_clk`` -86.7 ps on 323 endpoints
  after the tree, against -85.2 ps on 311).
