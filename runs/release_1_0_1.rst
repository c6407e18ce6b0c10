=============
Release 1.0.1
=============

Release 1.0.1 hands Ashland-QM to chip integration and replaces release 1.0. It is built from
commit 33ba59a, checked out afresh into an empty folder with an empty build folder, by one
``make signoff`` (started 09:05 on 2026-12-24, ended 10:32 with ``sign-off passed``, 87 minutes).
The commits after 33ba59a up to the release change only documents, records and the layout picture,
so they build the same layouts, slice-route-9 and top-final-15, laid out at commit 9671d01: the
final DEFs of both levels have the same checksums in the release run and in the working build.

The sign-off command gives **SIGNOFF PASS** at both levels, and every script of the project's own
that ``make signoff`` runs passes. One miss of the project's own measure stays listed in
``signoff/pending``: the slice's routed utilization, 52.6% against 52%.

Sign-off runs
=============

===============  ==========  ==============================================================  ========
Run              Level       Verdict                                                         Time
===============  ==========  ==============================================================  ========
signoff-slice-9  qm_slice    SIGNOFF PASS, 28 passed (lock, frozen, antenna, rebuilt,        10 min
                             levels and faults not applicable)
signoff-top-5    ashland_qm  SIGNOFF PASS, 29 passed (lock, frozen, antenna, rebuilt and     61 min
                             faults not applicable)
drc-seed3        both        DRC with ``--seed 3`` on the release layouts (working build,     6 and
                             same DEFs): pass at both levels, 36 of the slice's 143 windows   31 min
                             and 292 of the top's 1,458, others than the release run's
===============  ==========  ==============================================================  ========

The lock check was not applicable in the clean checkout, which has no locked copies beside it to
compare; the locked limits files themselves are included by both configurations. The top passed
``levels`` (the slice's whole run on the same GDS and RTL) and ``record`` (23 of 23 figures within
2% of ``runs/signoff.csv``). Excerpts of both runs are in ``signoff/qm_slice.txt`` and
``signoff/ashland_qm.txt``.

Main figures (from the runs' reports):

==========================  ====================  ====================
Figure                      signoff-slice-9       signoff-top-5
==========================  ====================  ====================
cells, buffers and ties     25,917                59,841 (267,177 with
aside                                             the slices)
placed cells                28,068                72,900 (297,444 with
                                                  the slices)
die area                    13,005.4 um2          141,343.9 um2
setup slack, worst          \+18.8 ps             0 ps (lockup latch)
hold slack, worst           \+3.5 ps              \+11.7 ps
power at the workload       48.2 mW               413.6 mW
static drop                 0.36% VDD, 0.35% VSS  1.41% VDD, 1.69% VSS
coverage, lines/branches    100% / 99.4%          100% / 99.5%
mutants, all/control        100% / 95%            100% / 95%
DRC                         0 (36 of 143          0 (292 of 1,458
                            windows)              windows)
==========================  ====================  ====================

Project scripts
===============

The scripts that ``make signoff`` runs after the two sign-off runs, on the release layouts:

=====================  =======  =================================================================
Script                 Result   Figures
=====================  =======  =================================================================
``check-routed``       pass     slice 52.6% routed (listed miss), hops 17.6 um slice, 32.9 um top,
                                SLVT 6.3% and 9.2%, 64 chains of 915 to 917 flops, 136 lockups
``flat-timing``        pass     all four modes at SS and FF: setup 0 ps (a lockup latch that
                                borrows), hold \+12.5 ps, every driver annotated; the core reset
                                reaches the registers with \+186.5 ps in ``capture``
``ir-drop-bist``       pass     slice 0.42% VDD, 0.42% VSS fed at the M7 crossings; top 0.73% and
                                0.89% with one node per slice; both at the workload, the larger load
``ir-drop-spread``     pass     slice pins 1.40% VDD, 1.74% VSS; the top's cells 0.54% and 0.56%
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

CI
==

A clean clone of commit 33ba59a, whose flow and checks the release commit keeps unchanged, ran
``.ci/run`` with an empty ``HOME`` in 17.5 minutes (passed), beside the DRC run of the other seed.
The sign-off groups of both levels and the flow's own checks run side by side; the top's group is
the longest job.

What was not run
================

* The sign-off command's ``--release`` run, because the slice's utilization stays listed as open in
  ``signoff/pending``, and the release bars are for a block with nothing open.
* A DRC run on every window of either die: each run checks a fifth, and two seeds checked two
  fifths of each.
* The bad-input runs of the project's checks (``make gate-bad-inputs``, ``make ir-drop-spread-bad``,
  ``make mutant-proof-bad``) ran during the work, on earlier layouts, and not in the release run.
