============================
Ashland-QM integration notes
============================

Ashland-QM is delivered as a hard block. The top level ``ashland_qm`` has a layout of its own that
holds eight placed instances of one hardened slice ``qm_slice`` and the shared logic in the spine
between the two slice rows. The Ashland-QM interface specifies every port and register. These
notes give what the chip must provide around the block and what it receives.

Figures that the final layout run can still change are marked with the run that they come from,
as the repository's table of runs names it, so that you can update them from a later run.


Outline and pins
================

The die is 531.7 x 265.8 um (run top-final-18), and each slice is 120.4 x 105.8 um (run
slice-route-12). Signals use M1 to M7, and M8 and M9 carry only the supply. The block has 1,471
signal pins:

=====  =====  ===============================================================================
Edge   Layer  Ports
=====  =====  ===============================================================================
west   M4     ``enq_``, ``alloc_``
east   M4     ``deq_``, ``rel_``, ``sched_req_``, ``qstat_``
south  M5     ``core_clk``, ``ring_clk``, ``tck``, the three resets, ``ring_``, ``tap_``, ``scan_``
=====  =====  ===============================================================================

``core_clk`` and ``core_rst_n`` sit at mid-width on the south edge.


Clocks
======

============  ==================  =======================================  ==========================
Pin           Frequency           Domain                                   In ``shift``
============  ==================  =======================================  ==========================
``core_clk``  850 MHz (1.176 ns)  every data lane and every slice port     100 MHz, in phase
``ring_clk``  100 MHz             ``ring_in_``, ``ring_out_``              100 MHz, in phase
``tck``       50 MHz              ``tap_tms``, ``tap_tdi``, ``tap_tdo``    100 MHz, in phase
============  ==================  =======================================  ==========================

The three clocks are asynchronous to each other in functional use and BIST, and every crossing
inside the block is synchronized. In scan shift the tester drives all three at 10 ns and in phase.
The constraints carry 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation.

Every port budget counts from the mean arrival of the clock at the block's registers, and the ring
and TAP trees end within 8 ps of the core clock's mean arrival. That arrival is about 346 ps after
the ``core_clk`` pin at SS on extracted wires (``make clock-groups`` on the release layouts). Treat the block's clock pins as sinks with that
insertion delay when you balance the chip's tree, so that the chip's registers on the block's lanes
see the same edge as the block's registers.

Clock gates
-----------

Most register groups of the block take their clock through an integrated clock gate of the kit
(``ICGx1_ASAP7_75t_R``, behind the wrapper ``qm_clock_gate``): 256 in each slice and 454 in the
top, and the layout copies a gate by place where its flops lie far apart (563 copies at the top,
11 in each slice). The gates' test enable is ``scan_en``, so every gate is open in
``shift``, and in ``capture`` each gate follows its own enable, which the scan load sets. In ``func``
and ``bist`` a gate opens only in cycles where its registers load. The gates' enables are timed
against their clock at SS in every mode, ``capture`` included. Scan therefore observes each gate's
enable logic, its latch and the gate: a capture pulse loads a gated register only where its enable
is high, and holds it otherwise. The test program must keep the dead cycle of the protocol below, so
that ``scan_en`` has settled at every gate before the launch edge.


Resets
======

==============  ======  ===============================================  =============================================
Pin             Domain  Minimum length                                   After the pin rises
==============  ======  ===============================================  =============================================
``core_rst_n``  core    16 ``core_clk`` cycles, with the clock running   every lane ready within 16 ``core_clk`` cycles
``ring_rst_n``  ring    4 ``ring_clk`` cycles, with the clock running    the ring node out of reset after 2 edges
``trst_n``      TAP     4 ``tck`` cycles, with the clock running         the TAP out of reset after 2 edges
==============  ======  ===============================================  =============================================

Each reset is active low. It acts at once when asserted, and is released through a two-flop
synchronizer in its own domain, so you can assert and release it at any time. The registers behind
the synchronizers reset synchronously, so the clock must run for the minimum length. Every ready and
valid towards the lanes of a domain is low from the moment its reset is asserted until the domain
has left reset.

Each reset acts only on its own domain, except that a core reset withdraws a register response that
waits on ``ring_out_``, and any order is allowed. At power-up, assert all three,
start the clocks, and release them together or the core reset last. In scan mode the synchronizers
pass the reset pins straight through, so the tester controls the resets directly. Hold all three
high during shift.

What a core reset revokes
-------------------------

A core reset frees all 1,024 cells of every slice, empties every queue, and revokes every pointer
that the block issued before it on ``alloc_`` or ``deq_``:

* free pointers that the buffer writer took on ``alloc_`` and has not yet enqueued,
* pointers already enqueued, whether their packets are queued, open or still in the crossbar,
* pointers sent on ``deq_`` whose packets the egress has not yet released on ``rel_``.

It also ends BIST mode and clears the BIST results. The register ring keeps a request that meets
the reset and executes it afterwards. A response that waits on ``ring_out_`` when the reset is
asserted is withdrawn, so ``ring_out_valid`` falls without a transfer, and it is sent again after
the request has run. The next node on the ring must accept that. The TAP is not affected.

Because the block issues cells 0 to 1,023 again after the reset, a pointer kept across it is issued
twice and corrupts the queues. Reset the buffer writer and the egress with the block:

* Drive their resets from ``core_rst_n``, or from a reset that is asserted whenever it is.
* Discard every pointer of the block that they hold before any of their readies or valids rise
  again. Enqueue no revoked pointer, release none, and do not continue a packet that was open at
  the reset.
* Restart the scheduler's view of the queues, since all queues are empty.


Scheduler
=========

Each slice has one request lane. The scheduler must keep one rule per port:

* Send a request for port *p* of slice *s* only in a cycle in which ``qstat_port_ready``\ [8\ *s*
  + *p*] is high at the block pins.

The request is taken at an edge at which ``sched_req_valid`` and ``sched_req_ready`` of the slice
are both high. While the bit stays high you can send a request for that port in every cycle, which
lets one queue stream single-cell packets at one per cycle. Outside reset and BIST, the bit is
high in cycle *t* whenever no request for the port was accepted in cycles *t*\ -4 to *t*\ -1 and
every packet claimed for it showed its last cell on ``deq_`` before cycle *t*. Under the rule no
request waits behind a request for another port. A request that breaks it is not lost, but it waits in the slice, holds up
the requests behind it, and voids the latency and starvation bounds of the interface.

``sched_req_ready`` also falls for a cycle or two to give ports with a packet in progress their
slots, for up to 40 cycles in a row while all eight ports of a slice stream 36-cell packets, and
while a first packet waits
after ``deq_ready`` was low. Keep the request or choose another in the next cycle.
``qstat_nonempty`` and ``qstat_port_ready`` lag the requests that they reflect, and the interface,
under Scheduler requests and queue status, gives the lag and the condition for a request that is
sure to find a packet.


Port timing
===========

Inputs are captured and outputs launched on the rising edge of their clock, except ``tap_tdo``,
which is launched on the falling edge of ``tck``. The budget outside is the chip's share of the
cycle, as the constraints set it, and the rest is the block's:

==============================================================  =====  ============  ===========  ===========
Ports                                                           Clock  Edge          Outside      Inside
==============================================================  =====  ============  ===========  ===========
``sched_req_`` in, ``sched_req_ready`` and ``qstat_`` out        core   rising        765 ps       411 ps
``enq_`` in, ``enq_ready`` out                                   core   rising        647 ps       529 ps
``alloc_`` out, ``alloc_ready`` in                               core   rising        529 ps       647 ps
``deq_`` out, ``deq_ready`` in, ``rel_`` in, ``rel_ready`` out   core   rising        470 ps       706 ps
``ring_in_``, ``ring_out_``                                      ring   rising        4 ns         6 ns
``tap_tms``, ``tap_tdi`` in                                      tck    rising        8 ns         12 ns
``tap_tdo`` out                                                  tck    falling       8 ns         2 ns
every port but the resets, in ``shift``                          all    as above      4 ns         6 ns
``scan_`` in ``func``, ``capture`` and ``bist``                  core   rising        100 ps       not sampled
==============================================================  =====  ============  ===========  ===========

The scheduler closes its one-cycle selection loop through ``sched_req_`` and ``qstat_``, which is
why those ports leave it 65% of the period. Hold is checked with nothing outside the block: an input
may change right at the edge, and an output changes no earlier than the edge, so any hold margin
that the chip's registers need comes from the chip's side. The constraints drive every input
from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so keep the chip's drivers at least
that strong and its loads no larger. The reset pins are asynchronous and carry no budget.
Ashland-QM plan, Port budgets, derives the inside figures, and Ashland-QM slice port budgets shares
each crossing between the top and the slices.


Power
=====

The supply comes from bumps on a 50 um grid over the whole block, which alternate VDD and VSS along
both axes. The block's grid expects the first bump centre 25 um from its lower left corner in both
directions, with VDD there and wherever column plus row is even. The die of run top-final-18 holds
11 x 5 bumps, 28 VDD and 27 VSS. Place the chip's bumps on that grid.

=========  ====================================================================================
Layers     Supply structure
=========  ====================================================================================
M9         the top's straps, 2 um wide and 1 um apart, eight VDD and VSS pairs in each 50 um
           bump pitch
M8         the top's straps, 2 um wide and 1 um apart, eight pairs in each bump pitch
M7         the top's 0.544 um strap pairs, every 2.268 um over the slices, where they land on the
           slices' M6, and every 10.8 um elsewhere
M6         0.288 um straps every 5.4 um in the spine and in every slice, the slices' straps being
           their supply pins
M5         0.12 um straps every 4.32 um over the rows and every 1.08 um over the link macros
M1, M2     rails along the rows
M4         the link macros' supply bars, strapped from M5
=========  ====================================================================================

The M8 and M9 pairs keep to the bump grid, so every bump has straps of its own net under its pad,
and they are shifted by whole pitches so that the first straps lie at the die's edges. The block
takes its supply on the M9 straps under the bump pads. Each pad covers four M9 straps of its net,
and fewer for the two VSS bumps of the east column, whose pads reach past the die's edge. The block has no supply pins of its own in its layout, so the chip connects the bumps to the
VDD and VSS straps of M9 directly.

The static drop limit is 3% of the supply at 1.25 times the larger of two loads, full-rate traffic
on every slice or BIST on all 64 macros. At the measured load that is 2.4%, shared between the
levels because their drops add: 0.6% inside a slice, from its supply pins to its cells, and 1.8% in
the top, from the bump pads to the slices' pins and the top's cells. The analysis takes each bump
as an ideal source on the M9 straps under its pad. The drop in the package, the bumps and any chip
metal above M9 is therefore not part of the 3%, and the chip must hold the supply at the pads.

With most registers gated, the two loads are close: BIST is the larger at a slice and the traffic
load at the block.

=========  ==========  ===========  ==================================================================
Load       Slice       Block        Run
=========  ==========  ===========  ==================================================================
traffic    42.4 mW     357.9 mW     signoff-slice-18, signoff-top-11
BIST       42.7 mW     350.5 mW     ``make ir-drop-bist`` in the release run of release 1.4, with the
                                    activity of the netlist simulation of March C-
=========  ==========  ===========  ==================================================================

The traffic figures come from the release run's whole sign-off runs on the current layouts. Each
link macro draws at least 4 mW at 850 MHz by estimate, 256 mW for the 64 macros that BIST runs at
once, and the macro's Liberty gives 4.70 mW per macro under BIST. Each level is analyzed at its
larger load, and both levels are within their shares:

===================================  ==============  ==============  ================================
Analysis                             VDD             VSS             Run
===================================  ==============  ==============  ================================
top, sign-off                        1.29%           1.48%           signoff-top-7
top, each slice fed at its pins,     1.33%           1.70%           ``make ir-drop-spread`` on
at the slice pins                                                    top-final-18
top, the same, at the top's cells    0.42%           0.43%           ``make ir-drop-spread`` on
                                                                     top-final-18
slice, sign-off, fed over its        0.28%           0.28%           signoff-slice-14
whole supply pins
slice, fed only where the top's M7   0.40%           0.37%           ``make ir-drop-bist`` on
crosses its pins, at BIST                                            slice-route-12
===================================  ==============  ==============  ================================

The sign-off command finds the top's worst drop at a node where it charges a slice's current. Added
at a slice's cells, the top's drop at the slice pins and the slice's own drop come to at most 1.73%
on VDD and 2.07% on VSS, that is 2.16% and 2.59% at 1.25 times the load. The macro has only a
typical timing and power view, so every power and drop figure here is an estimate.

Test
====

Scan is full, with 64 chains. ``scan_out`` is tied low in the RTL, and the chains are stitched after
placement, so only the netlist and the chain definitions describe them.

=============  =====  ======================================================================
Pin            Width  Use
=============  =====  ======================================================================
``scan_mode``  1      1 in shift and capture, 0 in functional use and BIST
``scan_en``    1      1 to shift, 0 to capture, 0 in functional use and BIST
``scan_in``    64     chain inputs, chain *k* on bit *k*
``scan_out``   64     chain outputs, meaningful only in shift
=============  =====  ======================================================================

===========  ======================================  ============================================
Mode         Clocks                                  Pins
===========  ======================================  ============================================
``func``     ``core_clk``, ``ring_clk``, ``tck``     ``scan_mode`` 0, ``scan_en`` 0
``shift``    all three at 100 MHz, in phase          ``scan_mode`` 1, ``scan_en`` 1, resets high
``capture``  as in ``func``, at speed                ``scan_mode`` 1, ``scan_en`` 0
``bist``     as in ``func``                          ``scan_mode`` 0, ``scan_en`` 0
===========  ======================================  ============================================

The constraints time ``scan_en`` in ``shift`` and hold it at 0 elsewhere.

``scan_en`` drives the test enable pins of the 2,502 clock gates (3,153 as placed) beside the scan
flops' enables, through its own buffer tree in each level. At SS it settles at the farthest gate
450.5 ps after the slice's pin, and at the block's farthest gate 746.5 ps after the top's pin
(661.2 ps at the top's own gates, 260.3 ps to the slices' pins, flat timing across the hierarchy
for the whole). A capture therefore runs as follows:

#. Shift the load with ``scan_en`` at 1.
#. Drop ``scan_en`` after the last shift edge, and give one shift cycle (10 ns) without a clock
   pulse, so that ``scan_en`` settles at every gate.
#. Give the launch and capture pulses at speed.
#. Raise ``scan_en``, give one more shift cycle without a clock pulse, and shift the unload out.

The chain definitions state the dead cycle in their header.

Chains
------

Chain *k* is a top segment followed by chain *k* mod 8 of slice *k*/8, so every slice carries eight
chains. In the release layouts the chains hold:

=============  ==========
Part           Flops
=============  ==========
top segment    224 or 225
slice segment  711 or 712
whole chain    935 to 937
=============  ==========

The test registers add 16 flops to every slice segment. A chain shifts in as many cycles as it has
flops, except chain 56, which holds the TAP's falling-edge registers and shifts in 934 cycles for its
935 flops.

The chain definitions are hand-off views. ``make chains`` writes them after each layout, from the
chain files of scan stitching and the final netlists, and ``make views`` copies each into its
level's views:

* ``qm_slice.chains``, the slice's 8 chains at its own scan pins,
* ``ashland_qm.chains``, the block's 64 chains as the tester sees them, from ``scan_in`` to
  ``scan_out`` with every slice segment and lockup latch in its place.

Each element of a chain stands on a line of its own in shift order, with its cell, clock, edge,
shift cycles, inversion and instance. Gate-level checks, Chain definitions, describes the format.
``make scan-shift`` shifts through every chain of both levels and checks each element against its
definition.

The block's chains hold 136 lockup latches. One stands on each side of every slice segment and at
each junction where a top segment changes clock, a ``DLLx1_ASAP7_75t_R`` or, where timing repair
sized it up, a ``DLLx2_ASAP7_75t_R``. The TAP's falling-edge registers (``tap_tdo``, the start
level and the macro selection) capture on the falling edge of ``tck`` and stand together behind a
latch that is open in the high phase (``DHLx1_ASAP7_75t_R``). The first of them takes the new value
of the rising-edge flop ahead of it half a cycle later and adds no shift cycle, so their chain shifts
in one cycle fewer than it has flops. Each scan flop stores the complement of its
scan input, so a chain with an odd number of flops delivers its input inverted. The TAP
controller's state and instruction registers are not in the chains.

Test points at the link macros
------------------------------

The link macros are black boxes to ATPG, and each walk, allocation and packet-link loop begins and
ends at macro pins. Each link memory wrapper therefore has a 16-bit test register in the chains,
1,024 flops for the block:

* In every cycle the register's low byte takes the read enable and read address at the macro's
  ``ren_in`` and ``raddr_in``, after the BIST collar mux, and its high byte takes the low byte's
  last value. A capture pulse stores the end of each loop.
* While ``scan_mode`` is high, the read data that the wrapper hands to the logic is the test
  register rotated left by 4\ *k* bits in each 16-bit lane *k*, not the macro's. The scan load
  then sets the word that reaches the lane and half selects, and no unknown macro data reaches
  the logic in capture.

In capture each loop runs from a test register through the loop's logic to an observation register
at speed. In BIST ``scan_mode`` is low, so the scan-mode leg passes the macro's own read data to
the collar, which compares the read data behind the leg. The RTL has the test points from commit
8ad615d on, and the layouts of runs slice-route-12 and top-final-18 contain them.

TAP and BIST
------------

The block's TAP is an IEEE 1149.1 controller with a 4-bit instruction register, IDCODE, BYPASS and
four BIST instructions, and no boundary-scan register. Chain it in like another TAP controller:
share ``tck``, ``tap_tms`` and ``trst_n`` with the chip's TAP or give them from the chip's TAP
selection logic, and place ``tap_tdi`` and ``tap_tdo`` in series on the chip's scan path. In
BYPASS it adds one bit to a data scan and always four to an instruction scan. ``tap_tdo`` changes
on the falling edge and has no output enable, so the chip enables or selects it where the chip's
``TDO`` needs that. ``trst_n`` is synchronized on ``tck``, so ``tck`` must run for at least 4 cycles
while it is low. Otherwise reset the TAP with five ``tck`` cycles of ``tap_tms`` high.

March C- runs on all 64 macros at once at 850 MHz in about 0.9 us. It overwrites every link and
takes the data lanes out of service until the next ``core_rst_n``, which revokes every pointer as
described under `What a core reset revokes`_. Ashland-QM TAP and BIST gives the instruction codes,
the registers, the macro numbering and the sequence that starts BIST and reads its results.


Hand-off views
==============

``make views`` builds the views of both levels from a clean checkout into ``build/LEVEL/views/``,
each with a ``SHA256SUMS`` file. The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C).

============================  ===========================  =============================================================
View                          File                         Content
============================  ===========================  =============================================================
GDS, top                      ``ashland_qm.gds``           the top with the slice GDS merged in and the link macros left
                                                           as empty cells named ``fakeregfile_128x64``
GDS, slice                    ``qm_slice.gds``             the slice, link macros as empty cells
slice abstract                ``qm_slice.lef``             pins, supply pins on M6 and blockages of the routed slice
slice timing                  ``qm_slice_slow.lib``,       one view per corner, each written by a run of its own
                              ``qm_slice_typical.lib``,    from the routed slice and its parasitics, with ports driven
                              ``qm_slice_fast.lib``        ideally (``qm_slice.abstract.sdc``)
netlists                      ``ashland_qm.v``,            the routed netlists, the top holding the slices as instances
                              ``qm_slice.v``
parasitics                    ``ashland_qm.spef``,         one SPEF of each level, used at every corner
                              ``qm_slice.spef``
constraints                   ``LEVEL.MODE.sdc``           one per mode (``func``, ``shift``, ``capture``, ``bist``),
                                                           written for the final netlist
chain definitions             ``ashland_qm.chains``,       the block's 64 chains and the slice's 8, element by element,
                              ``qm_slice.chains``          written by ``make chains`` (see `Chains`_)
============================  ===========================  =============================================================

The kit has no layout of the link macro, so the chip must merge it into the empty cells at
stream-out. The kit's macro has only a typical timing and power view, which timing derates by 10%
at every corner, so all timing, power and drop figures that include the macros are estimates.
The kit gives one set of extraction rules, so the views hold one SPEF per level, and that SPEF serves
every corner. There is no SPEF per corner. The top has no LEF or Liberty view of its own, and only
the slice has an abstract. The chip integrates the block from its GDS, netlist, parasitics and
constraints, or needs such views built first.

Figures that depend on the layout
---------------------------------

These figures depend on the layout, and each comes from the run named here:

================================  ========================  ==============================================================
Figure                            Given under               Run
================================  ========================  ==============================================================
die and slice outline             `Outline and pins`_       top-final-18, slice-route-12
clock insertion delay             `Clocks`_                 top-final-18
bump count and supply straps      `Power`_                  top-final-18, slice-route-12
power at the traffic load         `Power`_                  signoff-slice-14, signoff-top-7
power at BIST                     `Power`_                  ``make ir-drop-bist`` on slice-route-12 and top-final-18
static drop                       `Power`_                  signoff-top-7, signoff-slice-14, ``make ir-drop-spread`` and
                                                            ``make ir-drop-bist`` on top-final-18 and slice-route-12
chain lengths and lockup latches  `Chains`_                 ``make chains`` on top-final-18 and slice-route-12
clock gates and their copies      `Clock gates`_            top-final-18, slice-route-12
================================  ========================  ==============================================================
