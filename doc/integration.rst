============================
Ashland-QM integration notes
============================

Ashland-QM is delivered as a hard block: a top level with a GDS of its own and eight placed instances of
one slice abstract. It sits between the ingress pipelines and buffer writer on its west edge and the
egress and scheduler on its east edge, with the register ring, the test access port, scan, clocks and
resets on its south edge. The Ashland-QM interface specifies all ports, and these notes give what
the chip must do around the block.


Clocks
======

============  =========  ==================================================================================
Pin           Frequency  Notes
============  =========  ==================================================================================
``core_clk``  850 MHz    enters at mid-width on the south edge and feeds the slices through a balanced tree
``ring_clk``  100 MHz    register ring only
``tck``       50 MHz     TAP only
============  =========  ==================================================================================

The three clocks are asynchronous to each other, and no phase relation is needed between them. The
block's Liberty gives the insertion delay from the ``core_clk`` pin to its registers. Balance the
chip's tree to that arrival so that the port budgets hold as specified. In shift mode the tester
drives all clocks at 10 ns.


Resets
======

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and can be asserted at any time without
a clock. Each is released through a synchronizer inside the block, so you can release it at any
time too, as long as it was low for its minimum length with its clock running. The minimum lengths
are given under Resets in the Ashland-QM interface.

Each reset acts only on its domain, and any order is allowed. At power-up, assert all three,
start the clocks, and release the ring and TAP resets before or together with the core reset. In
scan mode the block's synchronizers pass the reset pins straight through, so the tester controls
them directly.

Pointers after a core reset
---------------------------

A core reset frees all 1,024 cells of each slice and revokes all pointers that the block issued on
``alloc_`` or ``deq_`` before it. The buffer writer and the egress must therefore be reset together
with the block:

* Drive their resets from ``core_rst_n``, or from a reset that is asserted whenever it is.
* Discard all pointers of the block that they hold before any of their readies or valids rise
  again. Enqueue no revoked pointer, release none, and do not continue a packet that was open at the
  reset.
* Restart the scheduler's view of the queues, because all queues are empty after the reset.

A pointer kept across a core reset is issued a second time and corrupts the queues.


Scheduler
=========

Each slice takes at most one request per cycle on its ``sched_req_`` lane. The scheduler must send a
request for port *p* of slice *s* only in a cycle in which ``qstat_port_ready``\ [8\ *s* + *p*] is
high, and the request is taken when ``sched_req_ready`` of that slice is also high. While the bit
stays high, the scheduler can send a request for that port in every cycle. ``sched_req_ready`` falls
to give ports with a packet in progress their share of the lane, for a cycle at a time while few
ports stream and for most of a packet while all eight do, and for longer after ``deq_ready`` was low, so keep the request or choose another in the next cycle. Under this
rule no request waits behind another port.

``qstat_nonempty`` and ``qstat_port_ready`` lag the requests that they reflect. A request that finds
its queue empty is dropped and counted. The lag and the rule for a request that is sure to find a
packet are given under Scheduler requests and queue status in the Ashland-QM interface. The
scheduler's selection loop runs through ``sched_req_`` and ``qstat_``, and the block leaves it 65% of
the period outside. The latency bound for the first cell of an idle port holds only while the
egress keeps ``deq_ready`` high, as Dequeue in the Ashland-QM interface states.


Register ring
=============

The block is one node on the register ring, with the node number set by the parameter ``NODE_ID``
(0 by default). It executes requests for its node one at a time, passes all other flits in
order, and holds the ring while it executes. A request that meets a core reset is executed and answered
after the reset.


Test access port
================

The block's TAP is an embedded IEEE 1149.1 controller that the chip's TAP chains in. It has a 4-bit
instruction register and no boundary-scan register, so the chip's boundary scan does not pass
through it. ``tap_tdo`` comes from a falling-edge register and has no output enable. Drive ``trst_n`` from the chip's test reset. The
instructions, data registers and the BIST procedure are described in Ashland-QM TAP and BIST.


Scan
====

=============  =====  ====================================================
Pin            Width  Use
=============  =====  ====================================================
``scan_mode``  1      1 in shift and capture, 0 in functional use and BIST
``scan_en``    1      1 to shift, 0 to capture
``scan_in``    64     chain inputs
``scan_out``   64     chain outputs
=============  =====  ====================================================

Chain *k* is one top segment followed by the segment of slice *k*/8 (chain *k* mod 8 of that slice),
so all slices carry an equal share. Chain lengths are within 5% of the mean, and lockup latches
sit at every change of clock domain and at every crossing between the top and a slice. The chains
are stitched after placement, so ``scan_out`` is tied low in the RTL, and the chain definitions are
part of the hand-off. Tie ``scan_mode`` and ``scan_en`` low in functional use. Shift runs at 100 MHz
and capture at the functional clocks, with every clock pulsed in phase during shift.

Each scan flop stores the complement of its scan input, so a chain with an odd number of flops
delivers its input inverted. The TAP's ``tdo`` register captures on the falling edge of ``tck``, and
a lockup latch that is open in the high phase stands ahead of it. Behind a rising-edge flop, as in
the delivered chains, it takes that flop's new value half a cycle later and adds no shift cycle, so
its chain shifts in one cycle fewer than it has flops. ``make scan-shift`` counts the cycles from
the chain definition and the netlist.


Hand-off views
==============

========================  ======================================================================
View                      Content
========================  ======================================================================
GDS                       the top level with the slices merged in
slice abstracts           LEF of ``qm_slice``
LEF                       the top level as a hard block for the chip
Liberty                   timing of the top level at the sign-off corners
netlist                   Verilog of the top level and the slice
SPEF                      parasitics of both levels
SDC                       constraints for each mode (``func``, ``shift``, ``capture``, ``bist``)
chain definitions         the 64 chains, their order and lengths
TAP and BIST description  Ashland-QM TAP and BIST
final netlist simulation  scan shift and BIST passing on every macro
========================  ======================================================================

The Makefile builds all views from a clean checkout. The macro has only a typical timing view, so
timing derates it by 10%, and figures that depend on it are estimates.


Power
=====

Signals route on M1 to M7 in the top and on M1 to M6 in the slices. M8 and M9 carry power. The
block's supply pins are its M9 straps, and it expects alternating VDD and VSS bumps at a 50 um pitch
over its whole area. The static drop inside the block is held to 1.8% of the supply in the top and
0.6% in the slices at the measured load, which keeps the total within 3% at 1.25 times the larger of
full traffic and BIST on all macros. Drop outside the block, in the bumps and package, is not part of
that figure. The 64 macros draw at least 4 mW each at 850 MHz (estimate), and BIST runs all of them
at once.
