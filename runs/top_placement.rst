=============
Top placement
=============

The first placement of ``ashland_qm`` used the slice's view from before the fixes of commit a57a7f5 and
a6b2ab9. Its worst paths were the scheduler request into the slice's skid (-242 ps) and the core reset
through the slice's reset synchronizer to ``deq_valid`` (-226 ps).

The second attempt stopped before placement on eight unconstrained endpoints, ``u_slice0/core_rst_n``
to ``u_slice7/core_rst_n``. The slice's timing view holds a setup check on its reset pin, which the timer
counts as constrained only from a clocked input. Commit 48fc6c3 gives the core reset a core input delay of
zero beside its one-period bound.

The third run placed the top at 82.3% of the spine, with 14,364 top flops in 64 segments, 134 lockup
latches and no chain hop over 19.4 um. Its worst slack is -233 ps and its total -22,181 ps:

::

    sched_req_port[2] -> u_slice0 (setup 66 ps in the view)             -232.78
    g_admission[0] out_used_q -> out_entry_q[0][32]                     -195.22
    core_rst_n -> deq_valid[4] (through u_slice4)                       -171.82

The request path spends 520 ps on weak repeaters over about 450 um of spine, against about 250 ps that
the plan expects for repeated upper metal. The admission and reset paths are chains of small buffers on
high-fanout nets in a crowded spine. Placement repaired only slew and capacitance, and the east pins
were spread over 155 um of the edge while the spine is 30 um tall, so the request lanes entered off the
spine.

Commit 99ece22 repairs setup at placement, restores the scan links that the repair moves, and puts the
unregistered east lanes (requests and dequeue) in a band at spine height, with release and status pins
beside their own slice row. It also gives the top's scan pins a nominal 100 ps outside the block at speed,
because the falling-edge lockup latch behind each slice segment opens at 588 ps and nothing samples
``scan_out`` at speed. In top-place-4 the request path came to -51 ps, and the worst path became the
admission counter loop (-123 ps), a ripple chain of full adder cells. Commit 9b39210 builds adders
without that cell:

===========  ========  =========  =========================================  =======
Run          WNS (ps)  TNS (ps)   Worst path                                 Cells
===========  ========  =========  =========================================  =======
top-place-3  -233      -22,181    ``sched_req_port`` into ``u_slice0``       58,896
top-place-4  -123      -2,173     admission counter loop                     58,896
top-place-5  -51       -182       core reset through a slice to deq_valid    60,331
===========  ========  =========  =========================================  =======

The top is now within 5% of the period at placement. Two figures show what is still ahead. A global
route of the same placement, run as a trial outside the committed flow, overflowed on 13% of the die
(peak 394%) and read -365 ps on the global routes: at the spine centre at least 1,725 nets cross, against
1,851 horizontal tracks on M2, M4 and M6, and nothing runs over the slices. The same trial with a 45 um
spine and a placement density of 0.60 had no overflow and read -103 ps on global routes and -72 ps at
placement. With the kit's extraction rules in place of the placement wire model, the placement estimate
reads about 50 ps worse. The spine width and the extraction rules are for the first full pass.
