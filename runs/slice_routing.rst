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
