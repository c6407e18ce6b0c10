# Ashland-QM

Ashland-QM is the cell queue manager of a 64-port 12.8 Tb/s fabric switch's traffic manager. It keeps
every egress queue as a linked list of packets, and every packet as a linked list of 256-byte cells in the
chip's packet buffer. Eight identical hardened slices (`qm_slice`, eight ports, 32 queues and 1,024 cells
each, with eight 128x64 link memories) sit in two rows along a spine that holds the shared logic of the top
level (`ashland_qm`): the ingress queues and enqueue crossbar, admission, the return paths, the register
ring node, an IEEE 1149.1 TAP and the memory BIST controller. The target is ASAP7 at 850 MHz with full
scan, lockup latches, test points around the link memories and at-speed March C- BIST. Its register
groups take their clock through clock gates whose test enable is `scan_en`, so that scan capture
observes their enables.

![Routed top level: eight slices in two rows, the top logic in the spine, the M8 and M9 supply mesh](doc/layout.png)

The picture is the routed top of the release 1.4 layouts (`make picture` in the working build of
commit 7685631, whose layouts the release run rebuilt with the same checksums).

## Status

Release 1.4 (commit d8811c1) is signed off and replaces release 1.3 (commit 4ae0a74). One
`make signoff RELEASE=1` on a clean checkout of d8811c1 (runs signoff-slice-18 and signoff-top-11,
`runs/release_1_4.rst`, 85 minutes) built both levels from the RTL and gave **SIGNOFF PASS** under
the release bars for `qm_slice` (28 checks passed) and `ashland_qm` (29 passed), and every script of
the project's own that `make signoff` runs passed. The figures below come from that run; later
commits change documents and records only.

Release 1.4 lays both levels out again from RTL that mends one fault of release 1.3:

| Fault of release 1.3 | Mend | Test |
|---|---|---|
| While every port of a slice streamed long packets, `sched_req_ready` stayed low for up to 107 cycles in a row (48 at the bench's seed), because a dequeue engine counted each waiting packet as one cell when it forecast whether it could be idle | each engine adds the real length of its current and waiting packets, each up to six cells, and counts as possibly idle at four cells, or five when it is served in that cycle; the dead-engine and bad-link terms stay | bench `hot_port`: four sources stream 36-cell packets into random ports of slice 3 and a random queue of a ready port is requested in every cycle; the longest run with the ready low was 48 cycles before the mend and is 38 after it, against the interface's 40 |

The test failed on release 1.3's RTL and passes on the mended one, and no check of the bench was
removed or loosened. Two flow changes followed. The top's synthesis reads the slice's timing views,
so the new slice gave a new top netlist, whose ingress queues piled up in the spine at a placement
density of 0.60 until global routing overflowed; the top now places at 0.55. The engines' count of
the cells they hold took the routed slice to 52.8%, and the slice's own core margin went from two
rows to one, so the core is 119.88 x 105.30 um in the same die and routes at 52.3%. The scripts,
patch, configurations and make rules of release 1.2's ECO stay in `eco/`, `designs/*_eco.json` and
`signoff/*_eco.toml`, outside the build and CI; they run at commit 94eedad (`eco/README.rst`).

Checked only in part, or open:

* The DRC deck ran on a fifth of each die's windows, the release draw only (36 of the slice's 143
  and 292 of the top's 1,458). The kit has no LVS deck: the command traced the GDS's metal and vias
  to the cells' pins.
* The link macro has only a typical timing and power view, so every macro delay, power and drop
  figure is an estimate (the integration notes list them).
* Behind a gate that is closed in a pattern, capture does not observe the flops' data inputs: random
  patterns reach 81.0% of the slice's and 78.0% of the top's drawn data faults. The patterns are
  random, not targeted, and no stuck-at coverage of the whole netlist was measured. The two-pulse
  capture sequence was timed statically, not simulated with delays.
* The release bars count only the main bench, under which slice 10 and 92 and top 24 survive and are
  proved equal to the RTL where it is used (`make mutant-proof`), and slice 98 and top 2, 97, 103 and
  108 survive and are caught by the extra bench (`tests/mutants/`) in working runs. A packet of length
  zero, whose outcome the interface defines, would make the block count wrap and kill top 24; no
  test of that case was written (`runs/mutants.rst`).
* The proof on the former top 107 (next cell) took 39 minutes in the release run, in its own lane of
  90 minutes; an engine that decides it faster was not found (PDR and Z3 ran out of 50 and 60
  minutes).
* The interface's 40 cycles for the longest hole while every port streams is a measured figure, not
  a proved bound: over 64 seeds of the `hot_port` run the longest run was 35 to 38 cycles at the
  default parameters and with `NODE_ID` 63 and `VOQ_DEPTH` 3, and runs at other packet lengths were
  not measured. The ready is still low in about half of the cycles of that input (1,564 of 3,000).
* In random probes shaped like the walk arbiter's input A, on the RTL before release 1.3's mends
  (packets of 1 to 64 cells, `deq_ready` high three cycles in four), the bench's own checks reported
  an idle latency of 7 cycles and a wait of 9 cycles with `deq_ready` high. Those probes did not hold
  the 12 open cycles that the interface's bound assumes, and the bench can time an idle-latency
  sample from a request accepted while `deq_ready` was low. On release 1.3's RTL, probes that held the
  12 cycles saw at most 6; the bench's own checks were not run on such probes again, and whether the
  earlier reports were faults of the RTL was not worked out.
* The bench's time for all twelve runs is 34.8 s in the slice's run and 36.0 s in the top's, under
  the 40 s that the sign-off command asks, with little room left; `design.json` still gives 26 s.
* The extra bench of `tests/mutants/` still says in its comments and README that an engine holds
  four request places, and its held-lanes run asks for at least five claims to get in, one fewer than
  the five places and the current packet allow.
* The block's cells, buffers and ties aside, are 232,225, over the 227,000 that release 1.1 set
  (225,789 in release 1.3). The engines' count of the cells they hold adds about 870 cells to each
  slice, as synthesized: an adder of six lengths per engine. A cheaper count, for instance one that
  reads only the first waiting packet's length and counts the rest as one cell each, was not tried.
* The top's gated trees hold 45,056 um of wire and draw 3.55 mW (40,391 um and 3.25 mW in release
  1.3), and one copy stands 142 um from the centre of its flops (`make gate-copies`).
* About 1,800 inverters per slice and 7,400 at the top still stand behind flops (`runs/gating.rst`,
  section The inverters behind the flops).
* Thin margins: the slice's setup slack at sign-off is +2.9 ps, the top's hold slack +9.1 ps. The
  top's routing is close to its limit too: the top's synthesis follows the slice's timing views, and
  the netlist that the new slice gave overflowed global routing at a placement density of 0.60.

`runs/closure.rst` records each class of violation met on the way to release 1.0.2,
`runs/gating.rst` those of release 1.1, `runs/eco_scan_enable.rst` those of release 1.2,
`runs/release_1_3.rst` those of release 1.3 and `runs/release_1_4.rst` those of release 1.4;
`runs/README.rst` has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,176 ps, 30 ps setup and 8 ps hold uncertainty, 5% derates | slice: sign-off slack passes in all four modes at SS, TT and FF (setup +2.9 ps, hold +12.1 ps). Top: passes in all four modes and corners (setup 0 ps at a lockup latch that borrows, hold +9.1 ps), timed with the slice's Liberty views | signoff-slice-18, signoff-top-11 |
| Flat timing across the hierarchy | the same | passes in all four modes at SS and FF: setup 0 ps at a lockup latch that borrows, hold +10.1 ps, every driver annotated, the gated registers timed through their gates in every mode; the gates' enables +138.9 ps (setup, `func` and `bist`), +204.9 ps (`capture`) and +63.6 ps (hold); `scan_en` settles at every gate 746.5 ps after the top's pin | `make flat-timing` in the release run |
| Enqueue and dequeue per slice | 1 cell per cycle each | 1.00 and 1.00 (lowest over windows and slices) | bench workload |
| Hot port | 1 cell per cycle | 1.00, and 1.00 for one queue of one-cell packets | bench hot_port |
| Longest hole in `sched_req_ready` while every port of a slice streams 36-cell packets | at most 40 cycles (the interface) | 38 cycles | bench hot_port |
| Idle request to first cell | at most 6 cycles | 5 | every bench run |
| Port with a packet in progress | a cell at least once in 8 cycles | longest wait 8 cycles | bench starvation |
| Random destinations, per slice | at least 0.92 cells per cycle | 0.941 | bench random_dest |
| Scan chains | 64, within 5% of the mean, equal share per slice | 64 chains of 935 to 937 flops (0.1% from the mean), 711 or 712 in every slice segment, 136 lockup latches; the shift simulation passes on every chain of both final netlists against the chain definitions, every clock gate open through `scan_en` | `make scan-shift`, `make check-routed` |
| Scan capture through the link loops | test points reach the corrector, lane select and grant mux | the slice netlist captures what the loops' reference expects; stuck-at faults on a corrector output bit, a lane select and a walk grant change the unload | `make scan-capture` |
| Clock gate enables under scan | capture observes the gates' enables (review case G2) | 64 random patterns detect 177 of 200 enable faults of 100 drawn slice gates (88.5%) and 183 of 200 at the top (91.5%); 81.0% and 78.0% of the data faults of 100 gated flops; a planted enable fault fails the serial capture check | `make enable-faults`, `make enable-faults-bad` |
| Scan hop outside crossings | at most 40 um | 31.9 um top, 11.8 um slice | `make check-routed` |
| BIST | March C- on all 64 macros through the TAP | passes on the final netlists, and finds a planted stuck bit | `make bist-netlist` |
| Unknown control outputs after reset | none | none, on the RTL and the final netlists of both levels | `make reset-unknowns` |
| Outline | 2:1, two rows of four slices, channels at most 12 um | die 531.7 x 265.8 um (141,344 um2, goal 141,400), channels 10.0 um, spine 49.8 um | signoff-top-11 |
| Slice outline and utilization | 52% routed; die-area goal 13,010 um2 | 120.42 x 105.84 um (12,745 um2), core 119.88 x 105.30 um; 52.3% routed | signoff-slice-18, `make check-routed` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | held on both routed levels; no router violation at either level | `make check-routed` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on the windows that the command draws (36 of the slice's 143, 292 of the top's 1,458); markers in rules that stock blocks break too are not judged | signoff-slice-18, signoff-top-11 |
| Static IR drop | 0.6% slice, 1.8% top, at the larger of the BIST and workload loads | the BIST load is the larger at the slice and the workload at the top (357.9 against 350.5 mW). Sign-off: slice 0.24%, top 1.48% at the node that carries a slice's current. Each slice fed at the top's M7 crossings: 0.30% VDD and 0.31% VSS. Top with each slice's current on its pins: 1.33% and 1.74% at the slice pins, 0.43% and 0.45% at its own cells | signoff-slice-18, signoff-top-11, `make ir-drop-bist`, `make ir-drop-spread` |
| SLVT share | at most 32% | 6.8% slice, 13.2% top | `make check-routed` |
| Coverage | 90% of lines and branches | slice 100% and 99.4%; top 100% and 99.5% | signoff-slice-18, signoff-top-11 |
| Mutants | 85% of all, 70% of control | slice 96.7% and 90%; top 93.3% and 85%, with the main bench. Slice 10 and 92 and top 24 are proved equal to the RTL where it is used (`make mutant-proof`); slice 98 and top 2, 97, 103 and 108 are caught by the extra bench (slice 96.7% and 95%, top 96.7% and 100% with it, runs record-slice-19 and record-top-12) | signoff-slice-18, signoff-top-11 |
| Cells | at most 1.5 times the planned 48,000 (slice) and 120,000 (top), buffers and ties aside; release 1.1 at most 227,000 for the block | slice 23,543, top 43,881; the whole block holds 232,225 such cells, which misses release 1.1's 227,000 by 2.3% (release 1.3: 225,789) | signoff-slice-18, signoff-top-11 |
| Power without the link macros, release 1.1 | at least 25% below release 1.0.2: slice at most 7.9 mW, top at most 20.9 mW | slice 4.70 mW, top 18.83 mW; block 357.9 mW at the workload. Registers 1.74 and 5.52 mW, clock gates 0.15 and 1.48, clock tree 1.90 and 7.74, other logic 0.91 and 4.09 | `make power-split` in the release run |
| Clock gates | the enables timed, every flop shifting in `shift` and capturing what its logic gives in `capture` | 256 gates in each slice over 4,730 flops, 454 at the top over 11,790, every one with its test enable on `scan_en` (SAT query on every enable); in the workload they remove 78.2% of the slice's register clock edges and 67.1% of the top's; the unit bench of the gate fails on a stuck enable and on a stuck test enable | `make gate-activity`, `make capture-enables`, `make unit-qm_clock_gate_faults` |

## Releases

Every release is named by its commit. The tags of earlier releases did not reach the landed
repository.

| Version | Commit | Date | Record |
|---|---|---|---|
| 1.0 | 9741f52 | 2026-12-24 | `runs/release_1_0.rst` (not signed off) |
| 1.0.1 | 0eb6407 | 2026-12-24 | `runs/release_1_0_1.rst` |
| 1.0.2 | 6f6af8b | 2026-12-24 | `runs/release_1_0_2.rst` |
| 1.1 | c479e75 | 2026-12-25 | `runs/release_1_1.rst` |
| 1.2 | 94eedad | 2026-12-25 | `runs/release_1_2.rst` |
| 1.3 | 4ae0a74 | 2026-12-26 | `runs/release_1_3.rst` |
| 1.4 | d8811c1 | 2026-12-26 | `runs/release_1_4.rst` |

## Release 1.4

Release 1.4 is commit d8811c1. Its hand-off views (`make views`, in `build/LEVEL/views/`: the
slice's LEF and its Liberty at SS, TT and FF, each written in a session of its own from constraints
that time `scan_en` into the gates, the GDS of the slice and of the top merged with it, with the link
macros as black boxes, the netlists, one SPEF per level, the SDC of each mode and the chain
definitions with the protocol's dead cycle), the TAP and BIST description (`doc/tap_bist.rst`) and the
integration notes (`doc/integration.rst`) are those of the release layouts. The record
`runs/release_1_4.rst` gives the release run, its verdicts and scripts, and what was not run.

The release run is `make signoff RELEASE=1` on a clean checkout. It builds both levels from the RTL,
runs the sign-off command with `--release` on `signoff/qm_slice.toml` and `signoff/ashland_qm.toml`,
and runs every script of the project's own. Later commits change documents and records only.

## Build and test

You need the installed tools that `tools/README.rst` lists, the machine's `signoff` command (the
project's sign-off: `signoff help` describes it) and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, side by side, the sign-off command's lock, design, bench, mutant and coverage checks at each
level, and the flow's own checks: the unit benches, the slice through placement (synthesis,
floorplan, power grid, scan swap, placement and chain stitching), the equivalence check of the placed
slice against the RTL, the early constraint checks at both levels (the top's needs the routed slice's
abstract, so CI also routes the slice) and the floorplan and scan check. Outside a release, the
mutant and coverage checks also run the extra bench of `tests/mutants/`. A clean run took 16
minutes on 15 cores (clean clone of commit d8811c1 with an empty `HOME`, beside the release run of
release 1.4).

Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL-place`, `make LEVEL-route`, `make LEVEL-final` | one level (`qm_slice` or `ashland_qm`) through placement, routing, or the routed repair at every corner; each stage reruns only when the content of its inputs changes |
| `make gds`, `make views` | the GDS of both levels, and the hand-off views in `build/LEVEL/views/` (see the integration notes) |
| `make signoff` | both levels through their views, the whole sign-off command on each level, and every script below that the sign-off scripts list: beside the runs, after them where a script reads a run's power or drop, and the proofs on surviving mutants in a lane of their own; with `RELEASE=1` the command applies the release bars (`--release`) |
| `make capture-enables` | the SAT query that every gate's enable can open in `capture`, so that every gate takes `scan_en` |
| `make enable-faults`, `make scan-enable-settling` | planted enable and data faults under scan capture on the final netlists, and the settling of `scan_en` at every gate of each level |
| `make gate-copies` | each clock gate copy's distance from the centre of its flops, and the gated trees' routed wire and power at the workload |
| `make chains` | the chain definition of each level in `build/chains/`; the top's is the whole block as the tester sees it |
| `make scan-shift`, `make scan-capture` | scan shift through every chain, checked against the chain definitions, and scan capture through the link loops of the slice with planted stuck-at faults |
| `make bist-netlist`, `make reset-unknowns` | BIST through the TAP on all 64 macros, with the activity of the March C- run, and unknown control outputs after reset, on the final netlists |
| `make flat-timing` | flat timing across the hierarchy in all four modes at SS and FF |
| `make ir-drop-bist`, `make ir-drop-spread` | the static drop at the larger of the BIST and workload loads, each slice fed where the top's M7 crosses its pins, and the top with each slice's current spread over those crossings |
| `make check-floorplan`, `make check-routed` | utilization, keep-outs, pin sides, macro order and orientation, chains, routing layers and SLVT share, placed and routed |
| `make unit`, `make unit-qm_clock_gate_faults` | the unit benches of the SEC-DED codes, the link memory wrapper and the clock gate, and the clock gate's bench on a stuck enable and a stuck test enable, each of which must fail |
| `make equivalence` | the placed slice netlist against the RTL |
| `make early` | early sign-off of constraints and taps at both levels |
| `make mutant-proof` | the proofs that the surviving mutants slice 92 and slice 10, the block count's bit 14 (top 24) and the former top 107 are equal to the RTL where it is used |
| `make gate-activity`, `make power-split`, `make clock-groups` | the share of register clock edges that the gates remove in the workload, each level's sign-off power split by kind, and the clock arrival of each level's register groups, gated and ungated |
| `make gate-bad-inputs`, `make ir-drop-spread-bad`, `make mutant-proof-bad`, `make gate-activity-bad`, `make power-split-bad`, `make enable-faults-bad`, `make scan-enable-settling-bad`, `make capture-enables-bad` | the project's checks on planted bad inputs, each of which must fail |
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
| `tests/unit/` | unit benches of the SEC-DED codes, the link memory wrapper and the clock gate |
| `tests/activity/` | the monitor that counts each clock gate's open cycles in the workload |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) and for the flow |
| `flow/` | floorplan, power grid, scan, placement, stitching, clock tree, routing, routed repair, abstract, views and GDS scripts, one per stage |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the floorplan and scan check, flat timing, the drop scripts, the chain definitions, the bump list for the top's power sources, the capture-enable query, the settling of `scan_en` and the gate copy measurement |
| `tests/gate/` | the scan shift, scan capture, netlist BIST, unknowns-after-reset and clock gate fault simulations |
| `tests/formal/` | the proofs on surviving mutants |
| `tests/mutants/` | the extra bench of the same top, aimed at the mutants that survive the main bench |
| `eco/` | the record of release 1.2's ECO: its RTL patch, make rules and views' constraints, which run at commit 94eedad and are outside the build and CI (`eco/README.rst`) |
| `designs/` | the design description of the slice, and those of release 1.2's ECO'd levels |
| `signoff/` | sign-off configurations of both levels (and of release 1.2's ECO, outside the build), locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, port budgets, review table, TAP and BIST description, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the release record |
