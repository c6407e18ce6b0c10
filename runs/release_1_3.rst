===========
Release 1.3
===========

Release 1.3 lays both levels out again from RTL that mends six faults of release 1.2, with every
clock gate's test enable on ``scan_en`` in ``rtl/`` itself. Its release run is commit 4ae0a74,
checked out afresh into an empty folder with an empty build folder and built by one ``make signoff
RELEASE=1`` (started 02:31 on 2026-12-26, ended 03:51 with ``sign-off passed``, 80 minutes). The final DEFs of the run have the same
checksums as those of the working build of commit c7f5005, on which the records below ran.

Both levels give **SIGNOFF PASS** under the release bars, and every script of the project's own that
``make signoff`` runs passes. Release 1.3 is signed off by this run and replaces release 1.2 (commit
94eedad).

The faults and their mends
==========================

Each mend was checked against a test of the project's bench that failed on the RTL before it (the
bench runs ``admission``, ``resets``, ``hot_port``, ``ecc`` and ``bist``), and the six mends were
integrated in one RTL. The story of each is in its commit message.

==========================================  =====================================================  ==========================================
Fault                                       Before the mend                                        After
==========================================  =====================================================  ==========================================
block threshold after the counter passed    block counter 960 against 611, 7 of 8 packets          576, only the first packet admitted; a
it                                          admitted                                               stream stays within the threshold plus 512
write or read met by a core reset           77 errors in each resets run (first: a write met at    52 of 62 requests met a core reset before
                                            offset 26 lost, the threshold reads 512)               their response left, every write made and
                                                                                                   every read with the value after the reset
one queue of one-cell packets               ``qstat_port_ready`` low in 40 of 240 cycles, 0.833    high throughout, 1.00 cell per cycle
                                            cells per cycle
``first_cell_bound`` under legal traffic    the assertion fails about 6 cycles after the first     no failure; the cut packet leaves one cell
                                            request (input B)                                      with ``deq_end`` and ``deq_error``, the
                                                                                                   one-cell packet leaves whole
TAP update edge                             the lanes fall 13 core cycles after the falling edge   4 to 5 cycles
                                            of ``tck`` in Update-DR, against a bound of 5
clock gate copies                           1,302 top copies 213 um from their flops after         1,306 copies 0.4 um from their flops (on the
                                            legalization                                           same placement); see ``gate_copies.rst``
==========================================  =====================================================  ==========================================

Three changes of the flow followed from the new RTL and the mended tree stage:

* The fifth request place of each engine adds 160 flops and 8 gates to a slice, and the routed
  slice came to 52.8% in release 1.1's core, against 52% held to half a percent by
  ``make check-routed``. The slice's own core margin went from three rows to two, so the core grew
  to 119.34 x 104.76 um in the same die, and the slice routes at 52.2% (run slice-route-m2 gave
  52.3% before the next change).
* With both spreads measured, the split at the flow's 25 um cut the spine's gates across its height
  too. Run top-route-span25 split 305 gates into 1,612 copies and ended detailed routing with 1,245
  violations in the spine's west end. The span became the plan's 40 um (run top-route-span40:
  917 copies, routed clean).
* Run top-groute-1306, on the RTL with the ring node's mend, split 304 gates into 1,306 copies at
  40 um and overflowed 41 gcell edges in one column across the spine at x = 183 um, where the
  ingress queues' gated clocks and the enable nets of their copies cross east. A part is now halved
  only while each half keeps 8 flops, which gave 515 copies and a clean route.

The four-state simulation of the bench also showed that its power-up released the core reset before
the TAP had seen a falling edge of ``tck``, so the start level was unknown when the core domain
first read it. The integration notes ask for the core reset to be released last at power-up, and
the bench now does so.

Sign-off runs
=============

================  ==============  ===========================================================  ========
Run               Configuration   Verdict                                                      Time
================  ==============  ===========================================================  ========
signoff-slice-17  qm_slice        SIGNOFF PASS with ``--release``, 28 passed (lock, frozen,    17 min
                                  antenna, rebuilt, levels and faults not applicable)
signoff-top-10    ashland_qm      SIGNOFF PASS with ``--release``, 29 passed (lock, frozen,    55 min
                                  antenna, rebuilt and faults not applicable)
================  ==============  ===========================================================  ========

The lock check was not applicable in the clean checkout, which has no locked copies beside it to
compare; it passes in the working checkout. Both runs passed ``record`` (23 of 23 figures within 2%
of the working runs record-slice-17 and record-top-10).

==========================  ======================  ======================
Figure                      signoff-slice-17        signoff-top-10
==========================  ======================  ======================
cells, buffers/ties aside   22,636                  44,701 (225,789 with
                                                    the slices)
synthesized cells           22,738                  44,729
setup slack, worst          \+3.3 ps                0 ps (lockup latch)
hold slack, worst           \+12.3 ps               \+8.8 ps
timed endpoints             57,172                  141,701
power at the workload       42.2 mW                 355.8 mW
static drop                 0.26%                   1.47%
coverage, lines/branches    100% / 99.4%            100% / 99.5%
mutants, all/control        96.7% / 90%             93.3% / 85%
DRC                         0 (36 of 143 windows)   0 (292 of 1,458
                                                    windows)
==========================  ======================  ======================

The figures were recorded (``--record``) by the working runs record-slice-17 and record-top-10 on the
layouts of commit c7f5005, whose top run left out DRC and levels; every check that they ran passed.
Excerpts of the release runs are in ``signoff/qm_slice.txt`` and ``signoff/ashland_qm.txt``.

Project scripts
===============

The scripts ran beside the sign-off runs, the drop scripts, the power split and the gate copies
after them, and the proofs on surviving mutants in a lane of their own from the start:

=============================  =======  ==========================================================
Script                         Result   Figures
=============================  =======  ==========================================================
``check-routed``               pass     slice 52.2% routed, hops 14.2 um slice, 34.6 um top, SLVT
                                        5.4% and 9.5%, 64 chains, 136 lockup latches
``flat-timing``                pass     all four modes at SS and FF: setup 0 ps (a lockup latch that
                                        borrows), hold \+9.8 ps; gate enables \+108.9 ps (setup),
                                        \+74.7 ps (hold); ``scan_en`` at every gate 706.8 ps
``clock-groups``               pass     slice 179.2 ps, top 345.9 ps mean register arrival at SS
``scan-enable-settling``       pass     403.8 ps in the slice, 637.0 ps at the top's gates, 270.4 ps
                                        to the slices' pins; the bad run fails on the slice with one
                                        gate's test enable on ``scan_mode``
``capture-enables``            pass     256 slice gates and 2,502 block gates can open in
                                        ``capture``; the bad copy fails on the BIST step gate
``enable-faults``              pass     enable faults 87.0% (slice) and 91.0% (top), data faults
                                        80.0% and 76.5%
``enable-faults-bad``          pass     the planted enable fault changes 381 and 51 unload bits, as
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
``mutant-proof``               pass     hole history (slice 92), next cell (the former top 107, 44
                                        minutes), BIST step (slice 10) and block count (top 24)
                                        proved
``ir-drop-bist``               pass     slice 0.31% VDD, 0.39% VSS fed at the M7 crossings, at the
                                        BIST load; top 0.67% and 0.83% at the workload (355.8 mW,
                                        against 349.0 mW at BIST)
``ir-drop-spread``             pass     slice pins 1.34% VDD, 1.72% VSS; the top's cells 0.43% and
                                        0.41%
``power-split``                pass     slice 4.53 mW without the macros, top 18.17 mW; the report
                                        cut short fails the split
``gate-copies``                pass     slice 266 gates with 10 copies, top 969 with 515; gated trees
                                        5,598 and 40,391 um of wire, 0.28 and 3.25 mW
=============================  =======  ==========================================================

Excerpts of the final-netlist simulations are in ``release/scan_shift.txt`` and
``release/bist_netlist.txt``.

What was not run
================

* A DRC run on every window of either die, or on any draw beside the release one.
* The bad-input runs of the gate-level checks (``make gate-bad-inputs``) ran in the working build,
  not in the release run, and every planted fault failed its check.
* The old tree stage at 40 um on the release RTL, for a routed comparison of the gated trees
  (``gate_copies.rst``).
* No simulation with delays of the capture sequence; it rests on static timing and the dead cycle.
