================
Ashland-QM plan
================

Ashland-QM is the cell queue manager of the traffic manager in a 64-port 12.8 Tb/s shallow-buffered
fabric switch. For each egress queue it keeps a linked list of packets, and for each packet a linked
list of 256-byte cells held in the chip's packet buffer. The block is built in ASAP7 for 850 MHz
(1.176 ns) as eight identical hardened slices under a top level that holds the shared logic, about
206,000 cells and 64 SRAM macros in all. What the block does at its ports and registers is specified
in the Ashland-QM interface.


Levels
======

=====  ==============  ============================  =============  ===============
Level  Module          Instances                     Planned cells  First synthesis
=====  ==============  ============================  =============  ===============
top    ``ashland_qm``  1                             60,000         43,171
slice  ``qm_slice``    ``u_slice0`` to ``u_slice7``  24,000 each    24,128 each
=====  ==============  ============================  =============  ===============

Slice *s* serves egress ports 8\ *s* to 8\ *s*\ +7. The slices are instantiated one per line rather
than in a generate loop, so that names in the netlist and the parasitics stay plain. Each slice is
placed and routed once and used eight times as an abstract.

The slice is sized by the parameter ``QUEUES_PER_SLICE`` (24, 32 or 40, that is three to five
classes for each of eight ports), which the package ``qm_pkg`` sets for both levels. Queue state is
held in flops and is the part of the slice that grows with this parameter, while throughput does not
depend on it. The value is the one that brings a slice nearest 24,000 cells at the first synthesis,
which used the ASAP7 slow corner with RVT and SLVT cells:

====================  ================  ===========
``QUEUES_PER_SLICE``  Classes per port  Slice cells
====================  ================  ===========
24                    3                 21,490
32                    4                 24,128
40                    5                 26,794
====================  ================  ===========

``QUEUES_PER_SLICE`` therefore stays at 32.

The top's planned size is corrected to 60,000 cells. The first estimate of 14,000 cells predates
the queues between each ingress source and each slice, which finding S2 of the Ashland-QM design
review added. They hold 8,192 of the top's 14,360 flops, and each entry of depth costs about 2,048
flops (64 queues of a 32-bit record); every flop of the kit's QN-only scan flops also takes an
inverter. The top's first synthesis, with ``VOQ_DEPTH`` 4, had 43,171 cells, and the top synthesized
for sign-off, with scan and its repair, has about 60,000. The planned size is corrected to that
figure, not relaxed. The locked limits plan each level at twice its estimate (120,000 cells for the
top, 48,000 for a slice), and the sign-off command's size check passes a level at up to 1.5 times
that planned figure (180,000 cells for the top and 72,000 for a slice, buffers and ties aside).

The whole block as placed has 8 x 28,129 slice cells and 72,659 top cells, 297,691 in all, buffers,
taps and ties included (runs signoff-slice-12 and signoff-top-6); without buffers and ties the levels
hold 8 x 25,917 + 60,049 = 267,385 cells. That is 1.30 times the requirements' estimate of about
206,000 cells. Most of the difference is the top's enqueue queues, and about 7,500 cells are the
test points around the link macros.

Release 1.1 gates most registers and drops their recirculation multiplexers, and the link memory
wrappers hold their write leg as its complement, so the levels hold 8 x 22,253 + 44,228 = 222,252
cells without buffers and ties (runs signoff-slice-13 and record-top-18), 1.08 times the
requirements' estimate.


Slice
=====

=================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Unit               Function
=================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
enqueue unit       Takes one cell record per cycle from the top. Keeps one open packet for each of the eight ingress sources, links each cell to the previous cell of its packet, and links the packet into its queue when the last cell arrives. Returns each cell of a dropped packet to the free-cell manager at once, as a one-cell chain that needs no link write.
free-cell manager  Issues one pointer per cycle on ``alloc_`` through a two-entry output stage. After reset the pointers come from a counter (0 to 1,023), then from a ring of 16 released and dropped chains (first and last cell), newest first, each walked through the allocation copy of the cell links. When the ring holds 8 chains, allocation parks the chain it is walking and takes the newest, so that chains are used as they arrive. At 10 chains the two oldest are joined by one link write, which yields to an enqueue write in the same bank. ``enq_ready`` and ``rel_ready`` fall only when the ring could overflow.
queue state        Flops for each queue: head packet (head cell and length), the next packet prefetched from the packet link, the tail packet and the packet count. Drives ``qstat_nonempty``.
request skid       A register at the slice pins, three entries and a lookup register on the single ``sched_req_`` lane. The entries keep the requests that arrive under the one-cycle-old copy of ``sched_req_ready`` in the top, and the lookup register looks up and pops one queue per cycle.
dequeue engines    Eight, one per port. Each holds its current packet and five request places, and walks the cells of its packets through the walk copy.
walk arbiter       Grants the walk read port to one engine per cycle (see `Requests and latency`_). Plans the cycles in which ``sched_req_ready`` is lowered to leave a slot for continuing engines, and drives ``qstat_port_ready``.
output lane        A four-entry queue that drives ``deq_`` from registers and holds the cells in flight while ``deq_ready`` is low.
SEC-DED            An encoder on each link write and a decoder on each link read. Counts corrected and uncorrectable errors, and injects an error mask into the next enqueue link write for tests.
link memories      Eight macro wrappers, each with a BIST collar (input muxes, read comparator, fail flag, first failing address).
BIST sequencer     March C- on the eight macros at once, started and read by the top.
slice registers    Counters and controls on the core-clock register bus ``reg_``.
=================  ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================


Memories
========

Each macro is ``fakeregfile_128x64``: 128 words of 64 bits, one read port and one write port with
separate clock pins (``rclk``, ``wclk``), a bit write mask, 8.36 by 33.6 um, with all signal pins on
its west edge on M4. Its only timing view is typical, so timing derates it by 10% and all figures
that depend on it are estimates. The shipped simulation model does not match its LEF, so the
project has a model of its own (``sim/fakeregfile_128x64.sv``).

==========================  ================  ==========================================================  ================
Memory                      Macros per slice  Entry                                                       Entries per word
==========================  ================  ==========================================================  ================
cell link, walk copy        2                 next cell (10), end flag (1), check (5)                     4
cell link, allocation copy  2                 the same                                                    4
packet link                 4                 next head cell (10), next length (14), check (6), 2 unused  2
==========================  ================  ==========================================================  ================

The entry layouts and the end-flag convention are in the interface. Each enqueued cell causes at most
one cell-link write and each packet at most one packet-link write. Each cell-link write goes to both
copies with a lane mask, so the copies stay equal, and each copy has a separate read port.

The wrapper clocks ``wclk`` from the inverted ``core_clk`` and launches the write address, data, mask
and enable from rising-edge registers. A write therefore lands in the middle of the cycle after it is
presented, and a read at the next rising edge sees it. Reads and writes never share an edge, so
neighbouring entries of one word cannot collide.


Loops
=====

Three paths must close in one cycle, because one hot port streams a jumbo packet at one cell per
cycle and one queue can send single-cell packets back to back.

===========  ============================================================================================================================================================
Loop         Path
===========  ============================================================================================================================================================
cell walk    walk-copy ``rdata_out``, lane select, SEC-DED correction, continue or next-packet select, engine grant mux, BIST collar mux, ``raddr_in`` of both walk banks
allocation   the same on the allocation copy
packet link  ``rdata_out``, half select, SEC-DED correction, next read address and queue-state update
===========  ============================================================================================================================================================

Selects, grants and bank enables come from registers, and only the read data takes the late path.
When ``deq_ready`` is low, the decoded next pointer is held in a register and the read is repeated.

The loop budget is derived from the period less the setup uncertainty, with the 10% derate on the
macro's typical figures:

===================================  =====
Item                                 ps
===================================  =====
period                               1,176
setup uncertainty                    -30
macro clock to read data, 218 +10%   -240
macro address setup, 50 +10%         -55
left for logic and wire, before OCV  851
===================================  =====

The review of the plan estimated the whole walk loop at about 1,185 ps in RVT cells and about 930 ps
in SLVT cells against 1,146 ps. The loops are therefore the first place for SLVT cells, within the
limit of 32% of all cells. The cell decoder is built as syndrome trees followed by a one-hot flip per
data bit to keep it shallow.


Top
===

===================  ============================================================================================================================================================================================
Unit                 Function
===================  ============================================================================================================================================================================================
ingress registers    Register ``enq_`` at the west edge, one record per source.
enqueue crossbar     A queue of ``VOQ_DEPTH`` records for each source and slice, one arbiter per slice over the eight sources, and pipeline registers along the spine to the slices.
admission            One per slice in the path to the slice. Charges a packet's cells at its first cell against the port, slice and block counters and their thresholds, and marks the cells of a dropped packet.
return paths         ``alloc_`` through a two-entry FIFO at the west edge, ``rel_`` through a two-entry FIFO at the east edge, ``deq_`` as wires from the slices to the east pins.
scheduler paths      ``sched_req_`` as buffered wires from the east pins to a register at each slice pin. ``qstat_`` and ``sched_req_ready`` from top registers beside the east pins, one cycle behind the slice.
register ring node   On ``ring_clk``, crossing to the core-clock register bus that reaches the top registers and the eight slices.
TAP                  IEEE 1149.1 on ``tck``, chained in by the chip's TAP.
BIST controller      On ``core_clk``. Starts the eight slice sequencers, gathers done and fail, and holds the results for the TAP.
reset synchronizers  One for each clock domain in the top, one for the core reset on ``ring_clk`` that the ring node reads, and one in each slice for ``core_clk``.
===================  ============================================================================================================================================================================================

``VOQ_DEPTH`` is sized by a cycle model of the crossbar with eight sources offering a one-cell
packet in each cycle to random slices, so that each slice takes at least 0.92 records per cycle.
That figure is what eight 200G ports need at 1.74 Tb/s per slice (1.6/1.74). Each slice arbiter
serves full queues first, because a full queue stalls its source, and makes a plain round-robin
choice in every eighth cycle, so that no queue waits without bound. A record that its arbiter picks
at once reaches the slice pins about 6 cycles after it enters at the ``enq_`` pins. The model gives
these records per cycle:

=================  =============  ================  ============
Arbiter            ``VOQ_DEPTH``  Mean over slices  Lowest slice
=================  =============  ================  ============
plain round robin  4              0.923             0.917
full queues first  3              0.926             0.920
full queues first  4              0.946             0.940
=================  =============  ================  ============

Depth 3 meets the goal with no margin in the lowest slice, so the default depth is 4. The pattern of
finding S2 of the design review, one source sending to slices A A B B and another A B B A, reaches
one record per cycle. With random 36-cell packets a slice takes only about 0.55 records per cycle in
the model, because a whole packet goes to one slice and no short queue absorbs it. The throughput
workload avoids this by moving all sources on the same cycle. The model is not part of the
repository, and the ``random_dest`` run of the testbench measures the RTL against the same goal.


Floorplan
=========

::

    west                                                          east
    +--------------------------------------------------------------+
    | u_slice0 R0   | u_slice1 R0   | u_slice2 R0   | u_slice3 R0   |
    |  pins south   |               |               |               |
    |==============================================================|  spine
    | u_slice4 MX   | u_slice5 MX   | u_slice6 MX   | u_slice7 MX   |
    |  pins north   |               |               |               |
    +--------------------------------------------------------------+
           south edge: ring, TAP, scan, clocks and resets

The die is a 2:1 rectangle with two rows of four slices along an east-west spine that holds the top's
logic. The lower row is flipped (MX), so each slice has its ports on its spine edge. Channels between
slices are at most 12 um wide. Ingress pins are on the west edge, egress and scheduler pins on the
east edge, and ring, TAP, scan, clock and reset pins on the south edge. From west to east the spine
holds the ingress registers, crossbar and admission, then the register bus master, BIST controller and
clock root at mid-width, then the dequeue return and scheduler trunks.

In a slice, enqueue and allocation pins are on the western part of the spine edge, dequeue, release,
scheduler and status pins on the eastern part, and register, BIST, scan, clock and reset pins between
them. The eight macros stand in a row along the far edge, in pairs that face each other (MY and R0)
across a shared pin channel. From west to east the pairs are the allocation copy, two packet-link
pairs and the walk copy. The read-data pins, at the low end of each macro, face the logic. The
enqueue unit and the free-cell manager sit in the west, the queue state in the middle and the dequeue
engines in the east, with the walk-loop logic directly under the walk pair.

Slice utilization is 52% at the routed slice, after scan flops, the clock tree, repair and hold
buffers, so the outline is sized from the routed area and not from synthesis. The first estimate:

=====================================================================  ===============================
Item                                                                   Figure (estimate)
=====================================================================  ===============================
synthesized cells, 24,000 at about 0.15 um2                            3,600 um2
growth to routing (52% at synthesis became about 62%)                  x 1.19, 4,284 um2
macros, 8 x 8.36 x 33.6 um                                             2,247 um2
core area at 52%                                                       about 12,600 um2
slice outline with the macro channel and halos                         about 120 x 108 um (13,000 um2)
die, four slices and three channels wide, two rows and the spine high  about 530 x 265 um
spine                                                                  about 30 um high
=====================================================================  ===============================

The spine was sized for the top's planned 14,000 cells (about 2,100 um2) and its buffers. At the
first synthesis the top has three times as many cells (about 6,500 um2), which is part of the open
size miss described under `Levels`_. The longest spine route, from the east edge to the pins of
slice 0 or 4, is about 430 um.

The first full pass measured the growth from synthesis to the routed slice at about 6%, taps
included, against the 19% of the estimate. The floorplan script now sizes the slice for 5% growth of
the synthesized and scan cells, plus its taps, and the routed slice (run slice-route-3) gives the
outline below, which can join the limits.

=====================================================================  ===============================
Item                                                                   Figure (slice-route-3)
=====================================================================  ===============================
synthesized cells                                                      3,584 um2
scan flop swap                                                         394 um2
routed cells, taps included (x 1.06)                                   4,224 um2
macros                                                                 2,247 um2
slice core                                                             118.26 x 105.84 um (12,517 um2)
routed slice utilization                                               51.7%
slice outline with margins                                             120.42 x 108.00 um (13,005 um2)
die                                                                    531.68 x 265.84 um
spine                                                                  45.5 um high
channels between slices                                                10.0 um
=====================================================================  ===============================

Release 1.1 gates most registers and drops their multiplexers, so the slice's cell area falls and
its core is sized again at 52% routed. At the narrower die that a square-ish slice gives, the top's
spine was 45.1 um high, and the gated top's ingress queues did not route there (the record of
release 1.1). The slice therefore keeps the width of release 1.0.2 and gives up height, so the top
keeps its die and its spine of 49.8 um. The slice's core margin is one row (0.27 um), since the
top's halo of 1.08 um round each slice keeps its pins clear, and the core fills the rest of the die:

=====================================================================  ===============================
Item                                                                   Figure
=====================================================================  ===============================
synthesized cells                                                      3,577 um2
scan flop swap                                                         415 um2
slice core                                                             119.88 x 105.30 um (12,623 um2)
routed slice utilization                                               52.3%
slice outline with margins                                             120.42 x 105.84 um (12,745 um2)
die                                                                    531.68 x 265.84 um (141,344 um2)
spine                                                                  49.8 um high
channels between slices                                                10.0 um
=====================================================================  ===============================

Clocks
======

============  ==================  ==============
Clock         Frequency           Where
============  ==================  ==============
``core_clk``  850 MHz (1.176 ns)  slices and top
``ring_clk``  100 MHz             top, ring node
``tck``       50 MHz              top, TAP
============  ==================  ==============

The three clocks are asynchronous to each other, and each crossing goes through a two-flop
synchronizer or a four-phase handshake. Setup uncertainty is 30 ps, hold uncertainty 8 ps, and OCV is
5% on cells and nets. Constraints are written in ps and fF.

``core_clk`` enters at mid-width on the south edge, climbs the centre channel to the spine and feeds
the eight slice clock pins through a balanced tree. The top's tree delivers the top registers at the
slices' register arrival, which the slice Liberty gives, so that the port budgets and the crossings
between the levels see one clock. ``ring_clk`` and ``tck`` stay in the south part of the spine,
beside the ring node and the TAP. The macro write clock is ``core_clk`` inverted inside each
memory wrapper.


Clock gating
============

From release 1.1 a register group that loads under one condition, false in most cycles, takes its
clock through a clock gate, and its recirculation multiplexer goes. Each gate is an instance of the
wrapper ``qm_clock_gate``, which holds the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``: a
latch open while the clock is low, then an AND). Its enable is exactly the OR of the conditions under
which release 1.0.2 gave the group a new value, reset terms included, and inside the gated block the
last arm loads unconditionally, so every output is unchanged cycle by cycle. A few top groups that
are read only under a valid (the grant record, the admission stage records, the release fields and
the register read data) now hold while release 1.0.2 loaded values that nothing read. From release
1.2 the wrapper's test enable is ``scan_en``, so in ``shift`` every gate is open and every flop
shifts, and in ``capture`` each gate follows its own enable (section Test enable below). In
``func`` and ``bist`` the gates follow their enables.

================================  =================================================  =========================
Group                             Enable                                             Gates
================================  =================================================  =========================
queue state, head packet          a pop, a link into an empty queue, a fetched head  one per queue
queue state, next packet          a link behind the head, a fetched next packet      one per queue
queue state, tail                 a link or a truncation                             one per queue
queue state, count                a link, a pop, a truncation, a reset               one per queue
enqueue, open packet              a first cell or a kept cell of that source         two per source
dequeue engines, place records    a write of that place entry                        one per entry
free cells, ring ends             a write of that ring entry                         one per entry
link memory write registers       a write request (functional or BIST)               one per memory
slice and top register words      a bus write or a reset                             one per word
ingress queues                    a push or a pop of that queue                      one per queue (64)
ingress grant records             a grant to that slice                              one per slice
admission                         a step of a port's count, a load of a stage        one per port or stage
BIST controller results           a reset or BIST mode                               one
================================  =================================================  =========================

The register counts, gate counts and the share of each gate's cycles that it is closed in the
workload are in the record of release 1.1, from the synthesized netlists and from a monitor run of
the workload test.

These stay ungated: registers that load in nearly every cycle (pipeline stages and valid flags), the
registers that capture input pins or drive output ports, whose clock arrival sets the port budgets,
the reset synchronizers and synchronizers, the ring node on ``ring_clk``, the TAP on ``tck``, and
single flags. Some gated registers still launch or capture at a level crossing (the admission unit's
first output entry to the slices' ``enq_`` pins, the BIST results and register responses from the
slices) or launch a macro's read address, so their branches are balanced with the port registers'
by the tree builder and held by the port budgets and the macro hold margins. A gated register holds its value through a core reset unless its enable has the reset
term. Registers with a synchronous reset have it, so they clear as before; the data registers
without a reset are don't-care after a reset in both releases.

Gates in the tree
-----------------

A gate is a sink of the core clock's tree, and the tree builder builds a sub-tree behind each gate
that drives more than one leaf cluster. The flops behind one gate can lie far apart, since each bit
sits near its own logic (an ingress queue entry's 32 flops spread over about 150 um of the spine), so
before the tree is built a gate whose flops span more than 40 um in x or y is copied by place, each
copy on the same enable serving a local part of at least 8 flops and standing at that part's centre.
A part is cut along its larger spread. The gated sub-trees are balanced against the ungated branches
by the tree builder, so the register groups' insertion delays stay within the skew that the port
budgets and the level crossings allow. The insertion and the skew at the port registers and across
the register groups are reported before and after gating in the record.

Timing of the enables
---------------------

A gate's enable is timed by the gating check of the cell's Liberty: setup before the rising edge at
the gate and hold after it. The gate stands about one tree level above its flops, so an enable has
the period minus that share of the insertion, minus the gate's setup. The enables are decodes of
registered indexes and valids, a few gates deep, so they have most of the 1,176 ps period. The check
is made at SS in ``func``, ``capture`` and ``bist``. Hold at the port registers does not change,
since those stay ungated.

Test enable
-----------

Every gate's test enable is ``scan_en``. In ``shift`` every gate is open, and in ``capture`` each
gate follows its own enable, so scan observes the enable, the gate's latch and the logic that
computes the enable (case G2 of the design review). A gated register whose enable is low holds its
value, and that is its next state, so it still captures what its logic gives.

A gate takes ``scan_en`` wherever capture can set its enable from scanned registers or from pins
that the tester drives. It would keep ``scan_mode`` only where the constants of ``capture`` hold its
enable at 0, since its flops would then never capture. Every gate of the block takes ``scan_en``:
each enable is a decode of scanned registers (or of the reset pin, which the synchronizers pass in
scan mode), no gate runs on ``ring_clk`` or ``tck``, and no enable reads the TAP's unscanned state or
a macro's read data. The group-by-group table, and how a SAT query on each level decides it, are in
Ashland-QM test enable of the clock gates.

``scan_en`` falls after the last shift edge and must settle at every gate before the launch edge.
At SS it settles 450.5 ps after the slice's pin at the farthest slice gate, and 661.2 ps
after the top's pin at the farthest top gate. It reaches the slices' pins at most 260.3 ps
after the top's pin, and flat timing across the hierarchy gives 746.5 ps from the top's pin to
the farthest gate. The test protocol therefore holds one dead shift cycle (10 ns, no clock pulse)
between the fall of ``scan_en`` and the launch edge, and the same after capture before ``scan_en``
rises for the next shift. The chain definitions and the integration notes carry this.

In ``capture`` the enables are timed at 1,176 ps against their gates, through the test points'
multiplexers, as in ``func``. ``scan_en`` is a timed input in ``shift`` with its own buffer tree to
the scan flops and the gates' test enable pins. Hold at those pins is timed in ``shift``, and slew
and capacitance in every mode. The flow times every path at the core clock and holds the test
enables at 0, and the slice's timing views leave them free, so that the top times ``scan_en`` into
the slices' gates.

Register polarity
-----------------

The kit's flops and scan flops have only an inverted output (QN). Synthesis keeps each register's
stored value equal to the RTL's, for the register-by-register comparison at sign-off, and so it puts
an inverter behind a flop wherever the true value is needed. Most of these inverters fed the flop's
own recirculation multiplexer, which needs the stored value, so they go with the multiplexers once the
group is gated. The rest stay where the logic that reads the flop needs the true value, unless
synthesis takes the inversion into that logic. Registers keep their stored polarity, so the
comparison with the RTL still proves every register.

Estimates
---------

==============================================  ================  ================
Item (estimate before synthesis)                Slice             Top
==============================================  ================  ================
flops behind a gate                             about 4,300       about 12,000
clock gates                                     about 250         about 300
multiplexers and inverters removed              about 5,000       about 20,000
cells after gating                              about 21,000      about 40,000
power at the workload, macros aside             about 5 mW        about 13 mW
==============================================  ================  ================

The slice's cell area falls by about 7%, so its core at 52% routed utilization shrinks by about 5%,
and the top's outline follows from the slices (2:1, two rows of four, channels at most 12 um, pin
edges as before).

Measured on the release layouts: 4,730 flops behind 256 gates in each slice and 11,790 behind 454
at the top; 23,543 and 43,881 cells without buffers and ties; 4.70 and 18.83 mW at the workload
without the link macros. The slice keeps the width and the die of release 1.1, so that the top keeps
its die (section Floorplan). The record of release 1.1 gives the figures before and after gating.


Resets and modes
================

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low, asserted asynchronously and released
through a two-flop synchronizer in each domain, and each slice has a separate synchronizer for
``core_clk``. All other flops use a synchronous reset from the synchronized reset, because ASAP7
scan flops have no asynchronous reset. Ready and valid outputs towards the ports are gated with the
synchronized reset, so they fall as soon as a reset is asserted. In scan mode the synchronizers pass
the raw reset pins. The minimum lengths and what each reset does alone are in the interface.

===========  ========================================================  ===============================================
Mode         Clocks                                                    Case analysis
===========  ========================================================  ===============================================
``func``     ``core_clk`` 1.176 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns  ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
``shift``    all clocks 10 ns, from the tester                         ``scan_mode`` 1
``capture``  as in ``func``                                            ``scan_mode`` 1, ``scan_en`` 0
``bist``     as in ``func``                                            ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
===========  ========================================================  ===============================================

``bist_mode`` is the register ``bist_mode_q`` in the top's BIST controller and the input
``bist_mode`` of each slice. BIST overwrites every link, so starting it takes the data paths out of
service until the next core reset. All modes are timed at both levels. ``scan_en`` is left free in
``shift``, so that it is timed there.


Port budgets
============

The top's budgets are given outside the block. The part inside is the period less that, and the
setup uncertainty comes out of the part inside.

===================================  =====  =======  ======  ==============================================================================
Ports                                Edge   Outside  Inside  Path inside the top
===================================  =====  =======  ======  ==============================================================================
``sched_req_`` in                    east   765 ps   411 ps  buffered wires along the spine to a register at the slice pin
``qstat_``, ``sched_req_ready`` out  east   765 ps   411 ps  from a top register beside the east pins
``enq_`` in                          west   647 ps   529 ps  to the ingress register at the west edge
``alloc_`` out                       west   529 ps   647 ps  from the FIFO register at the west edge
``deq_`` out, ``deq_ready`` in       east   470 ps   706 ps  between the slice pin and the east pin, no register in the top
``rel_`` in                          east   470 ps   706 ps  to the FIFO register at the east edge
``ring_in_``, ``ring_out_``          south  4 ns     6 ns    to and from the ring node registers
``tap_tms``, ``tap_tdi``             south  8 ns     12 ns   to the TAP registers
``tap_tdo``                          south  8 ns     2 ns    launched on the falling edge of ``tck``, half a period before the capture edge
``scan_`` in ``shift``               south  4 ns     6 ns    to the first top segment, from the last
===================================  =====  =======  ======  ==============================================================================

The scheduler closes its one-cycle selection loop through ``sched_req_`` and ``qstat_``, which is
why those two have 65% of the period outside. That leaves 411 ps to cross up to 430 um of spine to
eight slices, and the review of the plan showed that a slice register cannot reach the east pins in
that time (R4). So ``qstat_`` and ``sched_req_ready`` come from top registers beside the east pins, and
``sched_req_`` goes to a register at the slice pin.

The slice is constrained with an external delay at each port for the part of the path that lies in
the top. Ashland-QM slice port budgets derives these delays from the budgets above and lists them.
``sched_req_`` is the tightest crossing, because it has no register in the top. Flat timing across
the hierarchy checks the split.


Hold on macro inputs
====================

The macro needs 50 ps of hold at its typical corner, taken as 55 ps with the 10% derate at all
corners. Write address, data, mask and enable are launched on the rising edge and captured by the
inverted write clock, so they meet hold by half a period and need no hold buffers. Read address and
enable are launched and captured on the rising edge, so they need 55 ps plus the 8 ps hold
uncertainty of delay. That delay goes on the register outputs ahead of the grant and collar muxes and
never on the late path from the read data. The late path cannot fail hold, because it starts with the
macro access time.


Requests and latency
====================

The pointer of a first cell comes from the queue state and not from a walk read, so a first cell
leaves at a fixed depth. With ``deq_ready`` high, a request accepted at the top pins in cycle *t* moves like this:

=======  ========================================================================================================
Cycle    Where the request is
=======  ========================================================================================================
*t*      accepted at the top pins and wired to the slice pin
*t*\ +1  in the register at the slice pins
*t*\ +2  in the skid
*t*\ +3  in the lookup register, where its queue is looked up and popped and an idle port's first cell is granted
*t*\ +4  in the send register, while the walk copy reads the link of the cell
*t*\ +5  at the head of the output queue, on ``deq_``
=======  ========================================================================================================

The latency to an idle port is therefore 5 cycles, inside the bound that the interface gives. When
the slice takes the last cell of a packet in cycle *a*, it writes the cell link and links the packet
into its queue at *a*\ +2, and ``qstat_nonempty`` rises in the slice at *a*\ +3. A pop in the lookup
register clears the bit in the same way, and the top's copy follows one cycle later.

The skid has three entries and is followed by the lookup register, which pops one request per cycle.
The slice's ``sched_req_ready`` is high when the slice is in service, the cycle is not a hole (see
below), and the skid has room for the request in the pin register and those that may still arrive
under the two ready values already sent. The top's copy of it is one cycle later.

Each engine holds its current packet and five request places. The slice registers
``qstat_port_ready``\ [*p*] in cycle *c*\ +1 from the value decided in *c*, and the top copies it at
*c*\ +2. A request accepted then passes the pin register, the skid and the lookup register and takes
a place at *c*\ +6. A port that takes a request in every cycle therefore has six requests on their
way when the bit is decided, and the packet that finishes in that cycle frees room for one, so five
places are needed. The next value of the bit is high when the slice is in service and this holds::

    held + waiting + slice bit + top bit + 1 <= 6 + finishing

where held counts the current packet and the places in use, waiting counts the requests for port *p*
in the pin register, the skid and the lookup register, and finishing is 1 when the engine is granted
its last cell in that cycle. A scheduler that sends a request for port *p* in every cycle in which
the bit is high at the top pins therefore never overflows the places, and one queue can stream one
single-cell packet per cycle. The lookup holds a request only when the places of its port may be
full, which this rule never allows.

The walk arbiter grants in the order that the interface gives under Dequeue. A packet in progress is
kept within its bound by holes in the request stream. A hole decided in cycle *c* lowers
``sched_req_ready`` in the slice at *c*\ +1 and at the top pins at *c*\ +2, so no request can claim
the grant slot at *c*\ +5, which then goes to the continuing engine. The ready also stays low while a
first packet is pending, that is while a packet claimed for an idle port waits because the lane
could not take its first cell, and such a packet counts at once as one that needs a slot. A hole is
needed only in a cycle in which a first cell is possible at *c*\ +5, which is when an engine is idle,
holds at most four cells in all (five when the grant register serves it in cycle *c*), is dead after
a bad link, or a bad link is read in that cycle. The cells held count the rest of the current packet
and the whole length of every waiting packet. A waiting packet that a bad link cuts short shows
through the last two terms in time. While every port of a slice streams 36-cell packets, an engine
is served about once in eight cycles, so its last four cells span about 32 cycles, and the bench
measures runs of at most 38 cycles with ``sched_req_ready`` low. Wait counts
advance only in cycles in which the output lane can take a cell. After ``deq_ready`` has been low,
the pending first packets go ahead of new ones, which is why the first-cell bound holds only once
``deq_ready`` has stayed high for a while.

A packet that ends at an uncorrectable cell link leaves its engine dead for one cycle and then idle.
A request for that port accepted before the cell with ``deq_error`` has left is therefore not a
request to an idle port, and its first cell can wait behind packets at their bound.

Power
=====

Each slice has M1 and M2 rails and M5 and M6 straps, and it reaches the macros' M4 supply pins. Its
supply pins are on its highest supply layer. The top adds M7 over the whole die and an M8 and M9 mesh
fed by alternating VDD and VSS bumps at a 50 um pitch over the whole die. Each bump is given to the
analysis as feed points on the M9 straps under its pad rather than as one point.

The static drop limit is 3% of the supply at 1.25 times the larger of two loads: full-rate traffic on
every slice, or BIST on all macros. Static drop scales with current, so the limit is 3%/1.25 = 2.4%
at the measured load. A slice's drop and the top mesh's drop add at the slice's cells, so the limit is
shared: 0.6% for the slice and 1.8% for the top. The top gets the larger share because its mesh
carries the current of the whole die from the bumps, while a slice only spreads the current of its cells over
its straps. The review of the plan estimated the top's drop at about 1.0% with a dense M8 and M9 mesh
and bumps given as points across their pads, and at about 2.0% with one point per bump.

Macro power is at least 4 mW per active macro at 850 MHz, that is at least 256 mW for 64 macros in
BIST (estimate). The macro Liberty gives about 4.7 mW per macro under BIST activity, which the
drop scripts take. The traffic load comes from the workload run of the testbench. The BIST load
comes from the netlist simulation of March C- on all 64 macros at 850 MHz, whose activity the drop
scripts read:

=============  ================  ==============  ==================  ==================
Level          BIST, macros      BIST, logic     BIST, total         Workload
=============  ================  ==============  ==================  ==================
slice          8 x 4.70 mW       8.7 mW          46.3 mW             48.2 mW
block          64 macros         21.8 mW (top)   392.3 mW            413.2 mW
=============  ================  ==============  ==================  ==================

The workload is the larger load at both levels, so both levels are held to their shares at the
workload, and the BIST activity is scaled up to it where its distribution is used.

Grid
----

Most of a slice's current enters at its macros, and in the flipped lower row the macros sit along
the die's bottom edge, 25 um below the first bump row. With each slice's current drawn where its M6
pins meet the top's M7 straps, the first grid (M7 every 10.8 um, M8 and M9 2 um wide, four pairs per
bump pitch, centred on the bump rows) gave 9.8% at the slice pins. The grid is therefore:

============================  ====================================================================
Layer                         Straps
============================  ====================================================================
slice M5                      0.12 um, every 4.32 um over the rows and every 1.08 um over the macros
slice M6 (supply pins)        0.288 um every 5.4 um
top M7 over the slices        0.544 um pairs every 2.268 um, crossing every M6 pin
top M7 elsewhere              0.544 um pairs every 10.8 um, leaving the spine's routes their tracks
top M8                        2 um, 1 um apart, eight pairs per bump pitch
top M9                        2 um, 1 um apart, eight pairs per bump pitch
============================  ====================================================================

The M8 and M9 pairs keep to the bump grid, so every bump has a strap of its own net under its pad,
and are shifted by whole pitches so that the first straps lie at the die's edges. 2 um is the
kit's widest strap on both layers, and 1 um the least spacing of such straps. M7 signals over the
lower row use at most about 44 of the 169 tracks of a 10.8 um band, which leaves about 70 free at
a strap pair every 2.268 um, the least pitch of such pairs.

A slice's drop is analyzed with the slice fed only where the top's M7 straps cross its pins. The
top's drop is analyzed twice: by the sign-off command, which charges each slice's whole current at
one node, and by a script of the project that stands each slice's current on the M6 to M7 vias over
its pins, shared by the slice's own power map.


Test
====

Scan is full, with 64 chains. Each chain is one top segment followed by one slice segment, and slice
*s* carries chains 8\ *s* to 8\ *s*\ +7, so all slices carry an equal share. The top's flops are
split evenly over the 64 top segments, and chain lengths stay within 5% of the mean. A lockup latch
(``DLLx1``) sits at every change of clock domain and at every crossing between a slice and the top.
Chains are stitched in placement order after the first global placement, with no hop over 40 um
outside the boundary crossings. The TAP controller's state and instruction registers stay out of the
chains. ASAP7 scan flops have no asynchronous reset and only a QN output, which the scan insertion
handles.

The loops begin and end at macro pins. In capture the read data is unknown and the read address ends
at a macro pin with no scan flop to observe it, while BIST compares raw read data and so bypasses the
lane select, the correction and the grant mux. Test points close this gap (finding S4 of the
Ashland-QM design review). They are the one RTL change after the freeze.

Test points
-----------

Each link memory wrapper gets a 16-bit scanned test register beside its macro:

* **Observation.** In every cycle the register's low byte takes the outputs of the wrapper's collar
  muxes, read enable and read address, that is the values at the macro's ``ren_in`` and
  ``raddr_in``, and its high byte takes the low byte's last value. A capture pulse therefore stores
  the end of each loop in scan flops.
* **Control.** While ``scan_mode`` is high (shift and capture), the read data that the wrapper hands
  to the logic is not the macro's but the test register's content, rotated by four bits more in
  each 16-bit lane: lane *k* carries the register rotated left by 4\ *k*. The scan load then sets
  the word that reaches the lane and half selects, and different lanes and different banks carry
  different words, so that a wrong lane or half select changes the corrected pointer.
* BIST compares the read data after the scan-mode leg. With ``scan_mode`` low in ``func`` and
  ``bist`` this is the macro's own data, so BIST also covers the leg's macro-data input, and in
  capture the comparator sees the test register's known word instead of the macro's unknown one.
  Synthesis keeps each wrapper's read data as a net of its own, so the leg stays a cell that the
  lane selects and the comparator share, and is not folded into the select gates, where its
  macro-data input would be reached by neither scan nor BIST.

In each loop the control leg sits between the macro's ``rdata_out`` and the lane select (half
select in the packet-link loop), and the observation register hangs on the collar mux output beside
``raddr_in``:

===========  ====================================================================================================================================================================================================
Loop         Path with the test points
===========  ====================================================================================================================================================================================================
cell walk    walk-copy ``rdata_out``, **scan-mode leg**, lane select, bank select, SEC-DED correction, continue or next-packet select, engine grant mux, BIST collar mux, ``raddr_in`` and **observation register**
allocation   the same on the allocation copy
packet link  ``rdata_out``, **scan-mode leg**, half and bank select, SEC-DED correction, next read address and queue-state update, collar mux, ``raddr_in`` and **observation register**
===========  ====================================================================================================================================================================================================

In capture the loop runs from the test register through the scan-mode leg and the loop's logic to
the observation register, and is timed at speed in ``capture``. It is shorter than the functional
loop, which starts at the macro's read data (about 240 ps after the clock against about 110 ps for
the test register at the slow corner). In ``func`` the scan-mode leg is a mux level in each loop, and the observation register is
one more end point of the loop, with a flop's setup in place of the macro's 55 ps.

The cost, per slice and for the block, estimated before synthesis (ASAP7 scan flop with its QN
inverter about 0.34 um2, a two-input mux leg about 0.09 um2):

========================================  ============  ============  =====================
Item                                      Per macro     Per slice     Block (64 macros)
========================================  ============  ============  =====================
scanned flops                             16            128           1,024
scan-mode legs on read data               64            512           4,096
area                                      about 11 um2  about 90 um2  about 720 um2
========================================  ============  ============  =====================

The test points add 128 scanned flops to each slice, 16 to each slice chain, the same in every
slice, and no lockup latch, because every test register runs on the rising edge of ``core_clk``.

Synthesis shares a collar mux between the banks of one loop where their inputs are equal, so some
observation registers capture the same net. In ``func`` and ``bist`` the test registers clock in
every cycle, which adds a small load (estimated at 0.1 to 0.3 mW per slice).

Memory BIST runs March C- on all 64 macros at once at 850 MHz. The collar muxes sit inside the loops
and are timed there. Through the TAP you can start BIST, read done and one pass or fail bit for each
macro, and read the first failing address of any macro. The instructions are described in Ashland-QM
TAP and BIST.


Verification
============

The specification and a reference model come before the RTL. The self-checking top-level testbench
is written from the interface specification and tests each slice where it stands. Its figures and
goals are listed under Performance in the interface. Scripts of the project cover a scan shift
simulation through all chains, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, the static drop at the BIST load, utilization, channel
widths, pin sides, macro orientation, chain lengths and hops, routing layers and the SLVT share.

RTL freeze
----------

The RTL has been frozen since commit 85b778b, the last change to ``rtl/``, which gave the reset
synchronizer's scan bypass a gate of its own after the top's crossing check. Coverage (90% of lines
and branches) runs in CI from commit b96b32b on. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in ``runs/``. The one such
change so far is the second review's case 4, the test points around the link macros (commits
8ad615d and e3848a6, recorded in ``runs/test_points.rst``).
