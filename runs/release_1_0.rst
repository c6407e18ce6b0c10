===========
Release 1.0
===========

Release 1.0 hands Ashland-QM to chip integration. It is built from commit f111140, checked out
afresh into an empty folder with an empty build folder, by one ``make signoff`` (started 04:47 on
2026-12-24, ended 06:30 with ``sign-off failed``, on the top's record and the flat timing). The commits after f111140 up to the release change only documents, records and the
pending list, so they build the same layouts (slice-route-7 and top-final-13, whose final DEFs have
the same checksums in the release run and in the working build).

The block is **not signed off**: the top's whole run failed on the record of its figures, and three
misses of the project's own checks stand in ``signoff/pending``.

Sign-off runs
=============

===============  ==========  ==============================================================  ========
Run              Level       Verdict                                                         Time
===============  ==========  ==============================================================  ========
signoff-slice-7  qm_slice    SIGNOFF PASS, 28 passed (lock, frozen, antenna, rebuilt,        14 min
                             levels and faults not applicable)
signoff-top-4    ashland_qm  SIGNOFF FAIL, 28 passed, failed: record                         70 min
record-top-13    ashland_qm  ``--only routing --record`` on the same layouts, after the run   n/a
drc-seed2        both        DRC with ``--seed 2``: pass at both levels, 36 of the slice's   6 and
                             143 windows and 292 of the top's 1,458, others than the          54 min
                             release run's
===============  ==========  ==============================================================  ========

The top's record failed on one figure:

::

    fail wire_length_um: 9.4743e+05, recorded as 8.8338e+05 (within 1.77e+04)

``runs/signoff.csv`` held the top's figures of signoff-top-3, on the layouts before the new supply
grid, whose denser M7 over the slices moved the routes. Every check of the design passed. The
figure was renewed afterwards with ``--only routing --record`` on the same layouts, as the command's
help describes, and ``runs/signoff.csv`` carries it. No whole top run has yet passed the record at
this commit.

Main figures (from the runs' reports):

==========================  ====================  ====================
Figure                      signoff-slice-7       signoff-top-4
==========================  ====================  ====================
cells, buffers and ties     25,913                59,761 (267,065 with
aside                                             the slices)
placed cells                28,120                72,344
die area                    13,005.4 um2          141,343.9 um2
setup slack, worst          \+17.3 ps             0 ps (lockup latch)
hold slack, worst           \+5.5 ps              \+5.2 ps
power at the workload       48.1 mW               413.2 mW
static drop                 0.36% VDD, 0.30% VSS  1.41% VDD, 1.69% VSS
coverage, lines/branches    100% / 99.4%          100% / 99.5%
mutants, all/control        100% / 95%            100% / 95%
==========================  ====================  ====================

Project scripts
===============

The scripts that ``make signoff`` runs after the two sign-off runs, on the release layouts:

=====================  =======  =================================================================
Script                 Result   Figures
=====================  =======  =================================================================
``check-routed``       pass     slice 52.6% routed (listed miss), hops 17.9 um slice, 30.9 um top,
                                SLVT 5.4% and 9.1%, 64 chains of 915 to 917 flops
``flat-timing``        fail     capture at SS -0.8 ps on 2 endpoints; 8 load-less drivers without
                                parasitics in every mode; func, shift and bist setup 0 ps, hold
                                \+7.7 ps
``ir-drop-bist``       pass     slice 0.44% VDD, 0.33% VSS fed at the M7 crossings; top 0.73% and
                                0.89% with one node per slice; both at the workload, the larger load
``ir-drop-spread``     pass     slice pins 1.40% VDD, 1.75% VSS; the top's cells 0.56% and 0.53%
``chains``             pass     definitions of both levels written and checked against the netlists
``scan-shift``         pass     8 and 64 chains, every element matched in each of 128 cycles
``bist-netlist``       pass     all 64 macros, March C- at 850 MHz through the TAP
``reset-unknowns``     pass     RTL and final netlists of both levels
``scan-capture``       pass     fault-free unload as the reference expects; the three planted faults
                                change it
``mutant-proof``       pass     slice 92 (hole history) and top 107 (next cell) proved equal by
                                induction
``unit``               pass     SEC-DED codes (1,816,492 checks) and the link memory wrapper (5,448)
=====================  =======  =================================================================

Excerpts of the final-netlist simulations are in ``release/scan_shift.txt`` and
``release/bist_netlist.txt``.

CI
==

A clean clone of commit a2ac6b7 ran ``.ci/run`` with an empty ``HOME`` in 16 minutes (passed),
beside the release run. The top's mutants were its longest job (17 minutes of the sign-off group,
which ran side by side with the slice's group and the flow).

What was not run
================

* The sign-off command's ``--release`` run, because something is open.
* A whole top run after the record was renewed.
* A DRC run on every window of either die: each run checks a fifth, and two seeds checked two
  fifths.
* The bad-input runs of the project's checks (``make gate-bad-inputs``, ``make ir-drop-spread-bad``,
  ``make mutant-proof-bad``) ran during the work, on earlier layouts, and not in the release run.
