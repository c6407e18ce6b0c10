# Ashland-QM

Ashland-QM is the cell queue manager of a 64-port 12.8 Tb/s fabric switch's traffic manager. It keeps
every egress queue as a linked list of packets, and every packet as a linked list of 256-byte cells in the
chip's packet buffer. Eight identical hardened slices (`qm_slice`, eight ports, 32 queues and 1,024 cells
each, with eight 128x64 link memories) sit in two rows along a spine that holds the shared logic of the top
level (`ashland_qm`): the ingress queues and enqueue crossbar, admission, the return paths, the register
ring node, an IEEE 1149.1 TAP and the memory BIST controller. The target is ASAP7 at 850 MHz with full
scan and at-speed March C- BIST.

![Routed top level: eight slices in two rows, the top logic in the spine, the M8 and M9 supply mesh](doc/layout.png)

The picture is the routed top of commit b0b8cb2 (`make picture`).

## Status

The design is **not signed off**. The slice passes the whole sign-off command (SIGNOFF PASS, run
signoff-slice-5). The top's whole run (signoff-top-3) ends SIGNOFF OPEN: every check passes but two,
the top's cell count and its static drop at the workload, and both stand in `signoff/pending` with
their figures. RTL freeze is declared: the RTL has not changed since commit 85b778b, and coverage
runs in CI. Both whole runs are of commit 6dafd0f, on the layouts of commit b0b8cb2 rebuilt by
`make` from the same inputs, and excerpts of their reports are in `runs/signoff/`. The other figures
below name their run in `runs/`, and come from the same layouts. The project's own scripts ran
again at commit 6ac7e5a with the same figures, except the top's drop at the BIST load, which did not
run again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,176 ps, 30 ps setup and 8 ps hold uncertainty, 5% derates | slice: sign-off slack passes in all four modes at SS, TT and FF (setup +17.4 ps, hold +3.1 ps). Top: sign-off slack passes in all four modes at SS, TT and FF (setup 0 ps at a lockup latch that borrows, hold +14.1 ps), timed with the slice's Liberty views | signoff-slice-5, signoff-top-3 |
| Flat timing across the hierarchy | the same | passes in all four modes at SS and FF (setup 0 ps at a lockup latch that borrows, hold +15.5 ps) | `make flat-timing` |
| Enqueue and dequeue per slice | 1 cell per cycle each | 1.00 and 1.00 (lowest over windows and slices) | bench workload |
| Hot port | 1 cell per cycle | 1.00 | bench hot_port |
| Idle request to first cell | at most 6 cycles | 5 | every bench run |
| Port with a packet in progress | a cell at least once in 8 cycles | longest wait 8 cycles | bench starvation |
| Random destinations, per slice | at least 0.92 cells per cycle | 0.938 | bench random_dest |
| Scan chains | 64, within 5% of the mean, equal share per slice | 64 chains of 899 to 901 flops; shift simulation passes on every chain of both final netlists | `make scan-shift` |
| Scan hop outside crossings | at most 40 um | 36.2 um top, 13.4 um slice | `make check-routed` |
| BIST | March C- on all 64 macros through the TAP | passes on the top's final netlist, and finds a planted stuck bit in every macro | `make bist-netlist` |
| Unknown control outputs after reset | none | none, on the RTL and the final netlists of both levels | `make reset-unknowns` |
| Outline | 2:1, two rows of four slices, channels at most 12 um | die 531.7 x 265.8 um, channels 10.0 um, spine 45.5 um | top-final-8 |
| Slice utilization | 52% routed | 51.8% routed, in a 120.4 x 108.0 um slice | slice-route-4, `make check-routed` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | held by the floorplan check on both routed levels; no router violation at either level | `make check-routed` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels. DRC checks the windows that the command draws (36 of the slice's 143, 292 of the top's 1,458), and does not judge markers in rules that stock blocks break too | signoff-slice-5, signoff-top-3 |
| Static IR drop | 0.6% slice, 1.8% top | sign-off at the workload: slice passes fed over its pins; top 4.05% VDD and 4.11% VSS at the node that carries a slice's whole current, 1.68% and 1.51% at the top's own cells, a miss. BIST load (own script): slice 0.74% VDD and 0.76% VSS fed at the top's M7 crossings, top 5.3% VDD and 4.2% VSS, misses | signoff-top-3, `make ir-drop-bist` |
| SLVT share | at most 32% | 5.9% slice, 7.7% top | `make check-routed` |
| Coverage | 90% of lines and branches | passes at both levels, in CI | signoff-slice-5, signoff-top-3 |
| Mutants | 85% of all, 70% of control | pass at both levels. Of the four survivors, one is now killed by a bench case, one is proved equal to the RTL in service (`make mutant-proof`), and two are argued equal by simulation only (`runs/mutants.rst`) | signoff-slice-5, signoff-top-3 |
| Cells | at most 1.5 times the planned 48,000 (slice) and 120,000 (top), buffers and ties aside | slice 24,983; top 60,295. The top's planned size was corrected from 28,000 to 120,000 (twice the corrected estimate of 60,000, which counts the enqueue queues of the second review's case 2); the whole block holds 260,159 such cells (290,813 placed) against the requirements' 206,000, see the plan's Levels | signoff-slice-5, signoff-top-3 |

The top's earlier whole runs did not all end. The first (signoff-top-1) was ended by the machine's
memory, and the next that ran to its end (signoff-top-2) failed only on the pending rows of groups
that had not finished before. `runs/first_signoff.rst` describes each run, and the two that were
stopped.

The top's size is over its bound because of the per-source, per-slice enqueue queues that the second
review of the plan called for. The second review's case 4 (test points between the link macros' read
data and read address) is not built, and is the one RTL change that is known to follow the freeze.
Each of these stands in `signoff/pending`.

## Build and test

You need the installed tools that `tools/README.rst` lists, the machine's `signoff` command (the
project's sign-off: `signoff help` describes it) and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the slice through
placement (synthesis, floorplan, power grid, scan swap, placement and chain stitching), the equivalence
check of the placed slice against the RTL, the early constraint checks at both levels (the top's needs
the routed slice's abstract, so CI also routes the slice), and the floorplan and scan check. It takes
about 40 minutes on 15 cores.

Other targets:

| Target | What it builds |
|---|---|
| `make LEVEL-place`, `make LEVEL-route`, `make LEVEL-final` | one level (`qm_slice` or `ashland_qm`) through placement, routing, or the routed repair at every corner; each stage reruns only when its inputs change |
| `make gds`, `make views` | the GDS of both levels, and the hand-off views in `build/LEVEL/views/` |
| `make signoff` | both levels through their views, the whole sign-off command at each level, and the scripts below |
| `make scan-shift`, `make bist-netlist`, `make reset-unknowns` | scan shift through every chain, BIST through the TAP, and unknown control outputs after reset, on the final netlists |
| `make flat-timing`, `make ir-drop-bist`, `make check-routed` | flat timing across the hierarchy, the drop at the BIST load, and the floorplan and scan check of the routed levels |
| `make equivalence` | the placed slice netlist against the RTL |
| `make early` | early sign-off of constraints and taps at both levels |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro order and orientation, chains, routing layers and SLVT share |
| `make picture` | `doc/layout.png` from the routed top |
| `make mutant-proof`, `make mutant-proof-bad` | the proof that the surviving hole-history mutant of the walk arbiter is equal to the RTL in service, and the same proof failing on a reset that is too short |

Builds go to `build/`, which is not committed.

The top's whole sign-off run needs about 45 GB of memory at its peak, when the command's main
process holds 30 GB beside a proof of 12 GB. On a machine of 48 GB, give it swap space and run
nothing beside it. Run the slice's sign-off to its end first, because the top takes each slice's
power from that run, and a run empties its folder when it starts.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's simulation model of the link memory macro |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `tests/unit/` | unit benches of the SEC-DED codes and the link memory wrapper |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) and for the flow |
| `flow/` | floorplan, power grid, scan, placement, stitching, clock tree, routing, routed repair, abstract and GDS scripts, one per stage |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the floorplan and scan check, flat timing, the drop at the BIST load, the bump list for the top's power sources |
| `tests/gate/` | the scan shift, netlist BIST and unknowns-after-reset simulations |
| `tests/formal/` | the proof on a surviving mutant |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, port budgets, review table, TAP and BIST description, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
