# Ashland-QM

Ashland-QM is the cell queue manager of a 64-port 12.8 Tb/s fabric switch's traffic manager. It keeps
every egress queue as a linked list of packets, and every packet as a linked list of 256-byte cells in the
chip's packet buffer. Eight identical hardened slices (`qm_slice`, eight ports, 32 queues and 1,024 cells
each, with eight 128x64 link memories) sit in two rows along a spine that holds the shared logic of the top
level (`ashland_qm`): the ingress queues and enqueue crossbar, admission, the return paths, the register
ring node, an IEEE 1149.1 TAP and the memory BIST controller. The target is ASAP7 at 850 MHz with full
scan, lockup latches, test points around the link memories and at-speed March C- BIST.

![Routed top level: eight slices in two rows, the top logic in the spine, the M8 and M9 supply mesh](doc/layout.png)

The picture is the routed top of commit 6e75e6d, layout top-final-17 (`make picture`).

## Status

Release 1.0.2 is the commit that carries this README, tagged `v1.0.2`. Its figures come from one
`make signoff RELEASE=1` on a clean checkout of commit 8ec1b00 (runs signoff-slice-12 and
signoff-top-6, `runs/release_1_0_2.rst`), which runs the sign-off command at each level with
`--release`. The commits after 8ec1b00 change only documents, records and the picture, so the
release builds the same layouts, slice-route-11 and top-final-17 (laid out at commit 6e75e6d; the
final DEFs of the release run and of the working build have the same checksums).

The sign-off command gives **SIGNOFF PASS** under the release bars at both levels: 28 checks passed
at the slice and 29 at the top, the top's record and levels included. Every script of the project's
own that `make signoff` runs passes as well: scan shift through all 64 chains against the chain
definitions, scan capture with the planted faults, netlist BIST on all 64 macros, unknowns after
reset, flat timing in all four modes at SS and FF, the drop scripts at the larger of the BIST and
workload loads, the floorplan and scan check, the mutant proofs and the unit benches.
`signoff/pending` is empty: nothing is open.

Since release 1.0.1 (commit 0eb6407, tagged `v1.0.1`), the slice's utilization is closed: its core
margin is three rows instead of four in the same die, and it routes at 52.2% against 52% (52.6%
before). The routed repair now reads the constraints once the extracted wires are in, so that the
port budgets count from the same register as at sign-off; the slice's hold slack at sign-off rose
from +3.5 ps to +15.2 ps (`runs/closure.rst`, section Slice utilization).

Checked only in part:

* The DRC deck ran on a fifth of each die's windows in each run, two fifths over the two seeds, and
  the kit has no LVS deck: the command traced the GDS's metal and vias to the cells' pins.
* The link macro has only a typical timing and power view, so every macro delay, power and drop
  figure is an estimate (the integration notes list them).

Since release 1.0 (commit 9741f52, tagged `v1.0`, not signed off), flat timing across the hierarchy
is closed: the slice now leaves the top 280 ps of the core reset's period, every repairing stage
drops the cells that drive nothing, and the scan links that repair moves are put back after every
repair (`runs/closure.rst`). The top's record passes on figures renewed for these layouts.

The RTL changed once after the freeze, for the test points (`runs/test_points.rst`).
`runs/closure.rst` records each class of violation met on the way, and `runs/README.rst` has the
table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,176 ps, 30 ps setup and 8 ps hold uncertainty, 5% derates | slice: sign-off slack passes in all four modes at SS, TT and FF (setup +17.6 ps, hold +15.2 ps). Top: passes in all four modes and corners (setup 0 ps at a lockup latch that borrows, hold +13.4 ps), timed with the slice's Liberty views | signoff-slice-12, signoff-top-6 |
| Flat timing across the hierarchy | the same | passes in all four modes at SS and FF: setup 0 ps at a lockup latch that borrows, hold +14.3 ps, every driver annotated; the core reset reaches the registers with +164.9 ps in `capture` | `make flat-timing` in the release run |
| Enqueue and dequeue per slice | 1 cell per cycle each | 1.00 and 1.00 (lowest over windows and slices) | bench workload |
| Hot port | 1 cell per cycle | 1.00 | bench hot_port |
| Idle request to first cell | at most 6 cycles | 5 | every bench run |
| Port with a packet in progress | a cell at least once in 8 cycles | longest wait 8 cycles | bench starvation |
| Random destinations, per slice | at least 0.92 cells per cycle | 0.938 | bench random_dest |
| Scan chains | 64, within 5% of the mean, equal share per slice | 64 chains of 915 to 917 flops (0.1% from the mean), 691 or 692 in every slice segment, 135 lockup latches; the shift simulation passes on every chain of both final netlists against the chain definitions | `make scan-shift`, `make check-routed` |
| Scan capture through the link loops | test points reach the corrector, lane select and grant mux | the final slice netlist captures what the loops' reference expects; stuck-at faults on a corrector output bit, a lane select and a walk grant change 17, 11 and 18 unload bits | `make scan-capture` |
| Scan hop outside crossings | at most 40 um | 38.4 um top, 12.8 um slice | `make check-routed` |
| BIST | March C- on all 64 macros through the TAP | passes on the final netlists, and finds a planted stuck bit | `make bist-netlist` |
| Unknown control outputs after reset | none | none, on the RTL and the final netlists of both levels | `make reset-unknowns` |
| Outline | 2:1, two rows of four slices, channels at most 12 um | die 531.7 x 265.8 um (141,344 um2, goal 141,400), channels 10.0 um | signoff-top-6 |
| Slice outline and utilization | 52% routed; die-area goal 13,010 um2 | 120.42 x 108.00 um (13,005 um2), core 118.80 x 106.38 um; 52.2% routed, 51.7% placed | signoff-slice-12, `make check-routed` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | held on both routed levels; no router violation at either level | `make check-routed` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on the windows that the command draws (36 of the slice's 143, 292 of the top's 1,458) and, with `--seed 4`, on 36 and 292 others; markers in rules that stock blocks break too are not judged | signoff-slice-12, signoff-top-6, drc-seed4 |
| Static IR drop | 0.6% slice, 1.8% top, at the larger of the BIST and workload loads | the workload is the larger (48.2 mW per slice, 413.2 mW for the block; BIST 46.3 and 392.3 mW). Sign-off: slice 0.30% VDD and 0.25% VSS, top 1.40% VDD and 1.69% VSS at the node that carries a slice's current. Each slice fed at the top's M7 crossings: 0.35% and 0.35%. Top with each slice's current on its pins: 1.40% and 1.75% at the slice pins, 0.53% and 0.57% at its own cells | signoff-slice-12, signoff-top-6, `make ir-drop-bist`, `make ir-drop-spread` |
| SLVT share | at most 32% | 5.9% slice, 8.7% top | `make check-routed` |
| Coverage | 90% of lines and branches | slice 100% and 99.4%; top 100% and 99.5%, in CI | signoff-slice-12, signoff-top-6 |
| Mutants | 85% of all, 70% of control | slice 100% and 95%; top 100% and 95%. Of the survivors, slice 92 and top 107 are proved equal to the RTL in service (`make mutant-proof`), and top 94 is killed (`runs/mutants.rst`) | signoff-slice-12, signoff-top-6 |
| Cells | at most 1.5 times the planned 48,000 (slice) and 120,000 (top), buffers and ties aside | slice 25,917, top 60,049. The top's plan was corrected from 28,000 to 120,000 (twice the corrected estimate of 60,000, with the enqueue queues of review case S2); the whole block holds 267,385 such cells (297,691 placed) against the requirements' 206,000, see the plan's Levels | signoff-slice-12, signoff-top-6 |

## Release 1.0.2

Release 1.0.2 is handed to chip integration from the commit tagged `v1.0.2`, and replaces release
1.0.1. The hand-off views (`make views`: the slice's LEF and its Liberty at SS, TT and FF, each written
in a session of its own, the GDS of the slice and of the top merged with it, with the link macros
as black boxes, the netlists, one SPEF per level, the SDC of each mode and the chain definitions),
the TAP and BIST description (`doc/tap_bist.rst`) and the integration notes (`doc/integration.rst`)
come from that commit. The release record (`runs/release_1_0_2.rst`) lists the runs, verdicts and
scripts, and what was not run; `runs/release_1_0_1.rst` and `runs/release_1_0.rst` keep the records
of the earlier releases.

The release run is `make signoff RELEASE=1`, which runs the sign-off command at each level with
`--release`: nothing may stand open, and both levels give SIGNOFF PASS under those bars.

## Build and test

You need the installed tools that `tools/README.rst` lists, the machine's `signoff` command (the
project's sign-off: `signoff help` describes it) and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, side by side, the sign-off command's lock, design, bench, mutant and coverage checks at each
level, and the flow's own checks: the unit benches, the slice through placement (synthesis,
floorplan, power grid, scan swap, placement and chain stitching), the equivalence check of the placed
slice against the RTL, the early constraint checks at both levels (the top's needs the routed slice's
abstract, so CI also routes the slice) and the floorplan and scan check. A clean run took 14.8
minutes on 15 cores (clean clone of commit 6f6af8b, alone on the machine; the top's sign-off group is the
longest job).

Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL-place`, `make LEVEL-route`, `make LEVEL-final` | one level (`qm_slice` or `ashland_qm`) through placement, routing, or the routed repair at every corner; each stage reruns only when the content of its inputs changes |
| `make gds`, `make views` | the GDS of both levels, and the hand-off views in `build/LEVEL/views/` (see the integration notes) |
| `make signoff` | both levels through their views, the whole sign-off command at each level, and every script below that the sign-off scripts list; with `RELEASE=1` the command applies the release bars (`--release`) |
| `make chains` | the chain definition of each level in `build/chains/`; the top's is the whole block as the tester sees it |
| `make scan-shift`, `make scan-capture` | scan shift through every chain, checked against the chain definitions, and scan capture through the link loops of the slice with planted stuck-at faults |
| `make bist-netlist`, `make reset-unknowns` | BIST through the TAP on all 64 macros, with the activity of the March C- run, and unknown control outputs after reset, on the final netlists |
| `make flat-timing` | flat timing across the hierarchy in all four modes at SS and FF |
| `make ir-drop-bist`, `make ir-drop-spread` | the static drop at the larger of the BIST and workload loads, each slice fed where the top's M7 crosses its pins, and the top with each slice's current spread over those crossings |
| `make check-floorplan`, `make check-routed` | utilization, keep-outs, pin sides, macro order and orientation, chains, routing layers and SLVT share, placed and routed |
| `make unit` | the unit benches of the SEC-DED codes and the link memory wrapper |
| `make equivalence` | the placed slice netlist against the RTL |
| `make early` | early sign-off of constraints and taps at both levels |
| `make mutant-proof` | the proofs that the surviving mutants slice 92 and top 107 are equal to the RTL in service |
| `make gate-bad-inputs`, `make ir-drop-spread-bad`, `make mutant-proof-bad` | the project's checks on planted bad inputs, each of which must fail |
| `make picture` | `doc/layout.png` from the routed top |

Builds go to `build/`, which is not committed.

The top's whole sign-off run needs about 45 GB of memory at its peak. On a machine of 48 GB, give it
swap space and run nothing large beside it. Run the slice's sign-off to its end first, because the
top takes each slice's power from that run, and a run empties its folder when it starts. `make
signoff` keeps that order.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's simulation model of the link memory macro |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `tests/unit/` | unit benches of the SEC-DED codes and the link memory wrapper |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) and for the flow |
| `flow/` | floorplan, power grid, scan, placement, stitching, clock tree, routing, routed repair, abstract, views and GDS scripts, one per stage |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the floorplan and scan check, flat timing, the drop scripts, the chain definitions, the bump list for the top's power sources |
| `tests/gate/` | the scan shift, scan capture, netlist BIST and unknowns-after-reset simulations |
| `tests/formal/` | the proofs on surviving mutants |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, port budgets, review table, TAP and BIST description, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the release record |
