=======================
First whole sign-off
=======================

The whole sign-off command ran first on the layouts of commit 86a4700 (slice-route-2 and
top-final-6). What it found, and what the project's own scripts found on the same layouts, led to
the changes below, and both levels were then rebuilt from synthesis and run again.

First runs
==========

Run signoff-slice-1 ran every check of ``qm_slice`` in 22 minutes and failed. Apart from rows of
``signoff/pending`` under which nothing failed any more, it found three faults:

- ``structure``: ``reg_wdata[30]`` and ``reg_wdata[31]`` are unread. No writable field of a slice
  register reaches bit 30, and bit 31 of the injection registers reads back the armed flag.
- ``gatesim``: every run failed on the final netlist with ``scan_out reads f2fbeafbfae3f2e3 outside
  scan``. The testbench required ``scan_out`` low, which holds only in the RTL, where the chains are
  not yet stitched. ``power`` and ``ir`` could not run, because they take their activity from the
  same run.
- ``record``: ``runs/signoff.csv`` did not exist.

Run signoff-top-pre timed and checked the top without the bench, coverage, mutant and DRC checks,
and was stopped after 55 minutes, before ``gatesim`` had ended. Its findings:

- ``crossings``: ``core_rst_n`` reached 8,302 registers in the functional and BIST modes. Synthesis
  had merged the reset synchronizer's scan bypass mux into the logic behind it. In the resulting
  ``OA222x2`` the raw reset stayed sensitized with ``scan_mode`` held at 0, although the function
  no longer depended on it. Flat timing had read the same false paths as setup misses of -292 ps
  (func) and -336 ps (capture).
- ``rtl``: the 64 slice scan inputs differ from the RTL, because the top's chain segments drive them,
  and 31 registers of ``u_block_occupancy`` stayed undecided beside that difference.
- ``electrical``: nine input ports (``enq_cell[72]`` and eight more) met logic with no buffer. Setup
  repair had hung the logic straight on the port nets.
- ``size``: 59,516 cells, buffers and ties aside, against 42,000.
- ``slack``, ``lvs`` and ``ir`` passed. The hand-off constraints and the drop script stopped where the
  layout tool flagged two slice scan inputs fed by equal registers (two top flops with tied data).

Changes
=======

=========  =====================================================================================
Commit     Change
=========  =====================================================================================
431badc    The reset synchronizer instances are kept whole in synthesis, so each bypass mux stays a
           mux of its own.
d893a69    The testbench no longer reads ``scan_out``, and the specification says why.
25e256f    The slice is sized for 5% growth, measured at about 6% with taps. The request registers
           hang 12 ps after the mean clock arrival, the port nets keep their buffers, and the top's
           M8 and M9 straps are 2 um wide, four pairs to a bump pitch.
b96b32b    The unread ring data bits are listed, the slices' scan inputs are listed as rewired, and
           coverage runs in CI.
67a8425    The top's scan snake is phased from each spine half's westmost column.
4cc2da3    The scan shift bench counts no shift cycle for the falling-edge TAP register.
=========  =====================================================================================

With the narrower slice the request lane first missed setup by 6.2 ps at SS. The path from
``sched_req_port[1]`` to ``u_request_skid.arrival_port_q[1]`` had the budget's reference register at
170 ps (late, derated) and the capture register at 130 ps (early, derated). Hanging the seven request
registers one repeater later gave +5.0 ps in the flow, and the reset synchronizer change then left
+0.7 ps at SS and 15.9 ps of hold at FF.

The narrower top die moved the west end of the scan snake, so that both spine halves began on an odd
column and the loop turned from the bottom of the spine to its top in one 46.9 um hop. Phasing the
snake from each half's first column brought the longest hop to 32.8 um.

The top's scan shift then failed on chain 8 (61 of 128 bits wrong, one cycle off). Since commit
ca944c3 a lockup latch open in the high phase stands ahead of the falling-edge ``u_tap.tdo_q``, which
therefore takes its rising-edge neighbour's new value half a cycle later and adds no shift cycle.
The design was right and the bench's count was wrong.

Second round
============

Run signoff-top-0 checked the top of commit 67a8425 and was stopped after 33 minutes, once the
rebuild for its findings had started. Bench, coverage, placement, grid, macros, LVS, gatesim,
parasitics, electrical, power, slack, corners and routing passed. It found:

- ``crossings``: the raw core reset still reached 8,302 registers. Kept whole, the synchronizer's
  bypass mux had again become an ``OA222x2`` with the redundant term. A ring_clk and a tck lockup
  latch fed slice scan inputs, and ``u_bist_ctrl.u_start_sync.first_stage_q`` fed a lockup latch
  where the tck group was spliced in.
- ``equiv`` and ``rtl`` could not run, because ``[[inserted]]`` ports name only top ports. The slice
  scan inputs are now held at 0 in those comparisons, since a slice reads them only while scan_en is
  high.
- ``ir``: 4.06% on VDD and 4.11% on VSS against 1.8%, at the node at which the analysis charges
  u_slice7's whole current, while the top's own cells read at most 1.75%. The pass of
  signoff-top-pre had charged the slices nothing, because the slice's workload run had failed.

Commit 85b778b gives the raw reset's scan-mode path a gate of its own (the AND of the raw pin and
``scan_mode``), and synthesis keeps that gate's net (f849849, 1faeb04). Commit 6b01055 keeps first
stages off the splice junctions and lists the slices' raw reset pins. Commits 44fb287 and b0b8cb2
end every top segment on a core clock flop; the first choice of flop made a 40.3 um hop, and choosing
it by the hops it makes gave 36.1 um.

Results
=======

===============================  =============================  =============================
Item                             Before (86a4700)               After (b0b8cb2)
===============================  =============================  =============================
slice outline                    123.77 x 111.51 um             120.42 x 108.00 um
slice routed utilization         48.7%                          51.8%
top die                          545.1 x 272.5 um               531.7 x 265.8 um
slice sign-off                   FAIL (3 faults)                PASS (signoff-slice-3)
slice setup, hold (sign-off)     +5.9 ps, +3.1 ps               +17.4 ps, +3.1 ps
top flat timing, func setup      -292 ps (from core_rst_n)      0 ps (lockup latch borrow)
top flat timing, hold            -3.0 ps                        +15.5 ps
longest top scan hop             37 um (top-final-5)            36.2 um
scan shift                       not run on that netlist        passes, 64 and 8 chains
drop at BIST load, slice         0.91% VDD, 0.58% VSS           0.74% VDD, 0.76% VSS
drop at BIST load, top           9.1% VDD, 12.1% VSS            5.3% VDD, 4.2% VSS
===============================  =============================  =============================

Run signoff-slice-2 of commit e100162 gave SIGNOFF PASS for ``qm_slice`` in 20 minutes, and
signoff-slice-3 of commit 44fb287, with the reset gate, passed again in 33 minutes on four threads.
Its excerpt is in ``signoff/qm_slice.txt`` of this folder. Its drop check feeds the slice over its
whole supply pins and passes, while the project's script, which feeds it only where the top's M7
straps cross, still misses the 0.6% share.

The top's drop at the BIST load is worst at the single node at which the analysis charges each
slice's whole current, and the top's own cells read up to 2.9%. Both stay listed in
``signoff/pending``.

Top run
=======

Run signoff-top-1 checked the top of commit b0b8cb2 on eight threads. After 53 minutes the machine's
out-of-memory handler ended it, while a CI run shared the machine; its main process then held 28 GB.
Lock, design, structure, bench, placement, coverage, equivalence, grid, macros, gatesim, parasitics,
electrical, corners, slack (setup 0 ps at a lockup latch that borrows, hold +14.1 ps at FF), power,
LVS, the RTL comparison and mutants had passed, and size was open as listed (60,295 cells).

Crossings failed once more. The raw core reset reached 1,340 registers that take the slices'
handshake outputs. Each slice gates those outputs with its reset, so that no port accepts a transfer
in reset, and in scan mode that reset is the raw pin. The slice's timing view keeps those arcs, and
case analysis at the top cannot close them inside the view. Flat timing across both netlists, with
``scan_mode`` held at 0, finds no such path. Commit 8b3a8d4 lists the registers with that reason.

The remaining groups then ran with ``--only`` (signoff-top-1b). Crossings, with the new entry, and
routing pass. The drop at the workload misses as listed in ``signoff/pending``. The clock,
constraint and exception audits and DRC had not ended when the work stopped, DRC after 95 of the
die's 292 windows in 70 minutes, and the levels and record checks did not run. Each stands in
``signoff/pending`` as not finished, and the next whole run of the top must not share the machine.


Runs of record
==============

The layouts were rebuilt by ``make`` on a new machine from the committed files, and came out the
same: the slice's run signoff-slice-4 (commit 281a8ea) gave the figures of signoff-slice-3 to the
last digit, and the top's slack and hold did not move.

A whole top run needs about 45 GB at its peak, with the command's main process at 30 GB beside a
proof of 12 GB. On the new machine's 48 GB, a first attempt that shared the machine with the end of
signoff-slice-4 was ended by the out-of-memory handler after 17 minutes. With a 40 GB swap file the
next one, signoff-top-2, ran alone to its end in 70 minutes on six threads. It failed only on the
seven pending rows of the groups that had not finished before (DRC, the clock, constraint and
exception audits, levels and record), all of which now passed. Commit d6446af removes those rows.

Two later top runs were stopped and decided nothing. The first had read a bench that was being
extended for the surviving mutants (commit a87552e), so its groups did not all run the same bench.
The second shared the machine with signoff-slice-5, which empties the slice's folder when it starts.
The top then found no power for the slices and charged them nothing, so its drop check passed on
the top's own current alone. The slice's run must therefore end before the top's starts.

Run signoff-slice-5 (commit 6dafd0f) passes, with the figures of signoff-slice-4. Run
signoff-top-3 (commit 6dafd0f, alone, seven threads) ends SIGNOFF OPEN in 45 minutes. Every check passes but
the two that stand in ``signoff/pending``:

================  ===========================================================================
Group             Result
================  ===========================================================================
slack             passes in all four modes at SS, TT and FF (setup 0 ps at a lockup latch
                  that borrows, hold +14.1 ps)
drc               passes on the 292 of the die's 1,458 windows that the command draws; 240,285
                  markers lie in 17 rules that stock blocks break too, and are not judged
levels            passes, on signoff-slice-5
mutants           passes; 94 and 107 still survive, and 90 is killed (``runs/mutants.rst``)
power             411 mW at the workload, each slice counted with the 47.9 mW of its own run
size              open: 60,295 cells against 42,000
ir                open: 4.05% on VDD and 4.11% on VSS against 1.8%, at the node at which the
                  analysis charges the whole current of ``u_slice7``
================  ===========================================================================

The other groups (lock, design, structure, bench, placement, crossings, equivalence, coverage, LVS,
grid, gatesim, macros, parasitics, electrical, corners, the RTL comparison, the clock, constraint
and exception audits, routing and goals) pass. The run wrote the top's figures to
``runs/signoff.csv``, and ``runs/signoff/ashland_qm.txt`` holds an excerpt of its report.

The project's own scripts ran again on the rebuilt layouts at commit 6ac7e5a, with the figures of
the first layouts: the floorplan and scan check passes at both levels (longest hop 36.2 um at the
top, 13.4 um in the slice), flat timing passes in all four modes (setup 0 ps, hold +15.5 ps), scan
shift passes on 8 and 64 chains, netlist BIST on all 64 macros, no control output is unknown after
reset, and each of these fails on its bad input. The slice's drop at the BIST load misses again
(0.74% on VDD and 0.76% on VSS), and because make stops there, the top's drop at the BIST load was
not run again. Its figures (5.3% and 4.2%) come from the first layouts.
