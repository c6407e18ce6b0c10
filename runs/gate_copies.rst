=================
Clock gate copies
=================

The tree stage (``flow/cts.tcl``) copies a clock gate whose flops span more than the split span, one
copy for each local part of its flops. Up to release 1.2 it read each sink as the location query's
answer, which is a found flag ahead of x and y, and then took index 1 as x and index 2 as y. Every
part's spread in x was therefore 0, the split always cut along x, the part that keeps the gate was
chosen by comparing the gate's y with a mean x, and each copy was placed at x = 1 database unit and
at y = the mean x of its flops. The stage now reads x and y, cuts a part along its larger spread,
and places each copy with its centre on its part's centre (commit 04e2e1f). This record gives the
copies' places and the gated trees before and after.

Copies after legalization
=========================

Both versions of the stage's split were run on the same placed databases, those of the release
layouts (working build of commit c7f5005), and each copy's distance was taken from its centre to the
mean of the clock pins that it drives, right after the legalization that follows the split and
before the tree is built. Both ran at the release's split span of 40 um; the old stage halves a part
down to 2 flops, the new one only while each half keeps 8.

==========  ==============================  ==============================
Level       Old stage                       New stage
==========  ==============================  ==============================
slice       14 copies, mean 92.5 um,        10 copies, mean 0.4 um,
            largest 121.8 um                largest 0.6 um
top         777 copies, mean 216.4 um,      515 copies, mean 0.4 um,
            largest 484.8 um                largest 1.4 um
==========  ==============================  ==============================

On the placement of run top-groute-1306, with the new stage still halving down to 2 flops, 1,302
copies of the old stage stood 213.4 um on average from their flops (largest 476.3 um) and 1,306 of
the new one 0.4 um (largest 1.8 um). Before, every copy stood in the first sites of its row at the
west edge (x = 0.9 to 5.8 um in the slice) and none within 20 um of its flops. The tree builder then
moves each clock gate next to the flops it drives, which hid most of this in the finished layouts
(next section).

Routed layouts
==============

The finished layouts were measured by ``make gate-copies``, which reads each routed database for
the copies' distances and the gated trees' routed wire, and the sign-off power report at the
workload for the power of the gates and of the tree cells behind them.

===================================  =====================  =====================  =====================
Figure                               Before                 Fixed, span 25 um      Release 1.3
===================================  =====================  =====================  =====================
run                                  copies-old-25          copies-new-25          record-slice-17,
                                                                                   record-top-10
top: gates and copies                1,221, 767 copies      1,499, 1,045 copies    969, 515 copies
top: copies from their flops         mean 1.9, median 0.8,  mean 1.4, median 0.7,  mean 5.3, median 1.1,
                                     largest 70.5 um        largest 76.9 um        largest 159.2 um
top: gated trees' wire               32,622 um              32,749 um              40,391 um
top: gates and trees' power          2.99 mW                2.42 mW                3.25 mW
slice: gates and copies              269, 21 copies                                266, 10 copies
slice: copies from their flops       mean 1.3, median 1.0,                         mean 2.3, median 1.3,
                                     largest 5.9 um                                largest 11.9 um
slice: gated trees' wire             5,569 um                                      5,598 um
slice: gates and trees' power        0.30 mW                                       0.28 mW
===================================  =====================  =====================  =====================

Run copies-old-25 is the tree stage of release 1.2 (split span 25 um, parts down to 2 flops) on the
RTL of commit 8ab2d1a, the release 1.2 logic with the test enable in ``rtl/``, built in a worktree of
commit 04e2e1f with the old stage. Run copies-new-25 is the fixed stage on the same RTL at 25 um,
from the first working sign-off run of this release; only its top was measured, because its slice
was rebuilt before the measurement. The last column is the release layouts (40 um, parts of at least
8 flops), measured in the working build whose DEFs the release run rebuilt with the same checksums.

At the top the gated trees hold 24% more wire and draw 9% more power than before. With fewer and
larger parts each copy drives a wider tree, and a part that stops halving at 8 flops can still span
more than 40 um: its copy, which the tree builder moves next to one group of its flops, then stands
up to 159 um from their mean. The copies are right where the split puts them; the larger trees are the
price of the coarser split that the top's routing needed (next section). The top's whole clock tree,
gates included, draws 8.72 mW against 9.43 mW in release 1.2 (``make power-split``).

The split span and the smallest part
====================================

At 25 um, with both spreads measured, every gate of the spine was also cut across the spine's
45.7 um height. On the mended RTL the top's tree stage then split 305 gates into 1,612 copies,
481 of them in the 60 um of the spine's west end that holds the ingress queues (158 in the run
before), and detailed routing ended with 1,245 violations there, most of them end-of-line spacing on
M2 and M4 (run top-route-span25). The plan's rule is 40 um, which the flow had not followed. At 40 um
the same RTL split 296 gates into 917 copies and routed clean in 59 s (run top-route-span40), so the
split span is now 40 um, as the plan gives (commit 694c096). On the RTL with the ring node's mend the
top's placement changed, and 40 um gave 1,306 copies, many for parts of 2 to 7 flops; global
routing overflowed 41 gcell edges, all in one column across the spine at x = 183 um where the
ingress queues' gated clocks and the enable and test enable nets joining each gate's copies cross
east (run top-groute-1306). A copy for a few flops adds more of those nets than its short tree
saves, so a part is now halved only while each half keeps 8 flops (commit c7f5005): 515 copies, and
the top routes clean.

What was not measured
=====================

The power and wire of the old stage at 40 um on the release RTL were not measured, since that needs
a layout of its own, so the columns differ in the RTL and the split span as well as in the stage.
The distances after legalization above are the clean comparison.
