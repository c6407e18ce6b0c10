=============
Release 1.0.2
=============

Release 1.0.2 hands Ashland-QM to chip integration and replaces release 1.0.1. It is built from
commit 8ec1b00, checked out afresh into an empty folder with an empty build folder, by one
``make signoff RELEASE=1`` (started 16:16 on 2026-12-24, ended 17:43 with ``sign-off passed``,
87 minutes). ``RELEASE=1`` runs the sign-off command at each level with ``--release``, so
the one run is both the release's ``make signoff`` and the command's release run at each level. The
commits after 8ec1b00 up to the release change only documents, records and the layout picture, so
they build the same layouts, slice-route-11 and top-final-17, laid out at commit 6e75e6d: the final
DEFs of both levels have the same checksums in the release run and in the working build.

The sign-off command gives **SIGNOFF PASS** under the release bars at both levels, and every script
of the project's own that ``make signoff`` runs passes. ``signoff/pending`` is empty: nothing is
open.

Sign-off runs
=============

================  ==========  ==========================================================  ========
Run               Level       Verdict                                                     Time
================  ==========  ==========================================================  ========
signoff-slice-12  qm_slice    SIGNOFF PASS with ``--release``, 28 passed (lock, frozen,   13 min
                              antenna, rebuilt, levels and faults not applicable)
signoff-top-6     ashland_qm  SIGNOFF PASS with ``--release``, 29 passed (lock, frozen,   51 min
                              antenna, rebuilt and faults not applicable)
drc-seed4         both        DRC with ``--seed 4`` on the release layouts (working       9 and
                              build, same DEFs): pass at both levels, 36 of the slice's   50 min
                              143 windows and 292 of the top's 1,458, others than the
                              release run's
================  ==========  ==========================================================  ========

The lock check was not applicable in the clean checkout, which has no locked copies beside it to
compare; the locked limits files themselves are included by both configurations, and the working
build's runs (signoff-slice-11, record-top-17) passed the lock check. The slice passed ``record``
(23 of 23 figures within 2% of ``runs/signoff.csv``); the top passed ``levels`` (the slice's whole
run on the same GDS and RTL) and ``record`` (23 of 23 figures within 2%). Excerpts of both runs are
in ``signoff/qm_slice.txt`` and ``signoff/ashland_qm.txt``.

Main figures (from the runs' reports):

==========================  ====================  ====================
Figure                      signoff-slice-12      signoff-top-6
==========================  ====================  ====================
cells, buffers/ties aside   25,917                60,049 (267,385 with
                                                  the slices)
placed cells                28,129                72,659 (297,691 with
                                                  the slices)
die area                    13,005.4 um2          141,343.9 um2
routed slice utilization    52.2% (51.7% placed)  n/a
setup slack, worst          \+17.6 ps             0 ps (lockup latch)
hold slack, worst           \+15.2 ps             \+13.4 ps
power at the workload       48.2 mW               413.2 mW
static drop                 0.30% VDD, 0.25% VSS  1.40% VDD, 1.69% VSS
coverage, lines/branches    100% / 99.4%          100% / 99.5%
mutants, all/control        100% / 95%            100% / 95%
DRC                         0 (36 of 143          0 (292 of 1,458
                            windows)              windows)
==========================  ====================  ====================

The slice's utilization is the floorplan and scan check's figure on the routed slice.

Project scripts
===============

The scripts that ``make signoff`` runs after the two sign-off runs, on the release layouts:

=====================  =======  =================================================================
Script                 Result   Figures
=====================  =======  =================================================================
``check-routed``       pass     slice 52.2% routed, hops 12.8 um slice, 38.4 um top, SLVT 5.9% and
                                8.7%, 64 chains of 915 to 917 flops, 135 lockup latches
``flat-timing``        pass     all four modes at SS and FF: setup 0 ps (a lockup latch that
                                borrows), hold \+14.3 ps, every driver annotated; the core reset
                                reaches the registers with \+164.9 ps in ``capture``
``ir-drop-bist``       pass     slice 0.35% VDD, 0.35% VSS fed at the M7 crossings; top 0.72% and
                                0.89% with one node per slice; both at the workload (48.2 and
                                413.2 mW), the larger load (BIST 46.3 and 392.3 mW)
``ir-drop-spread``     pass     slice pins 1.40% VDD, 1.75% VSS; the top's cells 0.53% and 0.57%
``chains``             pass     definitions of both levels written and checked against the netlists
``scan-shift``         pass     8 and 64 chains, every element matched in each of 128 cycles
``bist-netlist``       pass     all 64 macros, March C- at 850 MHz through the TAP
``reset-unknowns``     pass     RTL and final netlists of both levels
``scan-capture``       pass     fault-free unload as the reference expects; the planted faults on a
                                lane select, a corrector output bit and a walk grant change 11, 17
                                and 18 unload bits
``mutant-proof``       pass     slice 92 (hole history) and top 107 (next cell) proved equal by
                                induction
``unit``               pass     SEC-DED codes (1,816,492 checks) and the link memory wrapper (5,448)
=====================  =======  =================================================================

Excerpts of the final-netlist simulations are in ``release/scan_shift.txt`` and
``release/bist_netlist.txt``.

The bad-input runs of the project's checks (``make gate-bad-inputs``, ``make mutant-proof-bad`` and
``make ir-drop-spread-bad``) ran on the working build of the release layouts, beside and after the
release run, and every planted fault or load failed its check as it must.

CI
==

A clean clone of commit 6f6af8b, whose flow and checks the release commit keeps unchanged, ran
``.ci/run`` with an empty ``HOME`` in 14.8 minutes (passed), alone on the machine. The sign-off
groups of both levels and the flow's own checks run side by side; the top's group is the longest
job.

What was not run
================

* A DRC run on every window of either die: each run checks a fifth, and the two seeds of this
  release checked two fifths of each.
