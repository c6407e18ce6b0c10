=======================
Ashland-QM TAP and BIST
=======================

Each of the 64 link macros of Ashland-QM has a BIST collar, and a March C- sequencer in each slice
drives the eight macros of that slice. The top's BIST controller starts the eight sequencers together
and gathers their results, and an IEEE 1149.1 TAP on ``tck`` gives the tester access to them. The
chip's TAP chains this TAP in, so it has no boundary-scan register of its own.


Test access port
================

===========  =========  =======================================================================
Pin          Direction  Use
===========  =========  =======================================================================
``tck``      in         test clock, 50 MHz, asynchronous to the core clock
``trst_n``   in         test reset, active low
``tap_tms``  in         mode select, sampled on the rising edge of ``tck``
``tap_tdi``  in         data in, sampled on the rising edge of ``tck``
``tap_tdo``  out        data out, changes on the falling edge of ``tck``, with no output enable
===========  =========  =======================================================================

The instruction register has 4 bits and captures 0b0101. After ``trst_n``, or after five ``tck``
cycles with ``tap_tms`` high, the controller is in Test-Logic-Reset and IDCODE is the current
instruction. Each register shifts with bit 0 nearest ``tap_tdo``, so bit 0 leaves first.


Instructions
============

====  ===========  ======  ===================================  =====================
Code  Instruction  Length  Capture-DR                           Update-DR
====  ===========  ======  ===================================  =====================
0x1   IDCODE       32      the ``IDCODE`` parameter             none
0x2   BIST_START   1       the current start level              loads the start level
0x3   BIST_STATUS  66      done, any fail and the 64 fail bits  none
0x4   BIST_SELECT  6       the current selection                loads the selection
0x5   BIST_ADDR    8       result of the selected macro         none
0xF   BYPASS       1       0                                    none
====  ===========  ======  ===================================  =====================

Codes that are not listed select BYPASS.

The ``IDCODE`` parameter of ``ashland_qm`` defaults to ``32'h0A51_D0C1``, with bit 0 set as the
standard requires. The chip can give it another value.


Data registers
==============

===========  ==================  ====================================================================
Register     Bits                Content
===========  ==================  ====================================================================
BIST_START   [0]                 start level. BIST starts when the core domain sees it go from 0 to 1
BIST_STATUS  [0]                 done, all eight sequencers have finished
BIST_STATUS  [1]                 at least one macro failed
BIST_STATUS  [2 + 8\ *s* + *m*]  macro *m* of slice *s* failed
BIST_SELECT  [5:3]               slice *s* whose macro BIST_ADDR shows
BIST_SELECT  [2:0]               macro *m* in that slice
BIST_ADDR    [6:0]               first failing word address of the selected macro
BIST_ADDR    [7]                 the selected macro failed, so [6:0] is valid
===========  ==================  ====================================================================

The macro index *m* is the same in every slice, and the instances stand in this order from west to
east along the far edge of the slice:

===  ============================  ===============================================
*m*  Instance in ``u_slice``\ *s*  Content
===  ============================  ===============================================
0    ``u_ram_alloc0/u_macro``      cell links, allocation copy, cells 0 to 511
1    ``u_ram_alloc1/u_macro``      cell links, allocation copy, cells 512 to 1,023
2    ``u_ram_pkt0/u_macro``        packet links, cells 0 to 255
3    ``u_ram_pkt1/u_macro``        packet links, cells 256 to 511
4    ``u_ram_pkt2/u_macro``        packet links, cells 512 to 767
5    ``u_ram_pkt3/u_macro``        packet links, cells 768 to 1,023
6    ``u_ram_walk0/u_macro``       cell links, walk copy, cells 0 to 511
7    ``u_ram_walk1/u_macro``       cell links, walk copy, cells 512 to 1,023
===  ============================  ===============================================

The done bit crosses to ``tck`` through a two-flop synchronizer. The fail bits and the failing
addresses do not change once done is high, so they are read as static data and are valid only in a
capture that also shows done.


Running BIST
============

BIST overwrites all links, so it takes the block out of service. All readies and valids towards the
data lanes fall when it starts and stays low until the next ``core_rst_n``. You run it like this:

#. Load BIST_START and shift in 1. If the start level is already 1, shift in 0 first and then 1.
#. Load BIST_STATUS and repeat Capture-DR and Shift-DR until done (bit 0) is 1.
#. Read any fail (bit 1) and the 64 fail bits from the same capture.
#. For a failing macro, load BIST_SELECT with 8\ *s* + *m*, then load BIST_ADDR and read its first
   failing address.
#. Assert ``core_rst_n`` to return the block to service. This also clears the results.

On a good part, done is 1, any fail is 0, every fail bit is 0 and BIST_ADDR reads 0 in bit 7.

Each sequencer runs March C- on a solid background, with all data bits and all mask bits written:

=======  ======  ===============
Element  Order   Operations
=======  ======  ===============
1        either  write 0
2        up      read 0, write 1
3        up      read 1, write 0
4        down    read 0, write 1
5        down    read 1, write 0
6        either  read 0
=======  ======  ===============

One word is handled per cycle. The read and the write of a word are presented in the same cycle.
The read samples at the next rising edge, the write lands in the middle of the cycle after that, and
the comparison follows one cycle later. Six elements over 128 words take 768 ``core_clk`` cycles,
about 0.9 us at 850 MHz, plus a few cycles of pipeline and the start synchronizer. A macro fails
when any read differs from the expected background, and its first failing address is the address of
the first such read. The collar compares raw read data, so the lane select and the SEC-DED
correction are not covered by BIST.


Resets
======

A core reset stops a run, clears done, the fail bits and the failing addresses, and ends BIST mode.
Because the core domain starts BIST only on a rising edge of the start level, a level that is still
high when a core reset ends does not start a new run. A TAP reset clears the start level and the
selection but does not touch a run or its results. A new start during a run restarts it from the
first element.
