Each of the four streams enters through its own FIFO (``tm_ingress_fifo``,
instances ``u_fifo0`` to ``u_fifo3``), and a round-robin merge
(``tm_ingress_merge``, ``u_merge``) takes at most one descriptor per slot
from the four FIFO heads into the merge register, which feeds the policer.

FIFOs
~~~~~

A FIFO holds ``INGRESS_DEPTH`` entries of 48 bits (4 to 16 allowed). The
depth is 4: the plan's 8 gave 44,791 synthesized cells and 4 gives 42,455,
the nearer to the 36,000 planned (run r05). Each entry is a plain register on its own clock gate, which opens
for a transfer into that entry, so ``in_desc`` is written without an input
mux and an idle entry draws no clock power. The read side is a mux on the
read pointer. Pointers and the entry count are reset by the core reset, the
entries are not.

``in_ready[i]`` is 1 when FIFO i is not full and the table clear has
finished. It is formed from two registers (the entry count and the clear's
done flag), so it never depends on ``in_valid`` and it falls as soon as the
core reset is asserted. A FIFO that is full and popped at the same edge takes
a new descriptor only in the next cycle.

The entries dominate the ingress area. At the planned depth the four FIFOs
hold 4 x 8 x 48 = 1536 entry flip-flops and 32 clock gates, and each step of
the depth adds 192 flip-flops and four gates.

Merge
~~~~~

The merge serves the streams round-robin, starting after the stream that it
served last. The choice is made in the first cycle of the slot and
registered at the odd edge, together with the chosen head's flow number.
It takes in the FIFO heads and the descriptors being written at that odd
edge, and no FIFO pops at an odd edge, so it is exactly the choice that the
FIFO heads give in the second cycle. ``merge_next_valid`` and
``merge_next_flow`` then come straight from these registers during the
second cycle of the slot, and the policer macros' address pins, about
500 um away, see no merge logic ahead of the wire. ``merge_next_valid`` is 0
in the first cycle of every slot.

At the even edge the merge register loads the chosen head and that FIFO pops
it, unless the policer asserts ``merge_hold`` in that cycle. A held
descriptor stays at its FIFO head, ``merge_valid`` is 0 for the next slot,
and the choice is made again. The head that was chosen cannot change before
the even edge, because only the merge pops a FIFO and a write never touches
the head of a FIFO that is not empty.

``merge_valid`` and ``merge_desc`` hold for the whole slot, and
``merge_valid`` is 0 in a slot in which nothing was loaded. ``ev_accepted``
is 1 in the first cycle of a slot whose merge register was loaded. The merge
register has its own clock gate, opened by the load.

The example shows a descriptor written into an empty FIFO at an even edge
while no other stream waits:

====  ===========================================================
edge  event
====  ===========================================================
0     ``in_valid[2]`` and ``in_ready[2]``, the descriptor enters FIFO 2
1     the merge registers stream 2 and the descriptor's flow
2     the merge register loads the descriptor and FIFO 2 pops it
====  ===========================================================

A descriptor written at an odd edge into an empty FIFO, with no other
stream waiting, is chosen at that edge and reaches the merge register at the
next edge. A stream with a backlog is served in every slot when the others
are idle, because its next head is in place at the edge that pops the
previous one. With all four streams backlogged each is served once in four
slots.
