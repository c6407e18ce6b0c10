===========
Release 1.4
===========

Release 1.4 lays both levels out again from RTL that mends the holes in ``sched_req_ready`` of
release 1.3. Its release run is commit d8811c1, checked out afresh into an empty folder with an
empty build folder and built by one ``make signoff RELEASE=1`` (started 08:29 on 2026-12-26, ended
09:53 with ``sign-off passed``, 85 minutes). The final DEFs of the run have the same checksums as
those of the working build of commit 7685631, on which the records below ran.

Both levels give **SIGNOFF PASS** under the release bars, and every script of the project's own that
``make signoff`` runs passes. Release 1.4 is signed off by this run and replaces release 1.3 (commit
4ae0a74).

The fault and its mend
======================

Release 1.3 decided that an engine might be idle when a request let in now claims its grant slot if
the rest of its packet and its count of waiting packets came to at most five, so every waiting
packet counted as one cell. While every port of a slice streams long packets, nearly every engine
then looked close to idle, the walk arbiter planned a hole in almost every cycle, and
``sched_req_ready`` stayed low far longer than a packet. The engine now adds the real length of its
current packet and of each waiting packet, each counted up to six cells, and takes itself as
possibly idle at four cells, or five when the grant register serves it in that cycle, because a
request decided in cycle *c* claims the grant slot at *c*\ +5. The dead-engine and bad-link terms of
release 1.3 stay as they were.

The new part of the bench's ``hot_port`` run (section Scheduler requests and queue status of the
interface) sends 36-cell packets from four sources into random ports of slice 3, with every
threshold of that slice open, starts the scheduler after 600 cycles with a request for a random
nonempty queue of a ready port in every cycle, and fails when ``sched_req_ready`` stays low for
more than 40 cycles in a row over 3,000 cycles.

=========================================  ==================  ==================
hot_port, slice 3, 3,000 cycles            release 1.3 RTL     release 1.4 RTL
=========================================  ==================  ==================
longest run with ``sched_req_ready`` low   48 cycles (FAIL)    38 cycles
cycles with ``sched_req_ready`` low        1,687               1,564
cells sent                                 2,994               2,994
=========================================  ==================  ==================

The interface's figure of 40 cycles comes from the longest run over many seeds of the ``hot_port``
run, each run alone with ``+seed=N`` (runs holes-seeds-1.3, holes-seeds-tri and holes-seeds):

====================================================  =====  ==================================
RTL and parameters                                    Seeds  Longest run, cycles
====================================================  =====  ==================================
release 1.3, default parameters                       64     4 to 107, median 59
release 1.3, ``NODE_ID`` 63 and ``VOQ_DEPTH`` 3       40     4 to 107, median 54
trial mend with a bound of five cells, default        64     4 to 46, median 42
release 1.4, default parameters                       64     35 in 56 seeds, 36, 37, 38 (three
                                                             seeds), and 4 and 8 in two seeds
release 1.4, ``NODE_ID`` 63 and ``VOQ_DEPTH`` 3       64     35 in 62 seeds, 38 once, 4 once
====================================================  =====  ==================================

The seeds with 4 and 8 cycles never had all eight ports streaming at once. The trial mend, which
was not committed, counted the waiting packets at their length but kept release 1.3's bound of five
cells whether or not the engine was served, and its runs of 42 cycles were five grants eight cycles
apart. The parameter copies set ``NODE_ID`` and ``VOQ_DEPTH`` in a scratch copy of the RTL, and
the ring master's node address with them. No assertion fired in any of these runs.

Layout
======

The top's synthesis reads the slice's timing views, so a new slice gives a new top netlist. Against
the slice of the mended RTL the top came to 43,887 cells (44,737 in release 1.3), and at a
placement density of 0.60 the placer piled the ingress queues into the spine above the second slice
column. Global routing then stopped with 523 gcell edges short of tracks (run top-groute-060, on the
trial mend). Two trials located the cause: with the release 1.3 slice's timing views and the new
slice's pins the top routed, and with the release 1.3 pins and the new timing views it overflowed
as before. Routability-driven placement left the placement unchanged. At a density of 0.55 the
ingress queues spread along the spine, and the top routed clean (run top-route-055).

The cells that count what each engine holds add about 870 cells and 68 um2 of synthesized area to a
slice, which takes the block to 232,225 cells, buffers and ties aside, over the 227,000 that release
1.1 set (225,789 in release 1.3). The routed slice came to 52.8% in the core of release 1.3, against
the 52% that ``make check-routed`` holds to half a percent (run record-slice-18, whose other checks
all passed). As in release 1.3 the die stays 120.42 x 105.84 um and the slice's own core margin
shrinks, from two rows to one, so the core grew to 119.88 x 105.30 um. The slice then routed at
52.3% (run slice-route-m1).

Sign-off runs
=============

================  ==============  ===========================================================  ========
Run               Configuration   Verdict                                                      Time
================  ==============  ===========================================================  ========
signoff-slice-18  qm_slice        SIGNOFF PASS with ``--release``, 28 passed (lock, frozen,    17 min
                                  antenna, rebuilt, levels and faults not applicable)
signoff-top-11    ashland_qm      SIGNOFF PASS with ``--release``, 29 passed (lock, frozen,    49 min
                                  antenna, rebuilt and faults not applicable)
================  ==============  ===========================================================  ========

The lock check was not applicable in the clean checkout, which has no locked copies beside it to
compare; it passes in the working checkout. Both runs passed ``record`` (24 of 24 figures within 2%
of the working runs record-slice-19 and record-top-12).

==============================  ======================  ======================
Figure                          signoff-slice-18        signoff-top-11
==============================  ======================  ======================
cells, buffers/ties aside       23,543                  43,881 (232,225 with
                                                        the slices)
synthesized cells               23,606                  43,915
setup slack, worst              \+2.9 ps                0 ps (lockup latch)
hold slack, worst               \+12.1 ps               \+9.1 ps
timed endpoints                 57,177                  141,938
power at the workload           42.4 mW                 357.9 mW
static drop                     0.24%                   1.48%
coverage, lines/branches        100% / 99.4%            100% / 99.5%
mutants, all/control            96.7% / 90%             93.3% / 85%
longest hole, hot_port          38 cycles               38 cycles
bench time                      34.8 s                  36.0 s
DRC                             0 (36 of 143 windows)   0 (292 of 1,458
                                                        windows)
==============================  ======================  ======================

The figures were recorded (``--record``) by the working runs record-slice-19 and record-top-12 on
commit 7685631, whose layouts are those of 8d0f164, and both of those runs passed every check. Under
the release bars only the main bench counts for mutants: slice 10 and 92 survive and are proved equal
to the RTL where it is used, and slice 98 survives and is caught by the extra bench; at the top,
top 24 survives and is proved equal to the RTL where it is used, and top 2, 97, 103 and 108
survive and are caught by the extra bench, as in release 1.3.
Excerpts of the release runs are in ``signoff/qm_slice.txt`` and ``signoff/ashland_qm.txt``.

Project scripts
===============

The scripts ran beside the sign-off runs, the drop scripts, the power split and the gate copies
after them, and the proofs on surviving mutants in a lane of their own from the start:

=============================  =======  ==========================================================
Script                         Result   Figures
=============================  =======  ==========================================================
``check-routed``               pass     slice 52.3% routed, hops 11.8 um slice, 31.9 um top, SLVT
                                        6.8% and 13.2%, 64 chains, 136 lockup latches
``flat-timing``                pass     all four modes at SS and FF: setup 0 ps (a lockup latch that
                                        borrows), hold \+10.1 ps; gate enables \+138.9 ps (setup),
                                        \+63.6 ps (hold); ``scan_en`` at every gate 746.5 ps
``clock-groups``               pass     slice 179.7 ps, top 347.7 ps mean register arrival at SS
``scan-enable-settling``       pass     450.5 ps in the slice, 661.2 ps at the top's gates, 260.3 ps
                                        to the slices' pins; the bad run fails on the slice with one
                                        gate's test enable on ``scan_mode``
``capture-enables``            pass     256 slice gates and 2,502 block gates can open in
                                        ``capture``; the bad copy fails on the BIST step gate
``enable-faults``              pass     enable faults 88.5% (slice) and 91.5% (top), data faults
                                        81.0% and 78.0%
``enable-faults-bad``          pass     the planted enable fault changes 370 and 95 unload bits, as
                                        counted
``chains``                     pass     definitions of both levels, every gate's test enable traced
                                        to ``scan_en``
``scan-shift``                 pass     8 and 64 chains, every element matched in each of 128 cycles
``bist-netlist``               pass     all 64 macros, March C- at 850 MHz through the TAP
``reset-unknowns``             pass     RTL and final netlists of both levels
``scan-capture``               pass     fault-free unload as the reference expects; the planted
                                        faults change the unload
``unit``                       pass     SEC-DED codes, link memory wrapper and clock gate; the
                                        gate's bench fails on both planted faults
``gate-activity``              pass     78.2% and 67.1% of the register clock edges removed
``mutant-proof``               pass     hole history (slice 92), next cell (the former top 107, 39
                                        minutes), BIST step (slice 10) and block count (top 24)
                                        proved
``ir-drop-bist``               pass     slice 0.30% VDD, 0.31% VSS fed at the M7 crossings, at the
                                        BIST load; top 0.67% and 0.83% at the workload (357.9 mW,
                                        against 350.5 mW at BIST)
``ir-drop-spread``             pass     slice pins 1.33% VDD, 1.74% VSS; the top's cells 0.43% and
                                        0.45%
``power-split``                pass     slice 4.70 mW without the macros, top 18.83 mW; the report
                                        cut short fails the split
``gate-copies``                pass     slice 267 gates with 11 copies, top 1,017 with 563; gated
                                        trees 6,526 and 45,056 um of wire, 0.31 and 3.55 mW
=============================  =======  ==========================================================

Excerpts of the final-netlist simulations are in ``release/scan_shift.txt`` and
``release/bist_netlist.txt``.

What was not run
================

* A DRC run on every window of either die, or on any draw beside the release one.
* The bad-input runs of the gate-level checks (``make gate-bad-inputs``) ran in the working build,
  not in the release run, and every planted fault failed its check.
* A proof that 40 cycles bound the hole while every port streams. The figure rests on the seeds
  above, and other packet lengths were not measured.
* The held-lanes and failed-link runs of the extra bench count toward the mutant figures only in
  working runs.
* No simulation with delays of the capture sequence; it rests on static timing and the dead cycle.
