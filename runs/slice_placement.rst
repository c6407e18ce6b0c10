===============
Slice placement
===============

The first placement of ``qm_slice`` (commit a57a7f5) came to a worst slack of -60.6 ps and a total of
-791 ps, at 48.0% of the core. The five worst endpoints were all port paths:

::

    sched_req_valid -> u_request_skid.entry_class_q[0][1]    -60.57
    sched_req_valid -> u_request_skid.entry_class_q[0][0]    -59.75
    deq_ready       -> u_walk_arbiter.grant_valid_q          -58.01

The slice's share of the request budget is 80 ps, because requests cross the spine unregistered, so the
skid's write enables could not sit between the pins and the first register. The dequeue ready went
through the output queue's fill count into the walk arbiter's grant. Commit a6b2ab9 lands each request
in a plain register at the pins ahead of a three-entry skid, plans the starvation holes one cycle
earlier, and counts the output queue without the current cycle's take, with a fourth entry to keep one
cell per cycle. The bench then showed an idle latency of 5 cycles (bound 6) and a longest wait of 8 cycles
for a port with a packet in progress (bound 8).

=============  ========  ========  ===========  ======================
Run            WNS (ps)  TNS (ps)  Utilization  Longest chain hop (um)
=============  ========  ========  ===========  ======================
slice-place-1  -60.6     -791      48.0%        not stitched
slice-place-2  -21       -30       48.2%        15.2
=============  ========  ========  ===========  ======================

In slice-place-2 the eight chains hold 675 or 676 flops (5,401 in all). The stitched placed netlist was
proved equal to the RTL.

Commit 99ece22 added setup repair to placement (slice-place-3, +11 ps), and commit 9b39210 took the kit's
full adder cell out of synthesis for the top's sake (slice-place-4, +8 ps, 25,013 cells, longest hop
20.1 um). Routing, the clock tree and hold were not run.
