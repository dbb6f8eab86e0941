Trial logic checks on the clock-tree database
=============================================

A trial of the sign-off's logic checks, not a sign-off run: ``signoff run``
with the project's configuration, its ``odb`` entry pointed at the
clock-tree database of *Clock tree on the placement with the macros on the
track grid* (RTL ``d7a8516``) instead of the final one, ``--only
structure,crossings,equiv,rtl,gatesim``, at 2 cores. The netlist after the
tree differs from the final one only by the router's work, so these checks
show early what the final run will find.

First results::

    FAIL  structure    4 of 6 items passed, 113 s
            fail constant_output: 15 constant outputs not listed under [[allow]] what = "constant_output": xbar_out_beat[594], ...
            fail unread_input: 62 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], xbar_in0_beat[580], ...
    PASS  equiv        6 of 6 items passed, 373 s
    FAIL  crossings    2 of 4 items passed, 462 s
            fail unlisted/func: 55989 crossings with no [[crossing]] entry: ...
    FAIL  gatesim      23 of 24 items passed, 2503 s
            fail final/test=model_cases: fails from seed3: BENCH FAIL with 2 errors, after: ERROR at 6514.401 ns: entry ro: 1 offers of vc 1 tag 0 to neighbour 1 while the older posted TLP in tag 1 waits for credit
    FAIL  rtl          4 of 6 items passed, 2546 s
            fail registers: 4683 of 33214 registers' next states differ from the RTL: queue_manager.ingress_entries.credits[1][0], ...
            fail macros: 21 of 3140 macro inputs differ from the RTL: ingress_buffer.header2.macro/ren_in, ...
            note: 391 registers of the RTL have no partner: queue_manager.ingress_entries.state[15][1], ...

The configuration had listed no crossing and no unused port bit. It now
lists every crossing with its scheme and reason (13 entries: Gray
pointers and counts, level handshakes, resets, held words qualified by a
synchronized level, and the buffer manager's two tables as ``other``) and
the 77 reserved or unused port bits, each with the specification's
reason. Rerun the same way::

    PASS  structure    7 of 7 items passed, 93 s
    PASS  crossings    17 of 17 items passed, 361 s
            note: listed with a reason, and not verified: other/buffer_manager.g_record[*].record, other/buffer_manager.g_next[*].next_cell

The gate-level failure is a fault of the bench, not of the netlist. In
``model_cases`` the older posted TLP that the data credits should stop was
drawn at random from the posted class, which is a message without data one
time in ten, and such a TLP needs no data credit and leaves at once; the
younger TLP then goes out correctly and the ordering check fires. The RTL
fails the same way from 8 of 80 random starts, each with a TLP of no
credits, and the synthesized and final netlists see the same ports until
the random stream of the two builds parts. The test now draws that TLP
with 32 data credits; the RTL then passes from 80 of 80 starts and the
clock-tree netlist from the starts that failed.

The ``rtl`` differences come from names, not logic. Synthesis packed eight
entries of each array of the ingress entries into one word
(``opt_mem_widen``: "Widening base width of memory
queue_manager.ingress_entries.state ... by factor 8"), merged flops with
equal inputs, and recoded ``tlp_queues.load_group`` one-hot, so the check
paired entry 8 of the netlist with entry 1 of the RTL. Synthesis now maps
the arrays to flops first, keeps every flop and leaves state machines as
written. On a netlist so made from RTL ``d7a8516`` (linked into a
database without placement, in a side folder)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 77 of 104912 compare points rest on 20000 random cycles

at 304 more cells (131,275 against 130,971). The 77 points are SEC-DED
check bits. The flow has not yet run from this synthesis past placement.
