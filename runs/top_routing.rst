===========
Top routing
===========

The first clock tree and routing of ``ashland_qm`` closed setup at all three corners and hold at the
fast corner. They ran on the slice views written from the routed and repaired slice, so every figure
at the top rests on the slice's abstract and on the link macro's typical-only view, and is an estimate
in that sense. The runs from top-cts-2 on used one constraint change that is described under `Core
reset`_ and is not yet in ``constraints/``.

Spine
=====

At a 29.6 um spine a global route overflowed on 13% of the die, because the top's traffic runs east to
west and only M2, M4 and M6 carry it there. The die's width is fixed by four slices, three channels of
10 um and the two end margins, and the 2:1 outline then fixes its height. The spine therefore had to
come out of the 10 um margins above the upper row and below the lower row. Nothing enters on the north
edge, and the south edge carries only slow pins (ring, TAP, scan, clocks and resets), which reach the
spine up the channels or on M7 over the lower row. Both slice rows now stand one halo inside the core
(``TOP_EDGE_MARGIN`` of 2.16 um), and the east and west ends keep their 10 um for the edge pins.

A squatter slice would have given the same spine only with a die about 17 um wider, which lengthens
every spine wire, the 430 um request lanes among them, and the slice would have been rebuilt. Wider end
margins that hold the pin logic would have widened the die by 30 um and put top cells beside the slice
rows. The slice keeps its outline, because ``TOP_SPINE`` and the edge margins add up to the same
height as before.

==========================  =====================  =====================
Item                        Before                 Now
==========================  =====================  =====================
die                         545.3 x 272.6 um       545.1 x 272.5 um
slice rows from N and S     10 um                  2.16 um
spine                       29.6 um                45.2 um
placement density           0.80                   0.60
core reset pin              placed by the placer   beside core_clk
==========================  =====================  =====================

The die follows the slice's width, which moves by a few sites with the slice's synthesized area. The
routed top uses 47% of the spine's rows, and every floorplan and scan item of the floorplan check
passes on the placed and on the routed top.

Clock tree
==========

Left on the clock net, the slices were balanced by the tree builder against their views: slice pins at
175 to 230 ps, top registers at a mean of 391 ps, 233 ps of skew and eleven levels (top-cts-1). The clock
tree stage now takes every hardened block's clock pin off the net before the register tree is built.
Each block then gets its own chain of repeaters from where the clock enters the spine, every 60 um, and
is balanced so that its registers, at the pin arrival plus the midpoint of the view's earliest and latest
clock tree path, stand within 8 ps of the top's mean register arrival. A block that comes late makes the
register tree's root wait one repeater, and one that comes early gets one more repeater at its pin.

::

    ashland_qm: u_slice0 clock pin at 235 ps, its registers at 363 ps against 362 ps here, 5 repeaters
    ashland_qm: u_slice6 clock pin at 231 ps, its registers at 359 ps against 362 ps here, 8 repeaters
    ashland_qm: register tree root waits 4 repeaters

The slices' branches set the latency. The clock pin climbs 114 um of the centre channel from the driver
outside, and the far slice pins are 270 um along the spine, so the register tree (about 260 ps by itself)
waits about 80 ps for them. After routing the mean register arrival is 330 ps.

In shift the tester drives all three clocks in phase, and the sign-off slack check of top-final-3 found
hold misses at TT and FF from the TAP's ``select_q`` registers (``tck``, 105 ps of latency) into the
slices' ``bist_select`` pins (up to -45 ps at FF, 7 endpoints). The ring and TAP trees now wait at their
roots until their registers' mean arrival is within 8 ps of the core clock's (17 and 19 repeaters). The
clocks are asynchronous in every other mode, so this costs nothing there.

Core reset
==========

The core reset's input delay is counted from the mean register arrival, and its bound of one period
ignores clock latency. The launch then carries the tree's latency but the capture at an output does
not, so every path from ``core_rst_n`` to a ready or valid output loses the whole latency. In top-cts-1
the worst path, ``core_rst_n`` to ``sched_req_ready[0]``, missed by 455 ps, and setup repair gave up on the
rest of the design as out of reach. Timing the reset's input delay against ``core_clk`` alone
(``set_input_delay -clock core_clk 0``) keeps launch and capture alike. With the committed constraint, the
routed top-final-3 reads -263 ps (TNS -128,513 ps), all on those reset paths, and with the change it
reads -0.0 ps (a lockup latch that borrows time).

Routing
=======

At the first global route (top-route-1) the request lanes from the east edge to slices 0 and 4 missed by
up to 132 ps. Each lane is a chain of repeaters whose short segments went to M2 and M4, at 580 ps/mm,
against about 335 ps/mm for repeated upper metal. The routing stage now keeps every net over 20 um on a
path with less than 30 ps of slack on the two highest signal layers (160 nets at the top, 4 at the
slice), and the repeaters that repair adds behind them follow. The repaired global route went from
-132 ps to -27 ps in a trial on the same tree.

Detailed routing then stopped on every slice pin (DRT-0073). The slice columns were placed on the site
grid, while the slices' M5 pins need a multiple of the M5 pitch. Columns now step by 0.432 um, a
multiple of both, and the widest channel is 10.04 um.

The repair on global routes also buffered 18,583 nets that run into or over the slices against switching
neighbours (22,553 buffers, RSZ-9972), which no sign-off limit asks for. With that repair off
(top-final-3) the top has 20,000 fewer buffers, detailed routing takes 88 s instead of 392 s, and the
repaired global route improved from -6 ps to -0 ps.

On the same slice clock tree the new routing stage gives the routed slice -7 ps of worst slack, -45 ps
in total and 13 ps of hold, against -7 ps, -46 ps and 15 ps with the earlier stage.

The scan stitching also changed. The groups of the ring and TAP clocks are ordered by nearest
neighbour and then untangled, and go in between the two core flops where they add the least wire. The
longest hop went from 60.9 um (top-place-6) to 36.9 um, at the turn of the loop at the west end.

Results
=======

Per stage for top-final-5, the same flow as top-final-4 on the views of the slice's latest routed
repair, at SS unless named. The lockup latch behind the TAP's ``tdo_q`` borrows time and reports a slack
of 0.0, and is left out of the setup figures.

======================  ========  ========  =========  ========  ===  ===========  ======
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Utilization  Cells
======================  ========  ========  =========  ========  ===  ===========  ======
placement               -48       -1,576    n/a        n/a       n/a  45.4%        71,089
clock tree              -20       -825      \+11       n/a       n/a  46.3%        70,505
global route            -90       -261      \+4        0         n/a  n/a          n/a
repaired global route   -18       -29       \+16       0         n/a  n/a          n/a
routed                  \+23      0         \+10       0         0    46.2%        70,802
routed repair, SS       \+23      0         \+44.7     0         0    46.7%        72,123
routed repair, TT       met       0         \+26.4     0         0    46.7%        72,123
routed repair, FF       met       0         \+14.1     0         0    46.7%        72,123
======================  ========  ========  =========  ========  ===  ===========  ======

Utilization is the share of the spine's rows, and cells leave out taps (2,009) and fill. The die is
545.1 x 272.5 um with a 45.2 um spine, the widest channel is 10.15 um and the longest chain hop 33.1 um.
The mean register arrival is 344 ps at the clock tree and 307 ps on extracted wires. The worst paths
after the routed repair:

::

    u_east_reset second_stage_q -> sched_req_ready[3]                   +23.4   setup, SS
    u_rel_path lane 2 entry_q[1][4] -> entry_q[1][6]                    +14.1   hold, FF

==============  ========  =========  =========  =========  =====================================
Run             WNS (ps)  TNS (ps)   Hold (ps)  Stage      Change
==============  ========  =========  =========  =========  =====================================
top-place-6     -61       -1,453     n/a        placement  spine 45.3 um, density 0.60
top-cts-1       -455      -134,914   \+16       tree       slices left on the tree
top-cts-2       -49       -2,694     \+16       tree       slice branches, reset input delay
top-route-1     -132      -474       \+25       global     stopped by the floor of -30 ps
top-route-3     -0        0          \+14       routed     long late nets high, columns on pitch
top-final-3     \+18      0          \+12.8 FF  repaired   no crosstalk buffers
top-final-4     \+21      0          \+9.9 FF   repaired   ring and TAP trees at the core arrival
top-final-5     \+23      0          \+14.1 FF  repaired   views of the latest slice
==============  ========  =========  =========  =========  =====================================

The sign-off slack check (``signoff run signoff/ashland_qm.toml --only slack``) on top-final-4 reads
the committed constraints, which still count the core reset from the mean register arrival. It passes 72
of its 84 items. Hold is met in every mode and at every corner, by 10.2 ps at least. Each of the 12 items
that fail is a setup check whose paths all start at ``core_rst_n``:

::

    fail output_setup/func/SS: -0.28808 ns, core_rst_n to deq_valid[1]; 104 of 723 endpoints miss
    fail setup/func/SS: -0.23321 ns, core_rst_n to u_rel_path.g_lane[0].u_fifo.entry_q[1][1]/D;
         1422 of 29879 endpoints miss

At SS in ``func`` all 1,526 failing endpoints start at ``core_rst_n``, and the worst of the others is the
admission count at +35.1 ps.

On top-final-5 the same check passes 69 of 84 items. The 12 reset items fail as before (1,365 endpoints
at SS in ``func``, all from ``core_rst_n``, and the worst other setup path is the request into
``u_slice4`` at +45 ps). Three more fail on one hold path in shift, at every corner, from the lockup
latch ahead of the TAP's falling-edge ``tdo_q`` to its scan input:

::

    fail hold/shift/SS: -0.050449 ns, scan_lockup_3_9/Q to u_tap.tdo_q$_DFFE_NP_/SI; 1 of 44246 endpoints miss

The flow times only ``func``, where the TAP clock and the core clock have no hold check between them, so
this path is not repaired. It is open.

What was not run
================

Of sign-off, only the slack check was run on the routed top: no DRC deck, LVS, antennas beyond the
router's check, flat timing across the hierarchy, IR drop, equivalence or GDS. The routed repair times
all three corners in one session with the slice views of each corner. The worst setup slack, 23 ps, is
2.0% of the period. On the extracted top-final-3 the slices' registers stood 0 to 6 ps after the top's
mean arrival of 331 ps. The top's figures follow the slice's views, so a change in the slice needs the
top rerun from synthesis.


Sign-off timing of the committed flow
=====================================

Run top-final-6 rebuilt both levels from commit a322dbe, with the core reset's input delay counted
from the clock source (commit 5775798) and a high-phase lockup latch ahead of the TAP's falling-edge
``tdo_q`` (commit ca944c3). The layout tool read setup 0 ps (a lockup latch that borrows) and hold
+12.7 ps at FF after the routed repair. The sign-off command's slack group then passed all 84 items,
every mode at SS, TT and FF, with a worst hold slack of +11.1 ps. It timed the slices by their
Liberty views; flat timing, clocks, electrical and the rest of the sign-off were not run on this
layout.

