===============
First synthesis
===============

The slice was synthesized alone at the SS corner with RVT and SLVT cells and the macro's Liberty, at
1,176 ps, for each allowed number of queues. ``QUEUES_PER_SLICE`` moves the size through the queue state
flops and the request lookup.

==================  ======  =========  ===================
Queues per slice    Cells   Registers  Estimated slack (ps)
==================  ======  =========  ===================
24                  21,490  4,880      +5
32                  24,128  5,360      +4
40                  26,794  5,848      +3
==================  ======  =========  ===================

32 queues come nearest the 24,000 cells of the specification, so ``QUEUES_PER_SLICE`` stays 32. The
flow's own synthesis of the same RTL later gave 24,370 cells with 5,405 registers, because it keeps every
register and stores each with its own polarity.

The top was synthesized with the slices as black boxes. With the per-source, per-slice enqueue queues of
depth 4 it holds 14,382 registers, 8,192 of them in those queues, and 58,535 cells in the flow's
synthesis (43,171 in a trial without the polarity rule). The planned 14,000 cells predate the queues.
This stands as a miss in the pending list.
