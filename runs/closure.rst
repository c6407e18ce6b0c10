=======
Closure
=======

This record follows the layouts after the first full pass, class by class: what failed, its cause,
the fix and the figures before and after. The test points have a record of their own.

A spine port left unbuffered
============================

The first top layout on the slice with test points (top-cts-9, commit 8ad615d) stopped in the clock
tree stage on one slew limit:

::

    rebuffer9852/A                        320.00  367.21  -47.21 (VIOLATED)
    Check limits: fail, 1 pin(s) are over a limit (slew 1)

``rebuffer9852`` is the only load of the port ``sched_req_class[15]``, whose pin sits on the east
edge at x = 531.6 um, while the buffer stands at x = 314.0 um. Setup repair at placement had taken
the port's own buffer out and rebuffered the net where its branches part, 216 um inside the spine.
The port net itself is kept from repair, so nothing could buffer it again. The slice's new timing
views had moved the request lane's required times, which is why the earlier layouts did not show
it.

A first fix (commit e3848a6) also kept the top's port buffers from repair. It held in top-final-9,
but the next layout (top-cts-10, on the new grid) stopped in the tree stage on the same kind of
fault (``rebuffer585/A`` at 345 ps and ``rebuffer590/A`` at 343 ps, both the only loads of
``sched_req_class`` ports 206 um away): setup repair at placement rebuffers a kept port net all
the same, while slew repair respects the keep. The fix that replaced it opens the port nets to slew
repair alone after setup repair, and keeps them again, at both levels.

=============================  ===================  ===================  ===================
Figure                         top-cts-9            top-cts-10           top-final-11
=============================  ===================  ===================  ===================
slew over the limit            1 pin, 367 ps        2 pins, 345 ps       none
placement worst slack          n/a                  -45 ps               -40 ps
routed setup, SS               not reached          not reached          0 ps (lockup latch)
routed hold, FF, repaired      not reached          not reached          \+13.2 ps
=============================  ===================  ===================  ===================

Static drop with each slice fed at its pins
===========================================

The sign-off command charges each slice's whole current at one node, and reported 4.05% (VDD) and
4.11% (VSS) at ``u_slice7`` against 1.8% in signoff-top-3. The project's BIST-load script did the
same, with the logic at a vectorless rate. Two new pieces of the project show the real picture:

* The netlist BIST simulation now dumps the activity of March C- on all 64 macros, and the drop
  scripts read it: 46.3 mW per slice and 392.4 mW for the block at BIST, against 48.1 mW and
  411.1 mW at the workload, so the workload is the larger load at both levels.
* ``make ir-drop-spread`` stands each slice's current on the M6 to M7 vias over its pins, shared by
  the slice's power map. On the first grid it read 9.8% (VDD) and 8.2% (VSS) at the slice pins of
  the lower row, where the macros sit along the die's bottom edge, 25 um below the first bump row,
  with no M8 strap below 21 um, so the current climbed narrow M7 straps.

Grid candidates were run through that check on copies of the databases:

=======================================================  ===================  ============
Top grid                                                 Slice pins VDD/VSS   Top cells
=======================================================  ===================  ============
first grid                                               9.78 / 8.21%         0.87%
mesh shifted to the die's edges                          4.75 / 4.96%         0.81%
and M8/M9 2 um, 1 um apart, 8 pairs per bump             1.91 / 2.31%         0.53%
and M9 5 um at 4 pairs, M7 every 5.4 um                  1.52 / 1.79%         0.49%
and M7 every 3.6 um (built as top-final-11)              1.40 / 1.67%         0.48%
M8 and M9 both 2 um, 1 um apart, 8 pairs, M7 every 3.6   1.55 / 1.87%         0.48%
the same with M7 every 2.7 um over the slices            1.44 / 1.73%         0.47%
=======================================================  ===================  ============

These figures come from grids merged into a copy of the routed top. Built by the flow with M7 every
2.7 um over the slices only (top-final-12), the grid read 1.47% (VDD) and 1.83% (VSS) at the slice
pins, a miss, and with M7 pairs every 2.268 um over the slices, the least pitch that the grid
generator takes for them (top-final-13), 1.40% and 1.74%.

The two last rows follow the DRC run below: the kit allows M9 straps of at most 2 um.

With M7 every 3.6 um over the whole die (top-groute-10), the top's global route stopped at -33 ps
against the flow's floor of -30 ps, on the request lanes to slices 0 and 4, which run the length of
the spine (507 edges short of tracks after the first routes, 22 at the end). M7 now comes every
3.6 um over the slices only, from the slices' own grid, and every 10.8 um elsewhere, which routed
with 5 edges short and -11 ps at global route (top-final-11). The slice's macro M5 straps went from
every 2.16 um to every 1.08 um, which took the slice, fed only at the M7 crossings, from 0.77% to
0.44%.


M9 straps wider than the kit allows
===================================

The DRC group on top-final-11 (run drc-top-11, 34 minutes on 292 of the 1,458 windows) failed on
one rule that stock blocks do not break:

::

    fail rule/M9.W.5 83 of 'Max. width of M9 : 2000nm' at (257.00, 131.88) in ashland_qm, ...

The 5 um M9 straps had been chosen from the drop analysis alone, on a wrong reading of the deck.
M9 now has 2 um straps, 1 um apart (the least spacing of straps 1 um or wider), eight pairs per bump
pitch, like M8, and M7 comes every 2.268 um over the slices to make up for the lost M9 metal (see
the table above). The slice, fed at these crossings, reads 0.44% (VDD) and 0.33% (VSS).

A reset synchronizer's bypass remapped
======================================

The crossing check of the release run on top-final-11 failed on the raw core reset:

::

    fail reset/core_rst_n: core_rst_n to u_ingress.main_valid_q[0]: stage 1 of 2
    (u_ingress.main_valid_q[0]) must feed one flip-flop of its own clock and nothing else, ...

Setup repair at placement had remapped the west reset synchronizer's scan bypass gate into the
logic behind it (``remap15086`` to ``remap15088`` in place of the net
``u_west_reset.scan_reset_n``), so that the raw ``core_rst_n`` seemed to reach the ingress
registers' data inputs in functional mode, and the check took those registers for a synchronizer.
Synthesis already keeps these nets for the same reason; placement now keeps them too (five nets at
the top, two in the slice), and setup repair can no longer remap around them.

Flat timing on the final layouts
================================

The flat timing of the top with every slice copy (``make flat-timing``, on top-final-13 and
slice-route-7, the layouts of the release) fails in two ways, both listed in ``signoff/pending``:

::

    ashland_qm: capture slow setup, worst slack -0.8 ps, total negative slack -1.6 ps, 2 violating endpoints
    Found 8 unannotated drivers.
     u_slice0/_33679_/Y
     ...

* In ``capture`` at SS, two paths from ``core_rst_n`` through the scan-mode reset bypass reach
  ``u_slice3/u_queue_state.count_q[7][9]`` and ``[7][10]`` 0.8 ps after the port's one-period
  budget, through the counter's AO33 chain inside the slice. The top's own timing against the
  slice's Liberty views passes in every mode and corner, and so does the slice's, each against its
  own share of the budget; only the sum misses. ``func``, ``shift`` and ``bist`` pass flat at SS
  and FF (setup 0 ps at a lockup latch that borrows, hold \+7.7 ps).
* In every slice one inverter (``_33679_``) drives a net whose only load setup repair removed in
  the tree or routing stage, so the net has no wire and no parasitics, and the check counts it as
  an unannotated driver. The inverter drives nothing.

Neither was fixed before the release: each fix changes the slice's layout, and with it both whole
sign-off runs (about 80 minutes).

The core reset's share of the period
====================================

Cause. The slice bounded ``core_rst_n`` by one period from its own pin, and so did the top from
the top's pin. In scan mode the slice's reset bypass carries the reset into the synchronous resets
of its registers, so the flat path is the top's distribution plus the slice's path, against one
period. The slice's timing view states the slice's bound as a setup check against its clock pin
(826 ps at SS, falling), less the slice's own clock latency, and the top's bound leaves latency out,
so the top's check against the view was about one slice clock latency more lenient than the flat
path. Flat timing (``make flat-timing``), which times the whole path, was the only check that saw
it.

Fix. The slice now leaves the top 280 ps of the period (``reset_outside`` in the slice's port
constraints): paths from ``core_rst_n`` to the slice's registers are bounded by 896 ps, and paths
to its outputs keep the outputs' budgets. The top's distribution to the farthest slice took 234 ps
(with the input's 21 ps) on the release layouts. Synthesis and repair shortened the slice's longest
reset path from 918 ps to 704 ps against the new bound. The flat timing script now also prints the
worst path from ``core_rst_n`` to a register in each mode.

Dead drivers. Setup repair in the clock tree stage took the last load off one inverter in the slice
(``_33679_`` on the release layouts, ``_34032_`` on the new ones), and the router gave its net no
wire. Every stage that repairs (placement, the clock tree and the global route) now drops each
combinational cell whose outputs drive nothing, and then what that leaves driving nothing
(``flow/dead_logic.tcl``); the clock tree stage dropped one cell.

======================================  ======================  ======================
Figure                                  release (flat-release)  slice-route-9, top-final-15
======================================  ======================  ======================
capture, SS, worst setup slack          -0.8 ps (2 endpoints)   0 ps, no violation
core reset to a register, capture, SS   -0.8 ps (u_slice3)      \+186.5 ps (a top register)
slice alone, core reset to a register   \+235 ps at 1,176 ps    \+169.9 ps at 896 ps
drivers without parasitics              8                       0
worst hold, FF, any mode                \+7.7 ps                \+12.5 ps
======================================  ======================  ======================

The setup slack of 0 ps is a lockup latch that borrows, as before; the flat figures are from
``make flat-timing`` on slice-route-9 and top-final-15.

Scan links moved after placement
================================

The first layouts with the new reset share (slice-route-8 and top-final-14, not committed) passed
flat timing, but the top's floorplan and scan check failed:

::

    ashland_qm: MISS chain links   2 links not as listed {30: scan_lockup_30_68/D from pin
      rebuffer16802 Y} {31: u_alloc_path.g_lane\[7\].u_fifo.entry_q\[0\]\[7\]$_DFFE_PP_/SI from pin
      rebuffer16420 Y inverted}
    ashland_qm: MISS chain hops    longest 53.3 um (u_ring_node.skid_q\[50\]$_DFFE_PP_ to
      u_ingress.queue_entry_q\[7\]\[7\]\[1\]\[9\]$_DFFE_PP_), limit 40 um

Cause. Placement put back the scan links that its setup repair had moved, but setup repair at the
global route moved two more, one behind an inverter, and nothing put those back. Placement's
restore also stopped on a scan output whose port net is kept on its buffer. The long hop was the
junction between the ring clock's 199 scan flops and the core loop: the ring group was ordered as
an open greedy tour from its westmost flop, so its two ends lay far apart, and no place in the core
loop was near both.

Fix. The restore is now one procedure (``flow/scan_links.tcl``) that placement, the clock tree stage
and the global route each run after setup repair. A restored link goes onto the output of the
previous element, or of the port's buffer, with buffers allowed in between; slew repair then
buffers the restored wires again, sizing recovers setup, and a second pass must find nothing to
restore. The stitcher orders each other-clock group as a closed tour, opens it at one of its
shortest hops, and splices it where the longer of its two junctions is shortest.

=====================================  ======================  ======================
Figure                                 top-final-14            top-final-15
=====================================  ======================  ======================
links not as listed, top               2                       0
links restored (place, tree, route)    0, not run, not run     0, 0, 10
links restored in the slice            16, not run, not run    16, 25, 0
longest hop, top                       53.3 um                 32.9 um
longest hop, slice                     17.6 um                 17.6 um
=====================================  ======================  ======================

The slice's 25 links restored in the clock tree stage had been behind inverter pairs, which the
floorplan and scan check accepts; they now run straight or through buffers.

Slice utilization
=================

The release layouts (slice-route-9) left one miss of the project's own measure, which the
floorplan and scan check printed on the routed slice:

::

    qm_slice: MISS utilization   52.6% routed, between 51.5% and 52.5%

Cause. The die-area goal fixes the slice die at 120.42 x 108.00 um (13,005 um2 against 13,010).
The core inside it was 118.26 x 105.84 um, a margin of 1.08 um (four rows) on every side, and the
test points had added about 0.8 points to a core sized before them. The margin serves nothing
that needs four rows: the slice's pins sit on the die edge, its grid has no ring, and the top
keeps its own halo of 1.08 um around every slice, so that the top's cells stand at least that far
from a slice's edge whatever the slice's margin.

Fix. The slice's margin is three rows, 0.81 um (``qm_slice_CORE_MARGIN`` in ``flow/config.mk``;
the top keeps 1.08 um), and its core fills the same die: 118.80 x 106.38 um, 12,638 um2 against
12,517. The die, the top's floorplan and the slices' places are unchanged.

A first layout on the new core (slice-route-10, not kept) came out at 52.2% routed, but its whole
sign-off run (signoff-slice-10, stopped after the slack group had failed) missed hold by 0.1 ps at
FF in ``shift`` and ``capture``:

::

    fail hold/shift/FF: -9.7e-05 ns (at least 0), bist_mode to u_ram_alloc0.u_macro/ren_in;
      1 of 17744 endpoints miss, by 9.7e-05 ns in all

Cause. The port budgets count from the register whose clock arrival lies nearest the mean, and
that register is chosen when the constraints are read. The routed repair read them before the
extracted wires, so it chose a register that arrives at 91.5 ps at FF, where sign-off's register
arrives at 79.2 ps: every input's hold looked 12 ps better to the repair than to sign-off, and
this path, from the BIST select input to a macro's read enable, had 14.3 ps in the flow. The same choice had made setup at SS look 13 ps worse (+5.2 ps in the
flow against +17.6 ps at sign-off).

Fix. The routed repair reads the constraints once the extracted wires are in, and reads the wires
again after the port loads (``flow/eco.tcl``); the hand-off constraints are written the same way.
The flow's figures now follow sign-off's.

=====================================  ====================  ====================  ====================
Figure                                 slice-route-9         slice-route-10        slice-route-11
=====================================  ====================  ====================  ====================
slice core                             118.26 x 105.84 um    118.80 x 106.38 um    118.80 x 106.38 um
routed utilization                     52.6% (miss)          52.2%                 52.2%
placed utilization                     52.2%                 51.7%                 51.7%
flow, routed setup SS                  \+5.6 ps              \+5.2 ps              \+18.3 ps
flow, repaired hold FF                 \+15.4 ps             \+14.3 ps             \+15.9 ps
sign-off setup, all modes              \+18.8 ps             n/a                   \+17.6 ps
sign-off hold, all modes               \+3.5 ps              -0.1 ps (fail)        \+15.2 ps
sign-off drop, VDD and VSS             0.36%, 0.35%          n/a                   0.30%, 0.25%
fed at the top's M7 crossings          0.42%, 0.42%          n/a                   0.35%, 0.35%
longest chain hop, slice               17.6 um               12.8 um               12.8 um
=====================================  ====================  ====================  ====================

The sign-off figures of slice-route-9 are signoff-slice-9's, those of slice-route-11 are
signoff-slice-11's; the drop at the crossings is ``make ir-drop-bist`` on each layout. The top was
laid out again on the new slice views (top-final-17); its figures are in the run table.
