=============
Slice routing
=============

The first clock tree and routing of ``qm_slice`` (commit ac49b2f, on the placement of commit 9b39210)
routed without overflow and with no router or antenna violation. Per stage, at SS:

==============  ========  ========  =========  ====================================================
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Note
==============  ========  ========  =========  ====================================================
placement       \+8       0         n/a        ideal clock
clock tree      -32       -180      \+6        181 leaf buffers, mean register arrival 151 ps
global route    -27       -153      -1         no overflow after repair
routed          -24       -134      0          utilization 48.5%, mean register arrival 138 ps
==============  ========  ========  =========  ====================================================

Every failing endpoint is one of the seven scheduler request registers at the slice pins. Their budget
leaves the slice 80 ps, less the flop's setup (28 ps) and hold (12 ps), the 8 ps hold uncertainty, and the
5% derate on the clock's insertion delay at both the launch reference and the capture flop. With 140 to
150 ps of insertion, setup and hold together come to about -20 ps, so moving the clock cannot meet both.
The port budgets in doc/budgets.rst did not count the clock derate, and the split between the top and
the slice on this lane has to change in the first full pass.

Two faults of the first attempt were mended in the stage scripts. The router stuck at 141 spacing
violations on M4 and V4 at the pin edge of ``u_ram_walk1``, where vias dropped on an M5 track broke
spacing to the macro's own supply bars; a V4 blockage over each macro's pin strip cleared them. Synthesis
had merged the eight write clock inverters into one cell with a 482 ps slew; each macro now gets its own
inverter on the register tree.

GDS, DRC, LVS, the top's clock tree and routing, and hold at the fast corner in the committed flow were not
run in this session.


Request lane and routed repair
==============================

The sign-off command's timing of the routed slice (slack, clocks and electrical groups, on the layout
of commit ac49b2f) read the same seven request registers, 10.9 ps short for setup at SS and 12.1 to
14.6 ps short for hold at every corner, 47 hold misses in all at FF. On the hold side the input path
was a single port buffer, 12 ps at FF, against a capture clock 13 ps later than the mean register
that the budget counts from::

    sched_req_port[2] -> u_request_skid.arrival_port_q[2]/D   func FF hold   -14.6 ps
    sched_req_class[0] -> u_request_skid.arrival_class_q[0]/D  func SS setup  -10.9 ps

Commit c651b7b moves the valid bit's reset and ready gate behind its register, so that every request
register takes its pin through the port buffer alone, and gives the lane a least delay outside of
50 ps, which the top's spine delivers and the top's hold checks at the slice pins hold. Commit 5294268
adds a routed repair stage that repairs hold with the slow, typical and fast views loaded together,
and keeps the lane's least delay in shift as well. Run slice-route-2 (commit 5294268, the slice
outline of commit 9b39210, in a separate checkout):

==================================  =========  =========  =========  ==========================
Reading                             Setup SS   Hold TT    Hold FF    Note
==================================  =========  =========  =========  ==========================
sign-off, slice-route-1             -10.9      -13.3      -14.6      7 to 49 endpoints miss
flow, routed, slice-route-2         -7.2       9.2        6.7        layout tool's own reading
flow, after routed repair           -7.2       23.9       16.0       utilization 48.6%
sign-off, slice-route-2             \+4.3      met        \+5.0      worst hold over all corners
==================================  =========  =========  =========  ==========================

The layout tool reads the request lane about 7 ps worse than the sign-off command. The slack, clocks
and electrical groups pass in all four modes at all three corners. The rest of the sign-off was not
part of this run.

