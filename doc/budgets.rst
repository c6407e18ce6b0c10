=============================
Ashland-QM slice port budgets
=============================

The slice is placed, routed and timed alone, and the top then uses its abstract eight times. Each
slice port therefore carries an external delay that stands for the part of its path that lies in the
top. This page shares every crossing between the two levels, so that when each level meets its own
constraints, the whole path meets the budget that the specification gives at the top's pins. The
slice constraints and the slice sign-off configuration use exactly these figures.


How a crossing is shared
========================

Every budget counts from the mean clock arrival at the registers of its own level. The top's clock
tree delivers the top's registers at the slices' register arrival, so both levels see one clock edge.

A cycle of 1,176 ps less the 30 ps setup uncertainty leaves 1,146 ps. On a path between a slice
register and the top's pins or registers, those 1,146 ps hold the part outside the block (where the
top has a budget at its pin), the top's part and the slice's part. The external delay at the slice
pin is the outside part plus the top's part, and the slice keeps the rest.

Each part first gets what its cells and wires need by estimate, and the time left over is split
evenly between the top and the slice. The estimates are for the slow corner with the 5% derate:

============================================  ========
Item                                          Estimate
============================================  ========
clock to output of a flop                     70 ps
port buffer (``BUFx4_ASAP7_75t_R``)           35 ps
setup of a flop                               30 ps
430 um of repeated M6, the longest spine run  250 ps
============================================  ========

The wire figure is the estimate of 393 ps for clock to output, two port buffers and 430 um of spine
in the Ashland-QM design review (finding R4), less those cells.


Budgets at speed
================

These budgets apply in ``func``, ``capture`` and ``bist``. All figures are in ps, and the top's
part and the slice's part are each given as need and share.

===================================================  ======================================  =======  =========  =========  ========
Slice ports                                          Path in the top                         Outside  Top        Slice      External
===================================================  ======================================  =======  =========  =========  ========
``sched_req_valid``, ``_port``, ``_class`` in        block pin to slice pin, no register     765      285 / 301  65 / 80    1,066
``deq_`` out, ``deq_ready`` in                       slice pin to block pin, no register     470      285 / 413  135 / 263  883
``qstat_`` out, ``sched_req_ready`` out              to a top register beside the east pins  none     355 / 650  200 / 496  650
``enq_``, ``alloc_``, ``rel_``, ``reg_``, ``bist_``  to or from a top register on the spine  none     355 / 650  200 / 496  650
===================================================  ======================================  =======  =========  =========  ========

The needs are these:

- ``sched_req_`` is unregistered in the top. The top needs a port buffer and the spine, and the
  slice a port buffer and the setup of the register that must stand right at its pin. Only 31 ps
  are left over, which makes this the tightest crossing of the block. The registers at the slice
  pins take the request with no gate ahead of them, and the request's qualifier is registered
  beside them. Because the 5% derate on about 140 ps of clock insertion counts at both the launch
  reference and the capture register, the same registers cannot also hold the request for the
  hold uncertainty after the edge when it may change right at the edge. The top must therefore
  deliver these inputs no sooner than 50 ps after the edge at every corner, and the slice takes
  that as the least delay outside. The top's hold checks at the slice pins cover it.
- ``deq_`` goes straight from slice registers to the east pins, and ``deq_ready`` straight back. The
  top needs the spine and the output buffer at the block pin, and the slice a clock to output, the
  gate with the synchronized reset and its port buffer. ``deq_ready`` has the same figure, which
  leaves it about 200 ps of logic between its port buffer and a register.
- On the other crossings a top register stands at the far end. The top needs a clock to output, a
  buffer and the spine, and the slice a register near its pin and a few gates.


Other ports and modes
=====================

======================================  =====================================  ==================================================================
Ports                                   Mode                                   Constraint
======================================  =====================================  ==================================================================
every port                              ``shift``                              4,000 ps outside, as at the scan pins of the top
``scan_in``, ``scan_out``, ``scan_en``  at speed                               470 ps outside the slice, 100 ps outside the top (nothing samples them)
``scan_en``                             ``func``, ``capture``, ``bist``        held low by case analysis, and free in the flow's constraints
``scan_mode``                           every mode                             held by case analysis, low in ``func`` and ``bist``, high otherwise
``bist_mode``                           ``func``, ``bist``                     held by case analysis, low and high
``core_rst_n``                          every mode                             asynchronous, bounded to one clock period from the top's pin, no hold check; the slice keeps 896 ps of it to its registers
======================================  =====================================  ==================================================================


What the budgets assume
=======================

The shares add up only on a path that starts or ends at a register. No slice input may reach a
slice output through logic alone, because such a path would have to fit both external delays into
one cycle. ``bist_mode`` with 650 ps and ``deq_valid`` with 883 ps, for example, already need more
than 1,146 ps. Gate the ready and valid outputs with registers only, such as the synchronized reset
and a registered copy of ``bist_mode``. In scan mode the reset synchronizer passes the raw
``core_rst_n``, which then reaches those outputs through the gate, and its own bound covers that
path.

The core reset's bound of one period counts from the top's pin, and in scan mode the reset bypass
carries the reset on into the synchronous resets of the slice's registers. The slice leaves the top
280 ps of the period for the reset's distribution, and bounds its own paths from ``core_rst_n`` to
its registers by 896 ps. The slice's timing view states that bound against the slice's clock pin,
less the slice's clock latency, so the top's timing against the view cannot hold the top's share;
flat timing across the hierarchy checks the sum (the run record Closure, section The core reset's share of
the period).

The estimates come before any layout, and the macro figures behind them rest on a typical-only
view. Flat timing across the hierarchy checks the split once both levels are routed. If one side
misses while the other has slack, move the split and change this table, the slice constraints and
the slice sign-off configuration together.
