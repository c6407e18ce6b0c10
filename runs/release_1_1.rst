===========
Release 1.1
===========

Release 1.1 gates most of the block's registers through clock gates (the plan's section Clock
gating, and the record Clock gating and register polarity). Its release run is commit c479e75,
checked out afresh into an empty folder with an empty build folder and built by one ``make signoff
RELEASE=1`` (started 04:14 on 2026-12-25, ended 05:29 with ``sign-off passed``, 74 minutes).
``RELEASE=1`` runs the sign-off command at each level with ``--release``. Commit c479e75 builds
the layouts slice-route-12 and top-final-18, laid out at commit d1bd4b8: the final DEFs of both
levels have the same checksums in the release run and in the working build.

Both levels give **SIGNOFF PASS** under the release bars, and every script of the project's own
that ``make signoff`` runs passes. Release 1.1 is signed off by this run and replaces release 1.0.2
(commit 6f6af8b).

First release run
=================

An earlier release run, of commit 70ce416 (91 minutes), gave SIGNOFF PASS at the slice and SIGNOFF
FAIL at the top on the record check alone, with the other 28 checks passing. The record check
compares a run's main figures with ``runs/signoff.csv``. The working build's record run of the top
(record-top-18) ran fourteen groups and left out ``sdc``, which measures ``timed_endpoints``, so
the file still held release 1.0.2's count:

::

    FAIL  record       22 of 23 items passed, 0 s
            fail timed_endpoints: 1.4478e+05, recorded as 1.3683e+05 (within 2.74e+03)

The gates add timed endpoints (the enables of 454 gates and their 1,535 copies, and the registers
behind them). A record run of the top's ``sdc`` and ``constrained`` groups on the same layouts
(record-top-18b) was stopped by the 30-minute limit that it was started with, during the
exceptions audit of the last mode, and wrote no record. The same run without a limit
(record-top-18c, at commit d4cca41, 47 minutes on 7 cores) recorded 144,785 timed endpoints, and
commit c479e75 carries that record::

    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: timed_endpoints=1.4478e+05

Sign-off runs
=============

================  ==========  ==========================================================  ========
Run               Level       Verdict                                                     Time
================  ==========  ==========================================================  ========
signoff-slice-15  qm_slice    SIGNOFF PASS with ``--release``, 28 passed (lock, frozen,   16 min
                              antenna, rebuilt, levels and faults not applicable)
signoff-top-8     ashland_qm  SIGNOFF PASS with ``--release``, 29 passed (lock, frozen,   48 min
                              antenna, rebuilt and faults not applicable)
================  ==========  ==========================================================  ========

The lock check was not applicable in the clean checkout, which has no locked copies beside it to
compare; the working build's run signoff-slice-13 passed it. Both levels passed ``record`` (23 of
23 figures within 2%). Excerpts of both runs are in ``signoff/qm_slice.txt`` and
``signoff/ashland_qm.txt``.

==========================  ====================  ====================
Figure                      signoff-slice-15      signoff-top-8
==========================  ====================  ====================
cells, buffers/ties aside   22,253                44,228 (222,252 with
                                                  the slices)
die area                    12,745.3 um2          141,343.9 um2
routed slice utilization    51.9% (49.9% placed)  n/a
setup slack, worst          \+3.6 ps              0 ps (lockup latch)
hold slack, worst           \+11.0 ps             \+1.0 ps
power at the workload       42.2 mW               356.5 mW
static drop                 0.28% VDD, 0.28% VSS  1.29% VDD, 1.48% VSS
coverage, lines/branches    100% / 99.4%          100% / 99.5%
mutants, all/control        96.7% / 90%           93.3% / 85%
DRC                         0 (36 of 143          0 (292 of 1,458
                            windows)              windows)
==========================  ====================  ====================

Project scripts
===============

The scripts ran beside the sign-off runs, and the drop scripts and the power split after them:

=====================  =======  =================================================================
Script                 Result   Figures
=====================  =======  =================================================================
``check-routed``       pass     slice 51.9% routed, hops 15.4 um slice, 23.5 um top, SLVT 6.7% and
                                12.8%, 64 chains of 915 to 917 flops, 135 lockup latches
``flat-timing``        pass     all four modes at SS and FF: setup 0 ps (a lockup latch that
                                borrows), hold \+9.8 ps, every driver annotated
``clock-groups``       pass     slice: ungated 182.9 ps, gated 184.0 ps on average; top: 340.0 and
                                347.0 ps, at SS in ``func``
``chains``             pass     definitions of both levels written and checked, clocks traced
                                through the gates to ``core_clk``
``scan-shift``         pass     8 and 64 chains, every element matched in each of 128 cycles
``bist-netlist``       pass     all 64 macros, March C- at 850 MHz through the TAP
``reset-unknowns``     pass     RTL and final netlists of both levels
``scan-capture``       pass     fault-free unload as the reference expects; the planted faults on a
                                lane select, a corrector output bit and a walk grant change 50, 17
                                and 18 unload bits
``mutant-proof``       pass     slice 92 (hole history), the former top 107 (next cell, 33 min
                                under load) and slice 10 (BIST step) proved
``unit``               pass     SEC-DED codes (1,816,492 checks), link memory wrapper (5,448),
                                clock gate (19,523); the gate's bench fails on both planted faults
``gate-activity``      pass     77.6% of the slice's and 67.2% of the top's register clock edges
                                removed in the workload; the bad log fails the join
``ir-drop-bist``       pass     slice 0.40% VDD, 0.37% VSS fed at the M7 crossings, at the BIST load
                                (42.5 mW, now the larger); top 0.61% and 0.84% at the workload
                                (356.5 mW, against 349.7 mW at BIST)
``ir-drop-spread``     pass     slice pins 1.33% VDD, 1.70% VSS; the top's cells 0.42% and 0.43%
``power-split``        pass     slice 4.53 mW without the macros, top 18.89 mW; the report cut
                                short fails the split
=====================  =======  =================================================================

Excerpts of the final-netlist simulations are in ``release/scan_shift.txt`` and
``release/bist_netlist.txt``.

DRC draws
=========

Each sign-off run checks a fifth of a die's windows, and ``--seed`` draws other ones. The drc group
also ran on the same layouts in the working build with further seeds, each with its own output
folder, and every run passed with no violation. ``scripts/drc_windows.py``
counts the distinct windows that the runs checked together, from the clipped layout of each window:

==========  ==========================================  =======================  ===============
Level       Runs                                        Windows each             Covered
==========  ==========================================  =======================  ===============
qm_slice    release draw, seeds 5 to 9                  36 of 143                93 (65%)
ashland_qm  release draw, seeds 5 to 9                  292 of 1,458             654 (45%)
==========  ==========================================  =======================  ===============

The draws overlap, so five seeds add fewer windows than a whole die.

CI
==

A clean clone of commit 8199ff7, the release commit with the extra bench and its sign-off entries
added, ran ``.ci/run`` with an empty ``HOME`` in 15.4 minutes (921 s, passed), beside the top's
DRC run with ``--seed 7``. Earlier, a clean clone of commit 657e24f took 20.8 minutes beside a release run.

What was not run
================

* A DRC run on every window of either die: the release draw and five further seeds covered 65% of
  the slice's windows and 45% of the top's.
* The bad-input runs ran on the working build of the same layouts, not in the release run:
  ``make gate-bad-inputs`` and ``make ir-drop-spread-bad`` (each planted fault or load failed its
  check), and ``make mutant-proof-bad`` on the working copy of the formal change.
* The release bars count only the main bench, so the release run still lists slice 98 and top 2,
  97, 103 and 108 as survivors. The extra bench of ``tests/mutants/`` catches all five in
  mutants-only runs of commit 8199ff7 (the record Mutants, section Release 1.1), after the release
  commit. Top 25 rests on an argument, with no proof.
