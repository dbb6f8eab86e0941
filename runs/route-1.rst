Global routing of the clock tree stage
======================================

Global routing ran on the database of *Clock tree of the frozen RTL*
(181,010 instances, 23,493 of them hold cells) with signals on M2 to M7, the
tree on M5 to M7, and layer adjustments of 0.3 on M2, 0.25 on M3 and 0.2
above. Pin access alone took 17 minutes on 12 threads and 27 on 8.

The first run (flow ``3810fe1``) asked for up to 50 congestion rounds. It
had not removed its overflow after them, dropped the non-default rule of 99
clock nets (``GRT-0273``) and began another set of rounds. It was stopped
after 115 minutes, before it wrote its congestion report. Detailed routing
was not started.

The second run (flow ``b21e32d``, the stage ``make grt``) stops after 10
rounds, keeps what overflow is left, writes its congestion report and saves
the database, so that the overflow can be read where it is.

Lines from the log of both runs::

    [WARNING GRT-0281] Net _123896_ has a large fanout of 1369 terminals.
    M2         Horizontal    1554180       1027360          33.90%
    M3         Vertical      2193850       1629999          25.70%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_buffer_manager.g_record\[103\].record_clk

The likely causes, none of them measured yet: the 23,493 hold cells, which
raised the cell area by 7.6 % after placement had been spread for 54 %; the
north edge, where 3,177 crossbar pins meet the column registers; and one
tie-high cell whose net reaches the unused reset pins of 1,369 flops across
the die. ``repair_tie_fanout`` after synthesis would give those pins tie
cells of their own.

Not checked: the congestion map, timing with global-route parasitics,
detailed routing and everything after it.
