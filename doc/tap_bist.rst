=======================
Ashland-QM TAP and BIST
=======================

Each of the 64 link macros of Ashland-QM has a BIST collar, and a March C- sequencer in each slice
drives the eight macros of that slice. The top's BIST controller starts the eight sequencers
together on ``core_clk`` and gathers their results. An IEEE 1149.1 TAP on ``tck`` lets you start
BIST and read the pass or fail of every macro and the first failing address of any one of them. The
chip's TAP chains this TAP in. It has no boundary-scan register, so it offers no EXTEST or
SAMPLE/PRELOAD.


Test access port
================

===========  =========  ======================================================================
Pin          Direction  Use
===========  =========  ======================================================================
``tck``      in         test clock, at most 50 MHz, asynchronous to ``core_clk``
``trst_n``   in         test reset, active low, released through a synchronizer on ``tck``
``tap_tms``  in         mode select, sampled on the rising edge of ``tck``
``tap_tdi``  in         data in, sampled on the rising edge of ``tck``
``tap_tdo``  out        data out, launched on the falling edge of ``tck``, no output enable
===========  =========  ======================================================================

The controller follows the standard state diagram. It reaches Test-Logic-Reset in two ways:

* ``trst_n`` held low for at least 4 ``tck`` cycles with ``tck`` running. The pin is asserted
  asynchronously into a two-flop synchronizer, but the controller's registers reset synchronously,
  so ``tck`` must run while ``trst_n`` is low.
* Five ``tck`` cycles with ``tap_tms`` high, from any state.

Test-Logic-Reset selects IDCODE and clears the BIST start level and the macro selection. It does
not stop a BIST run or clear its results, which belong to the core domain.

``tap_tdo`` shows bit 0 of the instruction or data shift register during Shift-IR and Shift-DR, and
holds its last value in every other state. Every register shifts from ``tap_tdi`` towards bit 0,
so bit 0 leaves first and the last bit that you shift in lands in the highest bit.


Instruction register
====================

The instruction register has 4 bits and captures 0b0101 in Capture-IR, so you see 1, 0, 1, 0 on
``tap_tdo`` during Shift-IR. The new instruction takes effect on the falling edge of ``tck`` in
Update-IR.

====  ===========  ==================  ==============================================
Code  Instruction  Data register bits  Purpose
====  ===========  ==================  ==============================================
0x1   IDCODE       32                  identification, selected by Test-Logic-Reset
0x2   BIST_START   1                   start level of BIST
0x3   BIST_STATUS  66                  done, any fail and the 64 fail bits
0x4   BIST_SELECT  6                   macro whose first failing address is read
0x5   BIST_ADDR    8                   fail flag and first failing address
0xF   BYPASS       1                   bypass
====  ===========  ==================  ==============================================

Every other code (0x0 and 0x6 to 0xE) selects BYPASS as well.


Data registers
==============

Each register is loaded in Capture-DR and, where it holds a control, written on the falling edge
of ``tck`` in Update-DR.

===========  ===========  ===================================================  ============================
Register     Bits         Capture-DR                                           Update-DR
===========  ===========  ===================================================  ============================
IDCODE       [31:0]       ``IDCODE`` parameter, bit 0 forced to 1              none
BIST_START   [0]          the current start level                              loads the start level
BIST_STATUS  [0]          done                                                 none
BIST_STATUS  [1]          at least one macro failed                            none
BIST_STATUS  [65:2]       bit 2 + *n*: macro *n* failed, *n* = 8\ *s* + *m*    none
BIST_SELECT  [5:3]        slice *s* of the current selection                   loads the slice
BIST_SELECT  [2:0]        macro *m* of the current selection                   loads the macro
BIST_ADDR    [6:0]        first failing word address of the selected macro     none
BIST_ADDR    [7]          the selected macro failed, so [6:0] is valid         none
BYPASS       [0]          0                                                    none
===========  ===========  ===================================================  ============================

The ``IDCODE`` parameter of ``ashland_qm`` is ``32'h0A51_D0C1``: version 0x0 in [31:28], part
number 0xA51D in [27:12] and manufacturer code 0x060 in [11:1]. It is a constant of the synthesized
top, so the code that the chip is to report must be set as the parameter before the top's final
build.

BIST_START captures the start level that you last loaded, not whether BIST is running. Done and the
fail results reach the TAP as described in `Reading the results`_.


Macro numbering
===============

Macro *n* = 8\ *s* + *m* is macro *m* of slice *s* (instance ``u_slice``\ *s*). Its fail bit is
BIST_STATUS bit 2 + *n*, and you select it for BIST_ADDR by loading *n* into BIST_SELECT. The macro
index *m* is the same in every slice. Each macro instance is ``u_macro`` inside its wrapper
(``u_slice``\ *s*\ ``.u_ram_alloc0.u_macro`` in the RTL, ``\u_ram_alloc0.u_macro`` of
``u_slice``\ *s* in the netlist). The eight stand in this order from west to east along the slice
edge away from the spine, in both rows:

===  ================  ===========================  =============  ======================================
*m*  Wrapper           Memory                       Cells          Word *w* holds the links of
===  ================  ===========================  =============  ======================================
0    ``u_ram_alloc0``  cell links, allocation copy  0 to 511       cells 4\ *w* to 4\ *w*\ +3
1    ``u_ram_alloc1``  cell links, allocation copy  512 to 1,023   cells 512 + 4\ *w* to 512 + 4\ *w*\ +3
2    ``u_ram_pkt0``    packet links                 0 to 255       cells 2\ *w* and 2\ *w*\ +1
3    ``u_ram_pkt1``    packet links                 256 to 511     cells 256 + 2\ *w* and 256 + 2\ *w*\ +1
4    ``u_ram_pkt2``    packet links                 512 to 767     cells 512 + 2\ *w* and 512 + 2\ *w*\ +1
5    ``u_ram_pkt3``    packet links                 768 to 1,023   cells 768 + 2\ *w* and 768 + 2\ *w*\ +1
6    ``u_ram_walk0``   cell links, walk copy        0 to 511       cells 4\ *w* to 4\ *w*\ +3
7    ``u_ram_walk1``   cell links, walk copy        512 to 1,023   cells 512 + 4\ *w* to 512 + 4\ *w*\ +3
===  ================  ===========================  =============  ======================================

The slices give these bits and selections:

=====  ===============  ===================  ==========================
Slice  Macros *n*       BIST_STATUS bits     BIST_SELECT values
=====  ===============  ===================  ==========================
0      0 to 7           [9:2]                0x00 to 0x07
1      8 to 15          [17:10]              0x08 to 0x0F
2      16 to 23         [25:18]              0x10 to 0x17
3      24 to 31         [33:26]              0x18 to 0x1F
4      32 to 39         [41:34]              0x20 to 0x27
5      40 to 47         [49:42]              0x28 to 0x2F
6      48 to 55         [57:50]              0x30 to 0x37
7      56 to 63         [65:58]              0x38 to 0x3F
=====  ===============  ===================  ==========================

Slices 0 to 3 form the upper row and slices 4 to 7 the lower row, each from west to east.


Running BIST
============

BIST runs on ``core_clk`` at 850 MHz with ``scan_mode`` and ``scan_en`` low, and the core domain
must have been out of reset for at least 16 ``core_clk`` cycles. From Run-Test/Idle you run it
like this:

====  ==========================  ============================  ======  ==================================
Step  TAP operation               Shifted in, bit 0 first       Length  Read on ``tap_tdo``
====  ==========================  ============================  ======  ==================================
1     IR scan                     0x2 (BIST_START)              4       0b0101
2     DR scan                     0                             1       the start level
3     DR scan                     1                             1       0, BIST starts in this Update-DR
4     stay in Run-Test/Idle       50 ``tck`` cycles                     nothing
5     IR scan                     0x3 (BIST_STATUS)             4       0b0101
6     DR scan                     66 zeros                      66      bit 0 done, bit 1 any fail,
                                                                        bits [65:2] the 64 fail bits
7     IR scan                     0x4 (BIST_SELECT)             4       0b0101
8     DR scan                     *n* = 8\ *s* + *m*            6       the previous selection
9     IR scan                     0x5 (BIST_ADDR)               4       0b0101
10    DR scan                     8 zeros                       8       bit 7 failed, [6:0] first failing
                                                                        word address
11    ``core_rst_n`` low          at least 16 ``core_clk``              returns the block to service
                                  cycles
====  ==========================  ============================  ======  ==================================

Repeat steps 7 to 10 for each macro whose address you want, usually each macro whose fail bit is
set. Each scan starts and ends in Run-Test/Idle and takes these ``tap_tms`` values, one per
``tck`` cycle:

=======  ===================================================================================================
Scan     ``tap_tms`` from Run-Test/Idle
=======  ===================================================================================================
IR scan  1, 1, 0, 0 (Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR), then 0 for each bit but the last
         and 1 with the last (Exit1-IR), then 1 (Update-IR) and 0 (Run-Test/Idle)
DR scan  1, 0, 0 (Select-DR-Scan, Capture-DR, Shift-DR), then 0 for each bit but the last and 1 with the last
         (Exit1-DR), then 1 (Update-DR) and 0 (Run-Test/Idle)
=======  ===================================================================================================

Steps 2 and 3 give the core domain the rising edge of the start level that it waits for. Right
after a TAP reset the level is already 0, and you can leave out step 2.

On a good part step 6 reads done 1 and every other bit 0 (the 66-bit value 0x1), and step 10 reads
0x00 for every macro.

Run time
--------

From the falling edge of ``tck`` in the Update-DR of step 3 to the BIST controller's done register, a
run takes at most 775 ``core_clk`` cycles (912 ns at 850 MHz): up to 2 cycles through the start
level's synchronizer, 1 to enter BIST mode, 2 to start the sequencers, 768 for the six elements at
one word per cycle, and 2 for the last compare and the controller's done. Done then passes a two-flop synchronizer on ``tck`` and shows in a Capture-DR at most 3 ``tck`` cycles later,
60 ns at 50 MHz. The 50 cycles of step 4 (1 us) therefore cover the run without counting the IR
scan of step 5. If you run ``core_clk`` or ``tck`` slower, wait at least 775 ``core_clk`` periods
plus 3 ``tck`` periods. Where your tester can loop, you can instead repeat steps 5 and 6 until done
reads 1.

The testbench follows this sequence and reads done once, after the 50 cycles of step 4. The
netlist simulation (``make bist-netlist``) polls BIST_STATUS instead, reads BIST_ADDR of all 64
macros and passes on every macro of the final netlists.

Reading the results
-------------------

Done crosses to ``tck`` through the synchronizer, and the TAP masks the fail bits, any fail and
BIST_ADDR with the synchronized done. Until done shows, they all read 0. Once done is set the
results no longer change until the next start or core reset, so they are read as static data.

BIST_SELECT is not synchronized. The core domain reads the selection directly and registers the
selected address twice on ``core_clk``. The IR scan that you need between loading BIST_SELECT and
capturing BIST_ADDR lasts far longer than those two cycles.

Done, BIST mode and in service can also be read over the register ring, in ``TOP_STATUS`` and in
each slice's ``STATUS``.


What BIST does
==============

Each sequencer runs March C- on a solid background. Every write sets all 64 data bits with all mask
bits enabled, and every read compares all 64 bits with the expected background:

=======  =========  ===============
Element  Addresses  Operations
=======  =========  ===============
1        0 to 127   write 0
2        0 to 127   read 0, write 1
3        0 to 127   read 1, write 0
4        127 to 0   read 0, write 1
5        127 to 0   read 1, write 0
6        0 to 127   read 0
=======  =========  ===============

The read and the write of one word are presented in the same cycle. The macro samples the read at
the next rising edge. The write is registered and lands at the falling edge in the middle of the
following cycle, before the next word's read. The collar compares the read data in the cycle after
the read. A macro fails when any read differs from its background, and its first failing address is
the word of the first such read in March order, which is not always the lowest failing word. A
stuck-at-1 bit is found in element 2 and a stuck-at-0 bit in element 3.

The collar compares the read data behind the scan-mode leg of the test points and ahead of the lane
select and the SEC-DED correction, so BIST does not cover the select and the correction. While
``scan_mode`` is low the leg passes the macro's data unchanged, so BIST sees the macro's own data
and also covers the leg's macro-data input. The link memory wrapper's write address, data and
mask registers load only on a write request, functional or BIST, through a clock gate of their
own, and hold the complement of what they drive into the macro. The collar's muxes on the read address
and enable sit inside the link loops and are timed there at 850 MHz, and the ``bist`` mode
constrains the whole run at speed.

BIST takes the data paths out of service. When the core domain sees the start, it sets ``bist_mode``,
which switches every collar to the sequencer, and the slices and the top's edge logic drop every
ready and valid towards the data lanes within two cycles: ``enq_ready``, ``alloc_valid``,
``deq_valid``, ``rel_ready``, ``sched_req_ready`` and ``qstat_port_ready``. Transfers in flight are
lost, and March C- overwrites every link. The block stays out of service after done, until the next
``core_rst_n``. That reset frees all cells and revokes every pointer that the block issued, as
Ashland-QM integration notes describes. The register ring and the TAP keep working during and
after BIST.


Resets and restarts
===================

A core reset stops a run, clears done, the fail bits and the failing addresses, and ends BIST mode.
The start edge detector comes out of reset as if the level were already high, so a start level
still at 1 when the core reset ends starts nothing. Shift 0 and then 1 (steps 2 and 3) to start
again. A new rising edge of the start level during a run, or after done, restarts March C- from
element 1 and clears the results first. A TAP reset clears the start level and the selection but
does not touch a run or its results.

The core domain waits two cycles after its reset before it takes a start edge, so a start level
that rises within the first 4 ``core_clk`` cycles after ``core_rst_n`` rises can be missed. Keeping
to the 16 cycles above avoids this.
