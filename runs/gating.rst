====================================
Clock gating and register polarity
====================================

This record follows release 1.1 from release 1.0.2 (commit b53acf0): the clock gates, the
inverters behind the flops, the layouts that the gates forced, and the figures before and after.

The gates
=========

Release 1.0.2 had no clock gate, so every register that held its value did so through a
recirculation multiplexer in every cycle. Release 1.1 puts 248 gates into each slice, over 4,570 of
its 5,534 flops, and 454 into the top, over 11,790 of its 14,380 flops (the plan's section Clock
gating lists the groups and their enables). ``make gate-activity`` runs the locked bench's workload
test on the RTL with a monitor in every gate and weighs each gate's closed cycles by the flops that
the synthesized netlist hangs behind it:

===================================================  =====  ======  ===========
Group                                                Gates  Flops   Closed
===================================================  =====  ======  ===========
slice: queue state head, next, tail and count          128   1,760  97 to 99%
slice: link memory write legs                            8   1,080  73 to 96%
slice: dequeue place records and current packet         48     808  93 to 100%
slice: free-cell ring ends and issued pointers          36     380  66 to 100%
slice: open packets, counters, lookup and BIST          28     542  55 to 100%
slice, all gated flops                                 248   4,570  93.9%
slice, share of all flops' clock edges removed               5,532  77.6%
top: ingress queue entries                             256   8,192  87 and 100%
top: admission stages, ports and output entries        104   2,136  12 to 100%
top: grant records                                       8     344  12.3%
top: register words, counters, BIST results, bridge     86   1,118  32 to 100%
top, all gated flops                                   454  11,790  82.0%
top, share of all flops' clock edges removed                14,380  67.2%
===================================================  =====  ======  ===========

The workload runs every source near full rate, so the pipeline-stage gates of admission and the
grant records are open in most cycles. The ingress queues' last entries never fill in it.

Each group's enable is the OR of the conditions under which release 1.0.2 loaded a new value, so the
locked bench passes with every figure unchanged (bench cycles 9,605, enqueue and dequeue 1.00 cell a
cycle, idle request to first cell 5 cycles). A few top groups that nothing reads while their valid is
low now hold instead of loading, which a side-by-side run of both releases' ingress unit showed at
no port (the review's case G6).

The inverters behind the flops
==============================

ASAP7's flops and scan flops have only an inverted output. Synthesis keeps each register's stored
value equal to the RTL's, for the register-by-register comparison at sign-off, and so puts an
inverter behind a flop wherever the true value is read. In the slice of release 1.0.2, 3,629 flops
drove such an inverter. Three ways were tried at the slice:

================================================  ======  =========  ===========  ===================
Synthesis of the gated slice                      Cells   INV on QN  Area (um2)   Comparison with RTL
================================================  ======  =========  ===========  ===================
polarity kept (the flow's setting)                23,805  2,857      5,696.9      passes
registers free to store the complement            21,981  2,713      5,348.2      fails: 3,708 registers
polarity kept, AOI22xp33 and OAI22xp33 allowed    23,954  2,046      5,474.6      passes
================================================  ======  =========  ===========  ===================

Storing the complement is what synthesis does only when registers may also merge and vanish, and
the sign-off comparison with the RTL then fails on 3,708 registers' next states (the register kept
under one name holds the complement of the RTL's). Allowing the two fractional inverting gates, which
the kit bars with the rest of its fractional drives, folds about 800 inverters into the selects but
adds cells, so it serves area and not the cell count.

Most of the inverters that stayed drove a macro pin directly: the write address, data and mask
registers of each link memory wrapper, 1,088 a slice. The wrapper now registers the complement of
each, so the flop's inverted output drives the pin, and the inversion moves into the write leg's
select. That took the slice from 23,378 to 22,339 cells. The other inverters behind flops (about
1,800 a slice and 7,400 at the top) feed selects whose inverting form the kit has only in the
barred drives, and they stay.

The comparison with the RTL
===========================

Once every element of a per-queue array took a gated clock of its own, the sign-off comparison
with the RTL could not read the RTL any more:

::

    ERROR rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The arrays read as memories with one write port per gated clock. Each gated group now keeps its
register in its own generate block (``u_queue_state.g_queue[3].head_cell_q``, and so on for the open
packets, place records, ring ends, counters and issued pointers), and the arrays that the logic
reads are wires. The comparison then passes at the slice (signoff-slice-13), and the project's
mutant proof and scan capture bench follow the new names.

Layout
======

The slice took the gates without trouble: its first layout routed without a fault and repaired to
positive slack at every corner. The top did not, and the trials below were run on copies of the
build before the fix went into the flow (commit column ``trial``):

====================  =========================================================  ==============================
Trial                 Layout                                                     Result
====================  =========================================================  ==============================
top-groute-g1         gates as synthesized, density 0.60                         78 global-route overflows
top-groute-g2         density 0.50                                               97 overflows
top-groute-g3         the wide clock rule off the nets behind gates              1,187 overflows
top-groute-g4         gates split by place at 40 um, density 0.50                37 overflows
top-route-g5          gates split at 25 um, density 0.60                         no overflow, 114 router faults
top-final-g6          and one free site beside every top cell                    routed clean
top-groute-g7         new slice outline, square-ish (spine 45.1 um)              -50 ps at global route
top-groute-g8         gates split at 40 um                                       183 overflows
top-route-g9          two free sites beside each gate only                       1,667 router faults
top-route-g10         as top-groute-g7 past the slack floor                      7,714 faults after 3 rounds
top-final-18          slice at the width of release 1.0.2 (spine 49.8 um)        routed clean, repaired
====================  =========================================================  ==============================

The overflows lay in a strip of the spine about 15 um wide, on the horizontal layers:

::

    M4             1303191        564116           43.29%             1 /  0 / 55
    Total          8466870       2136638           25.24%             3 /  0 / 97
    [ERROR GRT-0116] Global routing finished with congestion.

The flops behind one ingress entry gate lie where their bits' logic is, spread over about 150 um of
the spine, so the 256 trees behind those gates ran east and west across it. The tree builder also
gave each gated tree's upper nets its double-spaced rule (956 such nets, against 33 in release
1.0.2). Two fixes went into the clock tree stage: the double-spaced rule stays on the main tree,
and a gate whose flops span more than 25 um is copied by place before the tree is built, each copy
on the same enable and test enable and serving one local part. At the top 300 gates split into
1,535 more copies; in the slice 7 gates into 23.

The router then left spacing faults beside an M5 strap that did not fall:

::

    [WARNING DRT-9910] 114 violations are left after 4 rounds; this layout does not close.

One free site on each side of every top cell cleared them, where two sites beside the gates alone
left 1,667 by the clock root. Every top cell is padded.

The slice's first derived core (116.80 x 104.49 um) routed at 52.6%, outside 51.5 to 52.5%; each
side grew by 0.6%. With that square-ish slice the top's die shrank to 526.5 x 263.3 um and its spine
to 45.1 um, and the padded, gated top no longer routed there: its request lanes read -50 ps at global
route, and past the floor the router left 7,714 faults after three rounds. The slice now keeps the
width of release 1.0.2 (core 118.80 x 104.22 um, 51.9% routed), so the top keeps its die of 531.7 x
265.8 um and its spine grows to 49.8 um. It then routed without a fault or an overflow.

Before and after
================

Release 1.0.2's figures come from its release run (signoff-slice-12 and signoff-top-6), release
1.1's from signoff-slice-13 and record-top-18 on the layouts slice-route-12 and top-final-18 (commit
d1bd4b8). Power is the sign-off power report at the workload, split by kind of instance by ``make
power-split`` (the top's figures are its own cells, the slices aside). Cells are those of the
synthesized netlists, buffers and ties aside; clock gates count twice at the top, as synthesized
and as placed with their copies by place.

=============================================  ===============  ===============  ===============  ===============
Figure                                         Slice 1.0.2      Slice 1.1        Top 1.0.2        Top 1.1
=============================================  ===============  ===============  ===============  ===============
cells, buffers and ties aside                  25,917           22,253           60,049           44,228
flops                                          5,534            5,534            14,382           14,382
clock gates, synthesized and placed            none             248 and 271      none             454 and 1,989
cell area (um2)                                4,319.5          4,148.9          10,766.6         10,177.5
routed utilization                             52.2%            51.9%            n/a              n/a
die (um2)                                      13,005           12,745           141,344          141,344
power at the workload (mW)                     48.17            42.21            27.91            18.89
  registers                                    5.94             1.76             15.28            5.49
  clock gates                                  none             0.14             none             1.60
  clock tree                                   3.30             1.74             8.53             7.83
  other logic                                  1.26             0.89             4.10             3.97
  link macros (their Liberty)                  37.68            37.68            n/a              n/a
power without the macros (mW)                  10.49            4.53             27.91            18.89
setup slack, SS (ps)                           \+17.6            \+3.6             0 (lockup)       0 (lockup)
hold slack, FF (ps)                            \+15.2            \+11.0            \+13.4            \+1.0
clock insertion, SS (ps)                       136.0            167.4            333.1            346.8
clock skew / port skew (ps)                    22.4 / 14.7      30.7 / 16.1      24.0 / 18.4      48.6 / 27.9
static drop VDD / VSS at sign-off              0.30% / 0.25%    0.28% / 0.28%    1.40% / 1.69%    1.29% / 1.48%
SLVT share                                     5.9%             6.7%             8.7%             12.8%
=============================================  ===============  ===============  ===============  ===============

The block holds 222,252 cells, buffers and ties aside (8 x 22,253 + 44,228), against 267,385 in
release 1.0.2: 16.9% fewer, under the target of 227,000. A slice draws 4.53 mW without its macros
(target 7.9 mW, release 1.0.2 10.49 mW) and the top 18.89 mW (target 20.9 mW, release 1.0.2 27.91
mW), so the block draws 356.6 mW at the workload against 413.2 mW.

``make clock-groups`` gives the registers' clock arrival at SS in ``func`` by group. In the slice
the ungated registers arrive at 182.9 ps on average and the gated ones at 184.0 ps, within 24.1 and
37.5 ps of spread (release 1.0.2: all at 147.7 ps, 26.0 ps spread). At the top the ungated
registers arrive at 340.0 ps and the gated ones at 347.0 ps, within 42.7 and 44.7 ps. The gates and
their sub-trees add about 30 ps of insertion in the slice, so the top's tree is that much deeper to
meet the slices' registers; the port budgets count from the mean arrival, so they move with it.

The slice's setup slack fell from 17.6 to 3.6 ps: the gates' enables end one tree level above their
flops, and the gating checks now bound the slice's deepest paths. The slack is positive at every
corner and mode at sign-off, and flat timing across the hierarchy passes in all four modes at SS and
FF.

What stays open
===============

* Scan does not observe the gates' enables: in ``capture`` every gate is open (the review's case G2).
* Five mutants survive the locked bench: slice 98 (the count after a truncation, queue 25), top 2
  (a write-mask bit of a walk copy, which SEC-DED corrects), top 97 and 108 (place writes of a
  dequeue engine with four waiting requests) and top 103 (the tail after a failed next-packet link,
  slice 6 queue 18). The extra bench of ``tests/mutants/`` catches all five, but the release bars
  count only the locked bench, so a release run still lists them. Top 25 (the block count's top
  bit) is unreachable by argument, not by proof. Both levels meet the mutant bars with the locked
  bench alone (slice 29 of 30 and 18 of 20, top 28 of 30 and 17 of 20).
* The slice's survivor 10 (the BIST sequencer's step after the last element) is proved equal to the
  RTL on every output that the link memory wrappers use in BIST; that the wrappers read the address
  nowhere else rests on reading their RTL.
* About 1,800 inverters per slice and 7,400 at the top still stand behind flops, where a select
  reads the true value and the kit's inverting selects are barred.
