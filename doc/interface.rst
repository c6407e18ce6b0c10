====================
Ashland-QM interface
====================

Ashland-QM keeps the egress queues of a 64-port switch as linked lists of packets, and each packet
as a linked list of 256-byte cells in the chip's packet buffer. The block stores pointers only. The
buffer writer gets free cell pointers from the block, stores the data, and enqueues one record per
cell. The scheduler requests a packet from a queue, and the block returns the cell pointers of that
packet to the egress, which later releases them. The top level ``ashland_qm`` holds eight identical
slices ``qm_slice`` and the shared logic: the ingress registers and enqueue crossbar, admission, the
return paths, the register ring node, the TAP and the BIST controller. Each slice serves eight egress
ports from a pool of 1,024 cells.

The ports and registers of both levels are specified here. The plan gives the structure,
floorplan and budgets behind them.


Sizes and numbering
===================

====================  ======================  ==========================================================
Name                  Value                   Meaning
====================  ======================  ==========================================================
``SLICES``            8                       slices ``u_slice0`` to ``u_slice7``
``PORTS_PER_SLICE``   8                       egress ports per slice
``SOURCES``           8                       ingress sources (pipelines of the buffer writer)
``QUEUES_PER_SLICE``  32                      queues per slice, 24, 32 or 40, set in ``qm_pkg``
``CLASSES``           ``QUEUES_PER_SLICE``/8  classes per port (3, 4 or 5)
``CELLS``             1,024                   cells per slice, so a cell pointer has 10 bits
cell size             256 bytes
packet length         1 to 16,383 bytes       a packet holds ceil(length/256) cells, 1 to 64
====================  ======================  ==========================================================

Slice *s* serves global ports 8\ *s* to 8\ *s*\ +7. A global port *g* is local port *g*\ [2:0] of
slice *g*\ [5:3]. Local queue *q* of a slice is *port* × ``CLASSES`` + *class*, and a class field
must be below ``CLASSES``. A cell pointer is only meaningful together with its slice.

The top's lane signals are flat packed vectors. Lane *i* of a field of width *W* occupies bits
[*i*\ ·\ *W* +: *W*], and lane *i* is source *i* on ``enq_`` and slice *i* on the other lanes.

``QUEUES_PER_SLICE`` is set once, as ``SLICE_QUEUES`` in the package ``qm_pkg``, and is the default
of the slice's parameter ``QUEUES_PER_SLICE``. The top has no such parameter, because it instantiates
the hardened slice without a parameter override. The top has these parameters:

====================  =================  ===========================================================
Parameter             Default            Meaning
====================  =================  ===========================================================
``NODE_ID``           0                  node number of the block on the register ring
``VOQ_DEPTH``         4                  entries of each queue between an ingress source and a slice; the goals under `Performance`_ hold at 4
``IDCODE``            ``32'h0A51_D0C1``  value of the TAP's IDCODE register, bit 0 set
====================  =================  ===========================================================


Clocks
======

============  ==================  ==========================================================
Clock         Frequency           Ports
============  ==================  ==========================================================
``core_clk``  850 MHz (1.176 ns)  all lanes except the ring and the TAP, and all slice ports
``ring_clk``  100 MHz             ``ring_in_``, ``ring_out_``
``tck``       50 MHz              ``tap_tms``, ``tap_tdi``, ``tap_tdo``
============  ==================  ==========================================================

The three clocks are asynchronous to each other. Inputs are sampled and outputs launched at the
rising edge of their clock, except ``tap_tdo``, which changes on the falling edge of ``tck``.


Top-level ports
===============

==========================================  ===  ========================  =======================================================================================
Port                                        Dir  Width                     Description
==========================================  ===  ========================  =======================================================================================
``core_clk``, ``ring_clk``, ``tck``         in   1                         clocks
``core_rst_n``, ``ring_rst_n``, ``trst_n``  in   1                         resets, active low, asserted asynchronously
``enq_valid``                               in   8                         one lane per ingress source
``enq_ready``                               out  8                         from a register at the west edge
``enq_port``                                in   8 x 6                     global egress port of the packet
``enq_class``                               in   8 x 3                     class of the packet
``enq_cell``                                in   8 x 10                    cell pointer, issued earlier on ``alloc_`` by the slice of ``enq_port``
``enq_start``                               in   8                         first cell of a packet
``enq_end``                                 in   8                         last cell of a packet (a one-cell packet sets both)
``enq_length``                              in   8 x 14                    packet length in bytes, read with ``enq_start``
``alloc_valid``                             out  8                         one lane per slice
``alloc_ready``                             in   8
``alloc_cell``                              out  8 x 10                    free cell pointer of that slice
``deq_valid``                               out  8                         one lane per slice
``deq_ready``                               in   8
``deq_port``                                out  8 x 3                     local port (global port 8 × lane + ``deq_port``)
``deq_class``                               out  8 x 3                     class of the queue
``deq_cell``                                out  8 x 10                    cell pointer
``deq_start``                               out  8                         first cell of a packet
``deq_end``                                 out  8                         last cell of a packet
``deq_error``                               out  8                         the link after this cell was uncorrectable, and ``deq_end`` is also set; low while ``deq_valid`` is low
``rel_valid``                               in   8                         one lane per slice, releases one whole packet
``rel_ready``                               out  8                         from a register at the east edge
``rel_head``                                in   8 x 10                    first cell of the released packet
``rel_tail``                                in   8 x 10                    last cell of the released packet
``rel_port``                                in   8 x 3                     local port of the packet
``rel_cells``                               in   8 x 7                     cells released, 1 to 64
``sched_req_valid``                         in   8                         one lane per slice
``sched_req_ready``                         out  8                         from a register beside the east pins
``sched_req_port``                          in   8 x 3                     local port
``sched_req_class``                         in   8 x 3                     class
``qstat_nonempty``                          out  8 x ``QUEUES_PER_SLICE``  bit *s* × ``QUEUES_PER_SLICE`` + *q* is high when queue *q* of slice *s* holds a packet
``qstat_port_ready``                        out  64                        bit 8\ *s* + *p* is high when a request for port *p* of slice *s* may be sent
``ring_in_valid``                           in   1                         register ring input
``ring_in_ready``                           out  1
``ring_in_data``                            in   64                        flit
``ring_out_valid``                          out  1                         register ring output
``ring_out_ready``                          in   1
``ring_out_data``                           out  64                        flit
``tap_tms``, ``tap_tdi``                    in   1                         IEEE 1149.1 test port
``tap_tdo``                                 out  1                         from a falling-edge register, with no output enable
``scan_en``, ``scan_mode``                  in   1                         scan controls, both 0 in functional use
``scan_in``                                 in   64                        scan chain inputs
``scan_out``                                out  64                        scan chain outputs, tied low in the RTL
==========================================  ===  ========================  =======================================================================================

``scan_out`` stays low in RTL simulation because the chains are stitched after placement. In the
netlist each ``scan_out`` bit follows the last register of its chain in every mode, so it carries
no meaning outside scan shift and the testbench does not read it.


Transfers
=========

Every lane except the TAP and scan ports is a valid/ready lane. A transfer takes place at a rising
edge of the lane's clock at which valid and ready are both high at the pins. The ready outputs of
the block come from registers and do not depend on the valid in the same cycle. You can raise or
drop an input valid at any time and change its fields while ready is low. Once the block raises an
output valid, it holds the valid and its fields steady until the transfer, unless a core reset or
BIST takes the lane out of service, or a core reset withdraws a register response from ``ring_out_``
(see `Resets`_). Fields are meaningful only together with their valid, and data registers
without a reset can be unknown in four-state simulation while the valid is low.

==============  ============================================================================================================================================================================================
Lane            Path inside the top
==============  ============================================================================================================================================================================================
``enq_``        ingress register at the west edge, a queue of ``VOQ_DEPTH`` records for each source and slice, one arbiter per slice, admission, pipeline registers along the spine to the slice
``alloc_``      two-entry FIFO at the west edge
``deq_``        wires from the slice's output registers to the east pins, ``deq_ready`` wired back
``rel_``        two-entry FIFO at the east edge
``sched_req_``  valid, port and class wired unregistered to a register at the slice pin, ``sched_req_ready`` from a top register one cycle behind the slice
``qstat_``      top registers beside the east pins, one cycle behind the slice
==============  ============================================================================================================================================================================================

Enqueue
-------

Each record carries one cell. The buffer writer must keep these rules:

* A source sends the cells of a packet in order, the first with ``enq_start`` and the last with
  ``enq_end``, and sends no cell of another packet in between. Packets of different sources
  interleave freely.
* A packet has ceil(``enq_length``/256) cells. ``enq_port`` and ``enq_class`` are the same
  on all cells of a packet.
* ``enq_cell`` is a pointer that the slice of ``enq_port`` issued on ``alloc_`` after the last core
  reset, and each issued pointer is enqueued once.

Records that break these rules are not checked. Two cases have a defined outcome. A packet whose
class is ``CLASSES`` or more is never linked into a queue, so once admitted its cells stay out of
the pool and its charge stays on the admission counters until the next core reset. A packet with
``enq_length`` 0 is walked as one cell, but admission charges it nothing, so its release takes one
cell more off the counters than was charged.

Records of one source for one slice reach that slice in the order sent. Each slice takes one record
per cycle from the sources that have one for it. Its arbiter serves full queues first, because a
full queue stalls its source, and makes a plain round-robin choice in every eighth cycle, so that no
source waits without bound. A record for a busy slice does not hold back the same source's records
for other slices until its queue of ``VOQ_DEPTH`` records is full. The ``enq_ready`` of a source can
fall while that queue is full.

A packet is linked into its queue when its last cell reaches the slice. Packets of one source keep
their order within a queue. Packets of different sources in one queue are ordered by the arrival of
their last cells, which the crossbar decides, so a testbench must accept any order that keeps the
order of each source.

Admission
---------

Admission decides on the whole packet at its first cell. For a packet of *n* cells it checks the
counter of the packet's port, the counter of its slice and the block counter, and admits the packet
when each counter plus *n* stays within its threshold (see `Top registers`_). An admitted packet adds
*n* to all three counters at once, and its release subtracts ``rel_cells`` from them.

Each slice's admission handles the records for that slice one at a time in crossbar order, so the
port and slice thresholds are never exceeded. Every packet is added to the block counter one cycle
before its decision, so the block check misses only the packets that other slices decide in the
same cycle. The block counter can therefore exceed its threshold by at most eight packets of 64
cells (512 cells).

In three cases admission counts more cells than are held, and so drops more than the counters'
final values would explain:

* A release reaches the port and slice counters 3 cycles, and the block counter 4 cycles, after the
  slice takes it from the top's FIFO.
* A dropped packet stays on the block counter for a few cycles after its decision.
* A packet whose decision waits behind a stalled slice counts its own cells twice in the block check
  while it waits.

A testbench that predicts drops must therefore accept either decision for a packet that fits only
when these cells are left out.

Every cell of a dropped packet still reaches its slice, marked as dropped. The slice returns it to
its free pool at once, links nothing and counts it in ``DROPPED_CELLS``. The top counts the dropped
packet in the slice's ``DROPPED_PACKETS`` register. A dropped pointer can be issued again on
``alloc_`` as soon as the slice has it back.

Allocation
----------

Each slice offers one free pointer per cycle on its ``alloc_`` lane while it has free cells. After a
core reset a slice issues cells 0 to 1,023 in that order. After that it issues cells returned by
releases and drops, in an order that is not specified. A pointer is held from its transfer on
``alloc_`` until its packet is released on ``rel_``, or until its dropped record reaches the slice,
and the block never issues a held pointer.

Scheduler requests and queue status
-----------------------------------

``qstat_nonempty`` shows, for each queue, whether it holds a packet that no accepted request has
claimed. ``qstat_port_ready``\ [8\ *s* + *p*] is high whenever the engine of port *p* in slice *s*
can take another request. The scheduler must keep this rule:

* A request for port *p* of slice *s* is sent only in a cycle in which ``qstat_port_ready``\ [8\ *s*
  + *p*] is high at the top pins.

The scheduler may send one request for port *p* in each cycle in which the bit is high, and one port
can receive a request in every cycle while its packets are one cell long. Under the rule, a request
never waits behind a request for another port. A request that breaks the rule waits in the slice
until its port has room and holds up the requests behind it, so the bounds under `Dequeue`_ no
longer hold. ``sched_req_ready`` then falls while the slice cannot take more, no request is lost,
and the requests of each port are still served in the order accepted.

Each accepted request claims the head packet of the queue (``sched_req_port``, ``sched_req_class``).
Requests for one port are served in the order accepted, and each packet is sent whole before the
next packet of that port starts. A request that finds its queue empty is dropped and counted in
``EMPTY_REQUESTS``, and nothing leaves on ``deq_`` for it. A request for a class of ``CLASSES`` or
more counts as a request for an empty queue. One queue can be requested in each cycle.

The status bits lag the events that they reflect:

* A request accepted in cycle *t* claims its packet in cycle *t*\ +3, which shows in
  ``qstat_nonempty`` at the top pins from cycle *t*\ +5 on.
* A packet shows in ``qstat_nonempty`` at the top pins 4 cycles after the slice takes its last
  cell. The delay from the ``enq_`` pins to the slice depends on the crossbar and is not fixed.
* When ``qstat_nonempty`` of a queue is high at the top pins in cycle *t* and no other request for
  that queue was accepted in cycles *t*\ -4 to *t*\ -1, a request for it accepted in cycle *t* is
  sure to claim a packet.
* Outside reset and BIST, ``qstat_port_ready`` of a port is high in cycle *t* when no request for
  that port was accepted in cycles *t*\ -4 to *t*\ -1 and every packet claimed for it showed its
  last cell on ``deq_`` before cycle *t*.

``sched_req_ready`` is low in reset and in BIST. It also falls to leave slots for ports that have a
packet in progress, for as many cycles in a row as they need. With one such port that is a cycle
at a time, with two it can be two cycles in a row, and while every port of the slice streams a
packet it can stay low for up to 40 cycles in a row with 36-cell packets. It stays low while a first packet waits for the lane (see
`Dequeue`_). A request that is not taken can be kept or replaced in the next cycle.

Dequeue
-------

Each slice sends at most one cell per cycle on its ``deq_`` lane. The cells of a packet leave in the
order they were enqueued, with ``deq_start`` on the first and ``deq_end`` on the last (both on a
one-cell packet). Cells of different ports of a slice interleave, with two guarantees:

* A request to an idle port, that is a port with no packet in progress or waiting, has the first
  cell of its packet on ``deq_`` at most 6 cycles after the cycle in which the request is accepted.
  The bound holds when ``deq_ready`` of the lane has been high for the 12 cycles before that cycle
  and stays high until the first cell shows, so a request accepted soon after ``deq_ready`` was
  low can take longer. The first cell counts when ``deq_valid`` shows it, whatever ``deq_ready``
  does in that cycle.
* A port with a packet in progress, whose first cell has left and whose last has not, sends a cell
  at least once in any 8 consecutive cycles while ``deq_ready`` stays high. Cycles in which
  ``deq_ready`` is low are not counted. When ``deq_ready`` was low in the 16 cycles before a port's
  last cell, its next cell can come up to 3 cycles later, while the slice's four-entry output queue
  drains.

In each cycle the slice gives its one walk slot to the first of these that has a cell:

#. a continuing port that would otherwise exceed its bound,
#. a first packet that waits because the lane could not take it when it was claimed,
#. the first cell of a request for an idle port, claimed in that cycle,
#. the continuing port that has waited longest.

To keep a slot free for continuing ports, the slice lowers ``sched_req_ready`` for a cycle when a
continuing port nears its bound. While ``deq_ready`` is low the lane holds its cells and no cell is
lost.

Release
-------

The egress releases each packet whole on the lane of its slice, after the last cell of the packet
has been transferred on ``deq_``. ``rel_head`` and ``rel_tail`` are the first and last cells as they
left, ``rel_port`` is the packet's local port and ``rel_cells`` the number of cells released.
Releases can come in any order and after any delay. For a packet that ended with ``deq_error``, the
tail is the cell that carried the error and ``rel_cells`` counts the cells received. The released
cells become free and can be issued again. ``rel_ready`` falls only in reset, in BIST, or while the
slice's ring of 16 free chains could overflow.


Register ring
=============

The block is one node on a ring of 64-bit flits on ``ring_clk``.

=======  ========  ====================================================================
Bits     Field     Meaning
=======  ========  ====================================================================
[63]     response  0 in a request, 1 in a response
[62]     write     1 for a write, 0 for a read
[61]     error     set in a response that failed, 0 in a request
[60:55]  node      node number
[54:43]  address   word address, [54:51] selects the target and [50:43] the register
[42:32]  reserved  0
[31:0]   data      write data in a request, read data or the written data in a response
=======  ========  ====================================================================

A request whose node field equals ``NODE_ID`` is executed and leaves on ``ring_out_`` as a response
with the same node, address and write bit. Every other flit, responses included, passes through
unchanged. Flits leave in the order they arrived, one cycle or more later. While the node executes a
request it takes at most one more flit, which waits in the node and leaves after the response.

=======================  ============================================================================
Target (address [11:8])  Registers
=======================  ============================================================================
0 to 7                   registers of slice 0 to 7 (see `Slice registers`_)
8                        top registers (see `Top registers`_)
9 to 15                  none, the response has error set, a read returns 0 and a write has no effect
=======================  ============================================================================

Inside a target, an unmapped word reads 0, ignores writes and gives no error. A target that does not
answer within 16 core cycles gives a response with error set and data 0. A request that meets a core
reset is executed once the core domain leaves reset (see `Resets`_). A ring reset abandons the request in progress.


Registers
=========

Registers are 32 bits wide. Bits outside a register's fields read 0 and ignore writes. Counters are
16 bits, saturate at their largest value, and are cleared by any write. When a write that clears a
counter meets an increment in the same cycle, the increment is counted after the clear.

Slice registers
---------------

==========  ========================  =======  =======================================================================================================
Address     Name                      Access   Content
==========  ========================  =======  =======================================================================================================
0x00        ``SLICE_INFO``            RO       [7:0] ``QUEUES_PER_SLICE``, [15:8] ``CLASSES``
0x01        ``FREE_CELLS``            RO       [10:0] free cells in the slice, 1,024 after reset
0x02        ``ECC_CELL_CORR``         counter  [15:0] cell-link reads with a corrected error
0x03        ``ECC_CELL_UNCORR``       counter  [15:0] cell-link reads with an uncorrectable error
0x04        ``ECC_PKT_CORR``          counter  [15:0] packet-link reads with a corrected error
0x05        ``ECC_PKT_UNCORR``        counter  [15:0] packet-link reads with an uncorrectable error
0x06        ``ECC_INJECT_CELL``       RW       [15:0] mask over the codeword of the next cell-link write, [31] armed
0x07        ``ECC_INJECT_PKT``        RW       [29:0] mask over the codeword of the next packet-link write, [31] armed
0x08        ``EMPTY_REQUESTS``        counter  [15:0] requests that found their queue empty
0x09        ``DROPPED_CELLS``         counter  [15:0] cells returned because admission dropped their packet
0x0A        ``STATUS``                RO       [0] in service, [1] ``bist_mode``, [2] ``bist_done``, [3] an uncorrectable error since reset
0x0B        ``LOST_CELLS``            counter  [15:0] cells lost after uncorrectable cell links, [31:16] packets lost after uncorrectable packet links
0x40 + *q*  ``QUEUE_PACKETS``\ [*q*]  RO       [10:0] packets in local queue *q*
==========  ========================  =======  =======================================================================================================

``FREE_CELLS`` counts the cells that the slice can still issue. It is 1,024 after reset, drops by
one for each pointer transferred on the slice's ``alloc_`` pins, rises by ``rel_cells`` for each
release that the slice takes and rises by one for each dropped record. Pointers waiting in the top's
allocation FIFO count as issued. Cells abandoned after an uncorrectable allocation link stay in the
count although the slice can no longer issue them. In service (``STATUS``\ [0]) means that the core
domain is out of reset and that BIST has not been started since the last core reset. Both halves of
``LOST_CELLS`` are cleared by a write.

A write to ``ECC_INJECT_CELL`` or ``ECC_INJECT_PKT`` with a nonzero mask stores the mask and sets the
armed bit. The next link write of that kind that the enqueue makes in the slice is made with its
codeword XORed with the mask, in both copies for a cell link, and the armed bit then clears. Chain
joins never take the mask. A write with a zero mask disarms the register. Mask bit *i* flips
codeword bit *i*, so bits [10:0] of the cell mask and [23:0] of the packet mask hit data bits and
the rest hit check bits (see `Link memories`_).

Top registers
-------------

The exact word addresses of the top (target 8) are those in this table.

==========  ==========================  =======  =============================================================
Address     Name                        Access   Content
==========  ==========================  =======  =============================================================
0x00        ``TOP_STATUS``              RO       [0] in service, [1] ``bist_mode``, [2] BIST done
0x01        ``BLOCK_THRESHOLD``         RW       [13:0] block threshold in cells, 7,168 after reset
0x02        ``BLOCK_OCCUPANCY``         RO       [14:0] block counter
0x08 + *s*  ``SLICE_THRESHOLD``\ [*s*]  RW       [11:0] threshold of slice *s* in cells, 896 after reset
0x10 + *s*  ``SLICE_OCCUPANCY``\ [*s*]  RO       [11:0] counter of slice *s*
0x18 + *s*  ``DROPPED_PACKETS``\ [*s*]  counter  [15:0] packets of slice *s* dropped by admission
0x40 + *g*  ``PORT_THRESHOLD``\ [*g*]   RW       [10:0] threshold of global port *g* in cells, 512 after reset
0x80 + *g*  ``PORT_OCCUPANCY``\ [*g*]   RO       [10:0] counter of global port *g*
==========  ==========================  =======  =============================================================

The counters hold the cells charged by admitted packets that are not yet released. The slice
threshold leaves 128 of the 1,024 cells for the pointers that the buffer writer and the allocation
path hold. The block threshold is eight times the slice threshold, and the port threshold lets one
port fill half of its slice. A threshold written lower than its counter drops all new packets of
that port, slice or block until releases bring the counter down.


Link memories
=============

These layouts are not visible at the ports, but the error counters and the injection masks depend
on them. Each slice keeps two copies of the cell links (walk and allocation) and one packet-link
memory, in 128 x 64 macros.

=======================  =========================================================================  ===================================================================================================
Memory                   Entry                                                                      Location of the entry for cell *c*
=======================  =========================================================================  ===================================================================================================
cell link (both copies)  codeword [15:0] = {check [4:0], end flag, next cell [9:0]}                 bank *c*\ [9], word *c*\ [8:2], bits [16·\ *c*\ [1:0] +: 16]
packet link              codeword [29:0] = {check [5:0], next length [13:0], next head cell [9:0]}  bank *c*\ [9:8], word *c*\ [7:1], bits [32·\ *c*\ [0] +: 30], bits 30 and 31 of each half written 0
=======================  =========================================================================  ===================================================================================================

The cell link of cell *c* is written only when the cell that follows *c* in its packet arrives. It
holds that next cell and an end flag that is set when the next cell is the last cell of the packet.
No link points to the first cell of a packet, and a one-cell packet writes no cell link. Each
enqueued cell except the first causes one cell-link write. The packet link at the head cell of
packet *P* holds the length and head cell of the packet after *P* in its queue, and is written when
that packet is linked. A cell-link write goes to both copies in the same cycle.

Both codes are Hamming codes with an overall parity bit. A single flipped bit anywhere in a codeword
is corrected and counted as corrected, and two flipped bits are detected as uncorrectable. Check bits
[1:0] are stored inverted, so a word of all zeros or all ones reads as uncorrectable.

A write lands in the middle of the cycle after it is presented, and a read presented in that later
cycle or after it sees the new value. Reads and writes of neighbouring entries in one word do not
collide.


TAP
===

The TAP follows IEEE 1149.1 on ``tck``, with a 4-bit instruction register that captures 0b0101.
After ``trst_n``, or five ``tck`` cycles with ``tap_tms`` high, the TAP is in Test-Logic-Reset with
IDCODE selected. Data registers shift with bit 0 nearest ``tap_tdo``.

===  ===========  =======  =========================================================================  ===========================================================
IR   Instruction  DR bits  Capture                                                                    Update
===  ===========  =======  =========================================================================  ===========================================================
0x1  IDCODE       32       ``IDCODE`` parameter                                                       none
0x2  BIST_START   1        the current level                                                          loads the start level, BIST starts when it goes from 0 to 1
0x3  BIST_STATUS  66       bit 0 done, bit 1 any macro failed, bits [65:2] fail bit of macro 0 to 63  none
0x4  BIST_SELECT  6        the current selection                                                      selects macro 8\ *s* + *m* for BIST_ADDR
0x5  BIST_ADDR    8        bit 7 the selected macro failed, bits [6:0] its first failing address      none
0xF  BYPASS       1        0                                                                          none
===  ===========  =======  =========================================================================  ===========================================================

All other instruction codes select BYPASS. Macro *m* of a slice is, in order: 0 ``u_ram_alloc0``,
1 ``u_ram_alloc1``, 2 to 5 ``u_ram_pkt0`` to ``u_ram_pkt3``, 6 ``u_ram_walk0`` and 7 ``u_ram_walk1``.

BIST runs March C- on all 64 macros at once. The sequence, its run time and the procedure are
described in Ashland-QM TAP and BIST. Done rises at the end of a run and stays high, with the
results, until the next core reset or the next start. The fail bits and the failing address are valid only while done is high.
Because the start is a level, you must shift 0 and then 1 into BIST_START to start another run. A
start level that is still high when a core reset ends does not start BIST. A TAP reset clears the
start level and the selection without touching a run or its results.


Modes
=====

==========  =============  ===========  =============  ===========================================================================
Mode        ``scan_mode``  ``scan_en``  ``bist_mode``  Behaviour
==========  =============  ===========  =============  ===========================================================================
functional  0              0            0              as this document describes
shift       1              free         free           all clocks at 10 ns, the chains shift
capture     1              0            free           functional clocks, one capture edge
BIST        0              0            1              started through the TAP, all lanes out of service until the next core reset
==========  =============  ===========  =============  ===========================================================================

``bist_mode`` is a register in the top's BIST controller and an input of each slice. In scan mode the
reset synchronizers pass the reset pins straight through, and functional behaviour is not defined.


Resets
======

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its
own domain. All other flops have a synchronous reset or none.

==============  ==============================================  ===========================================================================================================================================================================================
Reset           Minimum length                                  What it clears
==============  ==============================================  ===========================================================================================================================================================================================
``core_rst_n``  16 ``core_clk`` cycles, with the clock running  the core domain of the top and every slice: queues, free pools (all 1,024 cells of every slice free), counters, thresholds (back to their reset values), ``bist_mode`` and the BIST results
``ring_rst_n``  4 ``ring_clk`` cycles, with the clock running   the ring node, and flits inside it are lost
``trst_n``      4 ``tck`` cycles, with the clock running        the TAP controller and its data registers
==============  ==============================================  ===========================================================================================================================================================================================

While ``core_rst_n`` is low, and until its synchronizer releases 2 ``core_clk`` edges after it rises,
``enq_ready``, ``rel_ready``, ``sched_req_ready``, ``qstat_port_ready``, ``alloc_valid`` and
``deq_valid`` are 0. They fall as soon as the reset is asserted, because they are gated with the
synchronized reset. No later than 16 ``core_clk`` cycles after the rising edge of ``core_rst_n``,
``enq_ready``, ``rel_ready``, ``sched_req_ready`` and ``qstat_port_ready`` are high on all lanes
and each slice offers cell 0 on ``alloc_``. A transfer in the first cycle in which a ready or valid
is high is handled like any other.
``ring_in_ready`` and ``ring_out_valid`` behave the same way for ``ring_rst_n`` and 2 ``ring_clk``
edges.

A core reset revokes every pointer that the block issued on ``alloc_`` or ``deq_`` before it. The
buffer writer and the egress must be reset with the block and hold no pointer of the block
afterwards. They enqueue no revoked pointer and release none, and they do not continue a packet that
was open at the reset. Records in the crossbar, open packets, queued packets and packets in progress are
discarded. The ring node and the TAP are not reset, and the ring node only withdraws a register
response, as described below.

A ring reset alone loses the flits inside the node and abandons a request in progress, which then
gets no response. A write that the core side had already seen may or may not have been made. The core
domain lowers its side of the handshake when it sees the request go away, and traffic is not
affected. A TAP reset alone has no effect on traffic or on a BIST run.

A register request crosses from the ring to the core domain with a four-phase handshake. A core reset
meets a request when ``core_rst_n`` falls after the request was taken on ``ring_in_`` and before the
``ring_clk`` edge at which its response is taken on ``ring_out_``. The core side then executes the
still-raised request from the start once the reset has ended, and the response comes without error.
A write is then made after the reset, and a read returns the value after the reset. If the response
already waits on ``ring_out_`` when ``core_rst_n`` falls, ``ring_out_valid`` falls at once, and the
response is sent again after the request has run. A core reset that falls after the response was
taken changes nothing. Requests that arrive while the core domain is in reset wait in the same way,
and passing flits are not affected. The outcome is not defined when ``core_rst_n`` falls within the
setup and hold window of the edge at which the response is taken. The core reset has a synchronizer
of its own on ``ring_clk`` for this.


Where requests meet
===================

==================================================================================  ==============================================================================================================================================================================
Case                                                                                Outcome
==================================================================================  ==============================================================================================================================================================================
enqueue and dequeue of one queue in one cycle                                       both take place, and a request looked up in the cycle in which a packet is linked does not see that packet
a packet linked into a queue whose only packet is being claimed                     the claimed packet leaves and the new packet becomes the only packet of the queue, taken from the enqueue without a link read
a packet-link write at the tail while the head's link is read (head equal to tail)  the read is bypassed and the new packet becomes the head's next packet
link write and read of the same word or entry in one cycle                          the read returns the old entry and the logic that needs the new one bypasses it, so no link is lost
a chain join and the allocation read of the same entry                              cannot happen, because a join never writes into the chain that allocation is reading
a chain join and an enqueue write in one bank                                       the join waits
two sources start packets for one port in one cycle                                 the slice's arbiter takes them one at a time, admission checks them in that order, and either may be the one dropped when only one fits
several slices admit packets in one cycle                                           each block check misses the packets that the other slices decide in the same cycle, within the overshoot bound given in `Admission`_
a first cell and a continuing cell for the walk slot                                the first cell goes ahead unless the continuing port is at its bound, in the order given in `Dequeue`_
requests for different ports                                                        served independently under the ``qstat_port_ready`` rule
a request finds its queue empty                                                     dropped and counted in ``EMPTY_REQUESTS``
uncorrectable cell link in a walk                                                   the cell goes out with ``deq_end`` and ``deq_error``, the rest of the packet is lost and counted in ``LOST_CELLS``\ [15:0], and the port goes on with its next packet
uncorrectable packet link                                                           the head packet whose link failed stays in the queue as its only packet, and the packets after it, including one linked in the same cycle, are lost and counted in ``LOST_CELLS``\ [31:16]
uncorrectable cell link in allocation                                               the cell is issued, and the rest of its free chain is abandoned until the next core reset and is not counted in ``LOST_CELLS``
corrected link                                                                      the corrected value is used and the read is counted
a counter clear and an increment in one cycle                                       the counter reads 1 afterwards
BIST started while traffic runs                                                     all readies and valids towards the lanes fall within two cycles after the block enters BIST mode, transfers in flight are lost, and the block stays out of service until the next core reset, which revokes every pointer
a BIST start while BIST runs                                                        the run starts again from the beginning
a core reset while BIST runs                                                        the run stops, the results are cleared and the block returns to service
==================================================================================  ==============================================================================================================================================================================

Cells lost after an uncorrectable error are missing from the free pool until the next core reset,
and their charge stays on the admission counters. ``STATUS``\ [3] shows that this has happened. Each
read is counted. A corrected cell link is counted by the walk, and again when allocation reuses its
chain. An uncorrectable one ends its packet at its cell, so only the walk counts it.


Slice level
===========

The slice ``qm_slice`` is hardened on its own and has all its ports on its spine edge. All ports are
synchronous to ``core_clk``, and the lanes behave as at the top, except as stated below.

========================================================  ===  ====================  ========================================================================================
Port                                                      Dir  Width                 Description
========================================================  ===  ====================  ========================================================================================
``core_clk``, ``core_rst_n``                              in   1                     clock and the raw reset pin, synchronized inside the slice
``scan_en``, ``scan_mode``                                in   1                     scan controls
``scan_in``                                               in   8                     chains 8\ *s* to 8\ *s*\ +7 of slice *s*
``scan_out``                                              out  8                     the same chains, tied low in the RTL
``enq_valid``                                             in   1                     one record per cycle from the crossbar
``enq_ready``                                             out  1                     from a register
``enq_source``                                            in   3                     ingress source of the record
``enq_port``, ``enq_class``                               in   3                     local port and class
``enq_cell``                                              in   10                    cell pointer
``enq_start``, ``enq_end``                                in   1                     first and last cell
``enq_length``                                            in   14                    packet length, with ``enq_start``
``enq_drop``                                              in   1                     admission dropped the packet of this record
``alloc_valid``                                           out  1                     as at the top
``alloc_ready``                                           in   1                     as at the top
``alloc_cell``                                            out  10                    as at the top
``deq_valid``, ``deq_start``, ``deq_end``, ``deq_error``  out  1                     as at the top
``deq_port``, ``deq_class``                               out  3                     as at the top
``deq_cell``                                              out  10                    as at the top
``deq_ready``                                             in   1                     as at the top
``rel_valid``                                             in   1                     as at the top
``rel_ready``                                             out  1                     from a register
``rel_head``, ``rel_tail``                                in   10                    first and last cell of the released packet
``rel_cells``                                             in   7                     cells released, 1 to 64, added to ``FREE_CELLS``
``sched_req_valid``                                       in   1                     request, taken whenever it is high
``sched_req_ready``                                       out  1                     from a register
``sched_req_port``, ``sched_req_class``                   in   3                     local port and class
``qstat_nonempty``                                        out  ``QUEUES_PER_SLICE``  from a register
``qstat_port_ready``                                      out  8                     from a register
``reg_valid``                                             in   1                     one-cycle request pulse, one request outstanding at a time
``reg_write``                                             in   1                     write when high
``reg_addr``                                              in   8                     word address in the slice
``reg_wdata``                                             in   32                    write data
``reg_ack``                                               out  1                     one-cycle pulse, 2 cycles after ``reg_valid``
``reg_rdata``                                             out  32                    read data with ``reg_ack``, 0 for a write
``bist_mode``                                             in   1                     selects the BIST side of the collars and takes the slice out of service until core reset
``bist_start``                                            in   1                     one-cycle pulse that starts March C- on the eight macros
``bist_done``                                             out  1                     set at the end of a run, cleared by ``bist_start`` or reset
``bist_fail``                                             out  8                     fail flag of macro 0 to 7
``bist_select``                                           in   3                     macro whose first failing address ``bist_fail_addr`` shows
``bist_fail_addr``                                        out  7                     from a register
========================================================  ===  ====================  ========================================================================================

The slice differs from the top in these points:

* A request on the slice's ``sched_req_`` pins is taken in each cycle in which
  ``sched_req_valid`` is high. The top raises it only for a request accepted at the top pins, that
  is while its register copy of the slice's ``sched_req_ready`` is high, so the slice must keep a
  request that arrives one cycle after the slice ready fell. A three-entry skid does this, followed
  by a lookup register that takes one request per cycle.
* The slice's ``qstat_nonempty``, ``qstat_port_ready`` and ``sched_req_ready`` lead the top's pins by
  one cycle.
* ``enq_drop`` marks each record of a dropped packet. The slice returns the cell to its free pool as
  a one-cell chain and touches no link or queue. ``enq_source`` tells the open packets of the sources
  apart, one open packet per source.
* ``enq_ready`` falls only in reset, in BIST, or while the slice's ring of 16 free chains could
  overflow, because each dropped record adds a chain to it.
* ``sched_req_`` and ``deq_`` pass the top without registers, so the latency and starvation bounds
  hold at the slice pins as at the top.

The top's register target uses the same ``reg_`` bus as a slice.


Performance
===========

The testbench measures these figures. The top's limits hold the goals, except the last, whose
bound the hot_port run checks itself.

==================================  ===================================================================================  ==================================
Figure                              Run                                                                                  Goal
==================================  ===================================================================================  ==================================
``enqueue_cells_per_cycle``         workload                                                                             at least 1.0 per slice
``dequeue_cells_per_cycle``         workload                                                                             at least 1.0 per slice
``hot_port_cells_per_cycle``        hot_port, one port streaming 36-cell packets                                         at least 1.0
``random_enqueue_cells_per_cycle``  random_dest, each source offering a one-cell packet in each cycle to a random slice  at least 0.92 in every slice
``idle_dequeue_latency_cycles``     all runs that measure it                                                             the latency bound in `Dequeue`_
``max_continuing_wait_cycles``      starvation                                                                           the starvation bound in `Dequeue`_
``streaming_ready_low_run_cycles``  hot_port, four sources streaming 36-cell packets into random ports of slice 3, a     the hole bound in
                                    random queue of a ready port requested in every cycle                                `Scheduler requests and queue status`_
==================================  ===================================================================================  ==================================

The workload measures windows of at least 2,000 cycles at 1, 2 and 36 cells a packet, in which all
sources send packets of one common length, aligned, and all sources change their slice on the same
cycle, so that every slice is offered a cell every cycle. Each figure is the lowest over windows and
slices.
