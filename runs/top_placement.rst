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
high-fanout nets in a crowded spine. None of these was fixed in this session, and the top's placed timing
stands in the pending list.
