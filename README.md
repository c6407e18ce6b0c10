# Ashland-QM

Ashland-QM is the cell queue manager of a 64-port 12.8 Tb/s fabric switch's traffic manager. It keeps
every egress queue as a linked list of packets, and every packet as a linked list of 256-byte cells in the
chip's packet buffer. Eight identical hardened slices (`qm_slice`, eight ports, 32 queues and 1,024 cells
each, with eight 128x64 link memories) sit in two rows along a spine that holds the shared logic of the top
level (`ashland_qm`): the ingress queues and enqueue crossbar, admission, the return paths, the register
ring node, an IEEE 1149.1 TAP and the memory BIST controller. The target is ASAP7 at 850 MHz with full
scan and at-speed March C- BIST.

![Placed top level: eight slices in two rows, the top logic in the spine](doc/layout.png)

The picture is the placed top of commit 9b39210 (`make picture`).

## Status

The design is **not signed off**. The RTL, testbench, constraints by mode and the flow through placement
exist at both levels, and the slice also has its clock tree and routing stages (`make qm_slice-route`).
The top's clock tree and routing, the GDS, the hand-off views and the whole sign-off run have not been
run yet, and every check that needs them stands in `signoff/pending`. The figures below come from
commit 9b39210 unless a row says otherwise, and each names its run in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,176 ps, 30 ps setup uncertainty | placed, before the clock tree: slice +8 ps worst slack; top -51 ps, TNS -182 ps (within 5% of the period). Slice routed: -24 ps, only on the scheduler request registers | slice-place-4, top-place-5, slice-route-1 |
| Enqueue and dequeue per slice | 1 cell per cycle each | 1.00 and 1.00 (lowest over windows and slices) | bench workload |
| Hot port | 1 cell per cycle | 1.00 | bench hot_port |
| Idle request to first cell | at most 6 cycles | 5 | every bench run |
| Port with a packet in progress | a cell at least once in 8 cycles | longest wait 8 cycles | bench starvation |
| Random destinations, per slice | at least 0.92 cells per cycle | 0.938 | bench random_dest |
| Scan chains | 64, within 5% of the mean, equal share per slice | 64 chains of 899 to 901 flops (224 or 225 top, 675 or 676 slice) | top-place-5, slice-place-4 |
| Scan hop outside crossings | at most 40 um | 20.7 um top, 20.1 um slice | top-place-5, slice-place-4 |
| Outline | 2:1, two rows of four slices, channels at most 12 um | die 543.56 x 271.78 um, channels 10.04 um, spine 29.6 um | top-place-5 |
| Slice utilization | 52% routed | 48.2% placed, outline sized for 51.9% routed | slice-place-4 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | held by the floorplan check; the slice routes on M2-M6 with no overflow or router violation; the top is not routed | slice-route-1, top-place-5 |
| Static IR drop | 0.6% slice, 1.8% top | not run | none |
| SLVT share | at most 32% | 5.6% of the slice's and 4.3% of the top's synthesized cells, before timing repair | synthesis of commit 9b39210 |
| Cells | slice 48,000 and top 28,000 planned (1.5 times allowed) | slice 25,013; top 60,331, a miss | synthesis of commit 9b39210 |

The top's size is over its bound because of the per-source, per-slice enqueue queues that the second
review of the plan called for, and it stands in `signoff/pending` with its figure. Global routing of the
top at this 29.6 um spine was tried outside the committed flow and overflowed on 13% of the die, and a
45 um spine removed the overflow, so the spine will widen in the first full pass (see `runs/`).

## Build and test

You need the installed tools that `tools/README.rst` lists, the machine's `signoff` command (the
project's sign-off: `signoff help` describes it) and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the slice through
placement (synthesis, floorplan, power grid, scan swap, placement and chain stitching), the equivalence
check of the placed slice against the RTL, the early constraint checks at both levels, and the
floorplan and scan check. It takes about 50 minutes on 15 cores.

Other targets:

| Target | What it builds |
|---|---|
| `make qm_slice-place`, `make ashland_qm-place` | one level through placement; each stage reruns only when its inputs change |
| `make equivalence` | the placed slice netlist against the RTL |
| `make early` | early sign-off of constraints and taps at both levels |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro order and orientation, chains and routing layers |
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
| `flow/` | floorplan, power grid, scan, placement and stitching scripts, one per stage |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the floorplan and scan check, the bump list for the top's power sources |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, port budgets, review table, TAP and BIST description, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
