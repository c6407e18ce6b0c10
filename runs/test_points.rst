==================================
Test points around the link macros
==================================

This is the one RTL change after the freeze. Its reason is the second review's case S4: scan capture
could not reach the logic between a link macro's read data and the next read address (lane and bank
or half select, SEC-DED correction, grant mux, collar mux) in the walk, allocation and packet-link
loops, and BIST compares raw read data, so a stuck bit in a corrector passed both.

Change
======

Commit 8222975 put the test points into the plan (Test, Test points) before the RTL. Commit 8ad615d
built them: each link memory wrapper has a 16-bit scanned test register whose low byte takes the
collar mux outputs (read enable and address at the macro pins) in every cycle and whose high byte
keeps the low byte's last value. In scan mode the register, rotated left by 4\ *k* bits in lane *k*,
stands in for the read data ahead of the lane, bank and half selects.

The plan and the change then went to a reviewer who had no part in them (the test-point review in
the Ashland-QM design review). Two of its findings changed the design before layout:

* T2. Synthesis folded the scan-mode leg into the lane-select gates, whose macro-data inputs neither
  scan capture (the leg is closed in scan mode) nor BIST (it compared at the macro pins) reached.
* T3. The BIST comparator took unknown macro data in capture, so it could not be tested by scan.

Commit e3848a6 moves the BIST comparison behind the leg, and commit 507e173 has synthesis keep each
wrapper's read data as a net of its own, so that the leg is one cell that the lane selects and the
comparator share.

Layout
======

The flow runs of this change, in the order they ran, all on the fixed slice outline:

=============================  =========================  ===========  ===========  ===========
Variant                        Slice cells (synthesis)    Placed util  Routed util  Flow setup SS
=============================  =========================  ===========  ===========  ===========
before the change (6dafd0f)    25,008                     n/a          51.8%        \+5.7 ps
test points (8ad615d)          25,315                     51.8%        52.2%        \+6.2 ps
comparator behind the leg      26,498                     52.6%        n/a          n/a
and the legs kept (507e173)    25,955                     52.1%        52.6%        \+3.3 ps
=============================  =========================  ===========  ===========  ===========

The comparator alone, without the kept nets, made synthesis build the leg twice (once folded, once
for the comparator), so that variant was stopped at placement. The flow's worst setup path stays the
request lane at the slice pins; the loops keep more than 50 ps at SS.

Sign-off
========

signoff-slice-6 (commit 76c4682 with the plan edits of this record uncommitted, on the layout of
commit 507e173 with the top's port buffers kept): **SIGNOFF PASS**, 28 checks passed. Before and
after:

=======================  ==================  ==================
Figure                   signoff-slice-5     signoff-slice-6
=======================  ==================  ==================
synthesized cells        25,008              25,947
cells, buffers aside     24,983              25,913
placed cells             27,228              28,120
cell area                4,207.8 um2         4,310.3 um2
die area                 13,005.4 um2        13,005.4 um2
setup slack              \+17.4 ps           \+16.6 ps
hold slack               \+3.1 ps            \+6.1 ps
power at the workload    47.9 mW             48.1 mW
drop at the workload     n/a                 0.36% VDD, 0.30% VSS
coverage                 passes              100% lines, 99.4% branches
mutants                  all 100%, control   all 100%, control 95% (19 of 20),
                         95%                 survivor 92 as before
=======================  ==================  ==================

Misses
======

The slice's routed utilization is 52.6% (52.1% placed) against 52%. The outline is kept at the
die-area goal, so the utilization stands in ``signoff/pending`` as the miss, and the floorplan check
prints it as a listed miss. 52% routed would need about 12,660 um2 of slice core (die about
13,150 um2). The miss was later closed in the same die by a smaller core margin (the Closure
record's section Slice utilization: 52.2% routed at slice-route-11).

The review's other findings (packet-link loop margin against the typical-only macro, shared collar
muxes, the test registers' clock load, stale records) are listed with what covers them in the
Ashland-QM design review.
