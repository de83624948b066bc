.. ============================================================================
.. bist_scan.rst : DRU memory BIST and scan architecture
.. ============================================================================

================================
DRU Memory BIST and Scan
================================

1. Design
=========

The DRU tests its 20 SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, five in
each lane) with one March C- controller at the top level, and every flop of
the unit is a mux-D scan flop on one of 20 scan chains, four at the top and
four in each lane. The memory test runs at the functional clock (8.474 ns)
and is started by a BIST_START packet, so it needs no test pin. Scan shift
runs at 40 ns with test_mode and scan_en high. The ports, packets and the
BIST packet's format are given in the DRU Interface Specification, sections
2, 3.3 and 6.3.

The BIST and scan logic is listed below with its place in the layout of
Run 12 (unit 4940 um by 1980 um, lane 1190 um by 1810 um, coordinates from
the lower left corner of each level). The outline of the DRU Specification,
section 7.3, moves these positions in the next build.

=========================  =====  =================================================
Block                      Level  Place in Run 12
=========================  =====  =================================================
bist_controller            top    top strip, x 1184 to 3311 um, y 52 to 136 um
reset_sync                 top    west end of the strip, beside the reset pin
                                  (x 50 to 82 um)
lane BIST port register    lane   south band, x 438 to 733 um, y 45 to 211 um
(16 flops)
bist_collar pin registers  lane   south band below the row store, x 388 to
(13 flops)                        456 um, y 283 to 355 um
bist_collar compare        lane   south band, x 440 to 534 um, y 362 to 374 um
registers (4 flops)
bist_collar fail flags     lane   south band, x 590 to 636 um, y 143 to 170 um
(5 flops)
clock_gate (5)             lane   at each macro's pin edge, x 396 to 404 um
reset_retime               lane   beside the lane's rst_n pin (x 799 to 816 um)
scan port buffers          both   at the scan pins, top west edge and lane south
                                  edge
=========================  =====  =================================================

The five collars of a lane receive the same command, so synthesis merged
their pin and compare registers into one set (named u_collar_hist1), which
drives the A_BIST\_ pins of all five macros through up to six buffers. Only
the five sticky fail flags remain one per macro. The DRU Specification
(sections 6 and 7.2) places a collar register at each memory's pin edge. The
bist mode was signed off on the merged netlist (Run 12).

2. Memory BIST
==============

2.1 Starting a test
-------------------

A test is started by a BIST_START packet on in0 and is accepted when no test
is running (DRU Interface Specification, sections 3.3 and 6.4). The matcher
sends packet words only between lines, so a test starts either between two
lines of a frame or between frames. From the cycle after the header, every
pixel word is dropped until a frame is admitted at a frame boundary after the
test. The outcome of each start position is listed below.

===================================  ===========================================
BIST_START                           Outcome
===================================  ===========================================
on an idle stream (no frame since    no frame is affected
the reset or the last test)
between frames                       the frame before the test has left whole,
                                     but counts as cut: no FRAME packet reports
                                     it and it takes no frame number, because a
                                     FRAME packet is queued only when the next
                                     frame's first line leaves
between two lines of a frame         the rest of the frame is dropped and the
                                     frame is cut
frame boundary during the test       that frame is dropped whole
===================================  ===========================================

The controller returns to idle 5,168 cycles after the header, and a frame
boundary from then on is admitted (derived in section 2.3). A frame that
starts after the BIST packet's header has left is therefore always admitted.

2.2 March C-
------------

The controller runs the six elements of March C- on all 20 macros in
parallel, one operation a cycle, as listed below. N is 512 words. A down
element uses the inverted address, so it runs from word 511 to word 0. The
background bit is written to all 64 A_BIST_DIN bits with A_BIST_BM tied high,
and every read is compared on all 64 bits.

=======  =====  ==========  ======
Element  Order  Operations  Cycles
=======  =====  ==========  ======
0        up     w0          N
1        up     r0, w1      2N
2        up     r1, w0      2N
3        down   r0, w1      2N
4        down   r1, w0      2N
5        up     r0          N
=======  =====  ==========  ======

This is 10N = 5,120 operations, 5N reads and 5N writes on each macro.

2.3 Sequence and length
-----------------------

Cycle 0 is the cycle in which the BIST_START header is on the in0 pins. The
controller decodes the header straight from the pins and steps through the
phases below.

=========  =============  ===========  ===============================================
Phase      Cycles         State        Action
=========  =============  ===========  ===============================================
start      0              IDLE         header decoded, state set to DRAIN
drain      1 to 32        DRAIN        lane pipelines and row store queues empty
setup      33 to 35       SETUP        bist_hold raised, fail flags cleared,
                                       A_BIST_EN raised
march      36 to 5,155    MARCH        the 5,120 operations of section 2.2
finish     5,156 to       FINISH       A_BIST_EN and bist_hold released, fail flags
           5,167                       taken at step 10, packet requested at step 11
packet     5,168 to       IDLE         BIST packet queued, header loaded into the
           5,169                       status word register
output     5,170          IDLE         header on the out0 pins
=========  =============  ===========  ===============================================

The test length from the header on in0 to the BIST packet's header on out0
is therefore

   L = 1 + 32 + 3 + 10N + 12 + 2 = 10N + 50 = 5,170 cycles (N = 512),

which is the figure that the bench measured in the bist, bist_fault, bist_all
and bist_midstream cases (Runs 01 and 12) and the bist_netlist check measured
on the final netlists (Runs 09 and 12). It holds when out0 is free in cycle
5,168. A CONFIG packet that a READBACK during the test started just before
then delays the header by at most five cycles, to 5,175, within the 6,000
cycles that the DRU Interface Specification, section 6.4, allows.

2.4 Command path
----------------

The command passes through three registers on its way to the macros: the
controller's port register at the top, the lane's BIST port register and the
collar's pin register. The read data is taken from the functional read-data
register one cycle after the macro's read edge and compared two cycles after
the read command at the pin register. The timing of the controls at each
point is given below, in the cycles of section 2.3.

=================================  ==================  ====================
Signal                             Controller port     Macro pins
=================================  ==================  ====================
A_BIST_EN                          36 to 5,157         38 to 5,159
A_BIST_MEN (operations)            37 to 5,156         39 to 5,158
bist_hold                          34 to 5,159         --
functional enables held low        --                  36 to 5,161
=================================  ==================  ====================

A_BIST_EN is high one cycle before the first operation and one cycle after
the last, and the functional enables are held low from two cycles before its
rise to two cycles after its fall, as the macro's datasheet requires. The last
read can set a fail flag in cycle 5,161, and the flags are taken in cycle
5,166.

2.5 Result
----------

The BIST packet has three words (DRU Interface Specification, section 6.3).
The header holds the type 2 in bits 14:12, any fail in bit 1 and pixels
dropped in bit 0. Macro n = 5k+m is memory m of lane k, and its fail bit is
placed as listed below.

======  ==============  ==============  ==============  ==============  ==============
Lane k  hist0 (m = 0)   hist1 (m = 1)   hist2 (m = 2)   hist3 (m = 3)   row_store (4)
======  ==============  ==============  ==============  ==============  ==============
0       word 1, bit 0   word 1, bit 1   word 1, bit 2   word 1, bit 3   word 1, bit 4
1       word 1, bit 5   word 1, bit 6   word 1, bit 7   word 1, bit 8   word 1, bit 9
2       word 1, bit 10  word 1, bit 11  word 1, bit 12  word 1, bit 13  word 1, bit 14
3       word 2, bit 0   word 2, bit 1   word 2, bit 2   word 2, bit 3   word 2, bit 4
======  ==============  ==============  ==============  ==============  ==============

A fail bit is set when any bit of any read of that macro differs from the
background. The flags are sticky within a test and are cleared in the setup
phase of the next one. The pixels-dropped bit is set when a pixel word arrived
on any stripe between the BIST_START and the packet request.

2.6 Isolation of the functional memory paths
--------------------------------------------

The functional pins A_ADDR, A_DIN, A_BM, A_MEN, A_WEN and A_REN connect
straight to their registers, and A_DOUT straight to the read-data registers.
The collars drive the A_BIST\_ pins only, and the BIST reads through the
functional read-data register, so no BIST logic lies on a functional memory
path. The own check bist_isolation shows this on the lane netlist. It traces
every functional input bit of each macro back through buffers and inverters
to a register or to a tie that the RTL makes, fails when such a register also
drives an A_BIST\_ pin, and traces every A_DOUT bit forward through buffers to
a register's D input. The figures per macro are given below (Runs 09 and 12).

==============  =======  =========  ====  ========  =========
Memory          In bits  Registers  Ties  Out bits  Read regs
==============  =======  =========  ====  ========  =========
hist0 to hist3  140      76         64    64        64
row_store       140      38         35    64        64
==============  =======  =========  ====  ========  =========

The ties are the histogram masks (A_BM all high) and, in the row store, the
unused bits 63:53 of A_DIN and A_BM and the fill state bits 52:40 of A_BM. In
its selftest a multiplexer placed on A_ADDR[3] of hist1 is reported, and only
that bit (Run 09).

3. Scan
=======

3.1 Chains
----------

Every flop is a mux-D scan flop, including the memory input and read-data
registers and the reset synchronizer stages. The chains are listed below.
Chain n runs from scan_in[n] to scan_out[n] of the unit.

============  ======  ==================  ======================
Chains        Level   Flops per chain     Flops
============  ======  ==================  ======================
0 to 3        top     180, 180, 179, 179  718
4+4k to 7+4k  lane k  779 each            3,116 per lane
============  ======  ==================  ======================

The unit holds 13,182 scan flops on 20 chains (Run 12). Each level's chains
are within 0.3% of their mean, against the limit of 10%.

3.2 Stitching and order
-----------------------

The chains of each level are stitched after global placement. The flops are
ordered in a serpentine over strips 30 um wide, laid across the longer side
of the flops' bounding box, and the order is cut into four chains whose
lengths differ by at most one flop. Every SCE pin is connected to the scan_en
net behind its input buffer, and a sg13g2_buf_2 is placed at each chain end
beside its pin. A synchronizer's first stage (u_reset_sync.stage1_q at the
top, u_reset.stage_q in the lane) never ends a chain.

In the lane the strips run east to west and are taken from south to north,
so chain 0 starts in the south band at the lane input registers and chain 3
ends in channel B in the slice 3 registers (Run 04). At the top the strips
run north to south and are taken from west to east, so chain 0 starts at the
reset synchronizer at the west end and chain 3 ends at the east end of the
strip in the realignment registers of lane 3 (Run 06).

3.3 Scan ports
--------------

The scan pins of both levels are placed as listed below (Run 12).

=====  =====================  =======  ===========================================
Level  Edge                   Layer    Pins, in order
=====  =====================  =======  ===========================================
top    west, 2.52 um pitch    Metal3   clk (y 10.08 um), rst_n, test_mode,
                                       scan_en, scan_in[0] to [19] (y 20.16 to
                                       68.04 um), scan_out[0] to [19] (y 70.56
                                       to 118.44 um)
lane   south, 4.80 um pitch   Metal2   scan_in[0] to [3] (x 758.40 to 772.80 um),
                                       scan_out[0] to [3] (x 777.60 to
                                       792.00 um), scan_en, test_mode, clk,
                                       rst_n (x 811.20 um)
=====  =====================  =======  ===========================================

The top's chains 0 to 3 start and end at the west edge. Chains 4+4k+i are
wired in the RTL from the unit's scan_in[4+4k+i] to scan_in[i] of lane k, and
from the lane's scan_out[i] back to the unit's scan_out[4+4k+i]. On these
nets the top adds input, output and repeater buffers along the strip and no
flop, so each lane chain has the same 779 flops at the unit's pins (Run 12).
The scan_en, test_mode and rst_n pins of every lane are driven from the
unit's pins of the same name, rst_n through reset_sync.

3.4 Shift protocol
------------------

The chains are loaded and unloaded as follows:

1. Hold rst_n high and set test_mode high for the whole scan test.
2. Set scan_en high. The memory clock gates close (section 3.5).
3. Apply clock cycles of at least 40 ns. Each port has 10 ns in and 10 ns
   out, counted from the mean clock arrival at the registers (DRU
   Specification, section 9). The scan_shift check changes scan_in and
   samples scan_out at the falling edge.
4. After L rising edges, scan_out[n] repeats the bit applied to scan_in[n],
   not inverted, where L is the chain's length. A full load takes 779
   cycles, set by the lane chains, which is 31.16 us at 40 ns.

Capture, with scan_en low and test_mode high, is not a timing mode of its
own. Its data paths are those of the func mode, and its resets come from the
rst_n pin as in shift.

3.5 Memories during shift
-------------------------

Each macro's A_CLK and A_BIST_CLK are driven by a latch-based clock gate
(sg13g2_lgcp_1), whose enable is the macro's functional memory enable or its
A_BIST_EN register, forced low while scan_en is high. During shift the macros
therefore receive no clock edge, hold their contents and make no access,
while their input registers shift through the chains. The shift mode's
constraints set scan_en high, so no macro clock pin is timed in shift.

The gates are also the macros' early clock branch. Each gate drives its macro
directly and is moved up the clock tree so that the macro is clocked about
0.8 ns ahead of the register tree (DRU Specification, section 9). In Run 12
the macro clocks arrived at 1.013 to 1.121 ns against a register tree mean of
1.752 ns at the slow corner.

4. Test Mode and Reset
======================

The func and bist modes have the same pin settings and the same constraints.
The unit enters bist when it accepts a BIST_START and returns to func at the
end of the test. No constant is set on a BIST enable register or net, since
the controller's enable register, each lane's enable register and the
collars' pin register toggle at every BIST_START and at the end of each test.
Both modes therefore time the same paths at 8.474 ns, the whole enable path
among them: the controller's register into each lane's enable register, that
register into the collars' pin register, and the pin register into the
memory clock gates' enables. The macros' Liberty has no timing check on
A_BIST_EN, so the checks of the functional and of the BIST pins are timed in
both modes. The behaviour in each mode is listed below.

=====================  =======================  =======================  ======================
Item                   func                     bist                     shift
=====================  =======================  =======================  ======================
test_mode, scan_en     0, 0                     0, 0                     1, 1
clk period             8.474 ns                 8.474 ns                 40 ns
flops load             D                        D                        scan data (SCD)
reset assertion        asynchronous, every      as in func, and the      rst_n drives every
                       register with a reset    test stops without a     reset pin directly
                       clears without a clock   BIST packet
reset release          reset_sync (two edges)   as in func               none, rst_n is held
                       at the top, then                                  high through shift
                       reset_retime (one more
                       edge) in each lane
memory clocks          gate open for each       gate open while          gates closed
                       functional access        A_BIST_EN is high
macro pins in use      functional               A_BIST\_                 none
enable registers       no constant, timed       no constant, timed       no constant; the gates'
(timing)                                                                  enables are constant
=====================  =======================  =======================  ======================

test_mode acts only on the reset bypass of reset_sync and of each lane's
reset_retime. With test_mode high, rst_n reaches every reset pin from the
pin, so the synchronizer stages can shift any value without resetting the
unit. The sign-off crossing check treats the reset in shift accordingly
(held inactive while the chains shift).

5. Verification
===============

The BIST and scan are verified by the bench cases of the DRU Verification
Plan (section 2) and by the own checks of the DRU Specification (section 10).
The results on the final layout are listed below.

======================  ===============================================  ========
Run or check            Result                                           Run
======================  ===============================================  ========
bench, bist             BENCH PASS, 5,170 cycles, no fail bit            12
bench, bist_fault       BENCH PASS, fail bit 11 alone, any fail set      12
bench, bist_all         BENCH PASS, all 20 fail bits set                 12
bench, bist_midstream   BENCH PASS, pixels dropped 1, then 0             12
bist_netlist            pass on the final netlists, 5,170 cycles in the  09, 12
                        plain and planted-fault runs
bist_isolation          pass, every functional pin of the 5 macros       09, 12
scan_shift              pass, 20 chains, 13,182 flops, none inverted     09, 12
floorplan, scan chains  pass, each chain traced from its port, every     04, 06,
                        SCE pin on scan_en                               12
flat timing, shift      setup +17.952 ns, hold +0.196 ns (slow) and      12
                        +0.056 ns (fast)
======================  ===============================================  ========

The SRAM model's checks of the BIST pins (DRU Verification Plan, section 3)
were added to the bench after the sign-off runs of Run 12, and no run record
gives a bench result with them. The bench cannot show that bist_hold keeps
the functional enables low, because the top drops every pixel word during a
test (DRU Verification Plan, section 4).
