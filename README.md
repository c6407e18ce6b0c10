# Ashland-QM

Ashland-QM is the cell queue manager of a 64-port 12.8 Tb/s fabric switch's traffic manager. It keeps
every egress queue as a linked list of packets, and every packet as a linked list of 256-byte cells in the
chip's packet buffer. Eight identical hardened slices (`qm_slice`, eight ports, 32 queues and 1,024 cells
each, with eight 128x64 link memories) sit in two rows along a spine that holds the shared logic of the top
level (`ashland_qm`): the ingress queues and enqueue crossbar, admission, the return paths, the register
ring node, an IEEE 1149.1 TAP and the memory BIST controller. The target is ASAP7 at 850 MHz with full
scan and at-speed March C- BIST.

![Placed top level: eight slices in two rows, the top logic in the spine](doc/layout.png)

The picture is the placed top of commit 9b39210 (`make picture`); the routed top of commit ca944c3 has
the same arrangement with a 45.2 um spine.

## Status

The design is **not signed off**, and RTL freeze is not declared. Both levels now run from RTL through
placement, clock tree, routing and a routed repair at every corner to GDS and hand-off views
(`make gds views`). The whole sign-off command has not been run at either level; its timing groups,
DRC and LVS were run as parts, and every check that is not known to pass stands in `signoff/pending`
with its figure. The figures below name their run in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,176 ps, 30 ps setup and 8 ps hold uncertainty, 5% derates | slice: sign-off slack, clocks and electrical pass in all four modes at SS, TT and FF (setup +4.3 ps, hold +5.0 ps). Top: sign-off slack passes in all four modes at SS, TT and FF (setup 0 ps, at a lockup latch that borrows; hold +11.1 ps), timed with the slice's Liberty views | slice-route-2, top-final-6 |
| Enqueue and dequeue per slice | 1 cell per cycle each | 1.00 and 1.00 (lowest over windows and slices) | bench workload |
| Hot port | 1 cell per cycle | 1.00 | bench hot_port |
| Idle request to first cell | at most 6 cycles | 5 | every bench run |
| Port with a packet in progress | a cell at least once in 8 cycles | longest wait 8 cycles | bench starvation |
| Random destinations, per slice | at least 0.92 cells per cycle | 0.938 | bench random_dest |
| Scan chains | 64, within 5% of the mean, equal share per slice | 64 chains of 899 to 901 flops; shift simulation passes on every chain of both final netlists | top-final-5, `make scan-shift` |
| Scan hop outside crossings | at most 40 um | 33 to 37 um top, 15.8 um slice | top-final-5, slice-route-2 |
| BIST | March C- on all 64 macros through the TAP | passes on the top's final netlist, and finds a planted stuck bit in every macro | `make bist-netlist` |
| Outline | 2:1, two rows of four slices, channels at most 12 um | die 545.1 x 272.5 um, channels 10.15 um, spine 45.2 um | top-final-5 |
| Slice utilization | 52% routed | 48.7% routed, a miss | slice-route-2, `make check-routed` |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | held by the floorplan check on both routed levels; no overflow or router violation at either level | slice-route-2, top-final-5 |
| DRC and LVS | no class of error beyond a stock block's | slice DRC and LVS pass, top LVS passes, top DRC not run | sign-off `--only drc,lvs` |
| Static IR drop | 0.6% slice, 1.8% top | BIST load: slice 0.47 to 0.91% on VDD, top 9.1% VDD and 12.1% VSS, misses | `make ir-drop-bist` |
| SLVT share | at most 32% | 7.4% slice, 15.8% top | `make check-routed` |
| Coverage | 90% of lines and branches | 100% lines; 99.4% (slice) and 99.5% (top) of branches | sign-off `--only coverage` |
| Mutants | 85% of all, 70% of control | slice 30 of 30 and 19 of 20; top 30 of 30 and 17 of 20 | mutants-2 and the coverage run |
| Cells | slice 48,000 and top 42,000 (1.5 times the plan) | slice 25,063; top 60,331 synthesized, a miss | synthesis |

The top's size is over its bound because of the per-source, per-slice enqueue queues that the second
review of the plan called for. The top's power grid misses its drop at the BIST load by far and needs
more upper metal. The second review's case 4 (test points between the link macros' read data and read
address) is not built. Each of these stands in `signoff/pending`.

## Build and test

You need the installed tools that `tools/README.rst` lists, the machine's `signoff` command (the
project's sign-off: `signoff help` describes it) and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the slice through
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
| `make picture` | `doc/layout.png` from the placed top |

Builds go to `build/`, which is not committed.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, port budgets, review table, TAP and BIST description, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
