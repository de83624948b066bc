.. ============================================================================
.. interface.rst : DRU ports, packets, registers and interface timing
.. ============================================================================

=============================
DRU Interface Specification
=============================

1. Overview
===========

The DRU has one clock, one reset, four input stripes from the stereo matcher,
four output stripes to the depth formatter and the scan ports. Everything seen
at these ports is defined here, fully enough to verify the unit from its pins.
KERNEL_WIDTH is written K, and H is (K-1)/2. The unit is built with K = 3
(DRU Specification, section 1).

2. Unit Ports
=============

The unit has the ports below. Stripe s runs from 0 to 3. Buses are placed LSB
first, and the stripe groups are placed in stripe order.

=====================  ====  =====  ======  =====================================
Port                   Dir   Width  Edge    Description
=====================  ====  =====  ======  =====================================
clk                    in    1      west    clock, 118 MHz
rst_n                  in    1      west    asynchronous reset, active low
test_mode              in    1      west    scan test mode, 0 in operation
scan_en                in    1      west    scan shift enable, 0 in operation
scan_in                in    20     west    scan chain inputs
scan_out               out   20     west    scan chain outputs
in{s}_valid            in    1      south   stripe word valid
in{s}_disparity        in    9      south   disparity in quarter pixels
in{s}_confidence       in    4      south   matcher confidence
in{s}_guide            in    8      south   guide intensity
in{s}_line_start       in    1      south   first word of a line or a packet
in{s}_frame_start      in    1      south   first word of a frame
in{s}_packet           in    1      south   the word is a packet word
out{s}_valid           out   1      south   result word valid
out{s}_data            out   15     south   result word or status packet word
out{s}_packet          out   1      south   the word is a status packet word
=====================  ====  =====  ======  =====================================

All inputs are sampled at the rising edge of clk. All outputs change after the
rising edge of clk and come straight from registers. The input fields of a
stripe are read only in a cycle in which in{s}_valid is high.

Scan chains 0 to 3 belong to the top level, and chains 4+4k to 7+4k to lane k.
The scan ports have no function while test_mode and scan_en are low.

2.1 Pin order
-------------

The pins of the unit and of the lane are placed in the order below, one row
per group, and the hand-off's pin order file lists them in the same order.
Each level's pins are taken edge by edge in the order of the table. Along the
south and north edges they run from west to east, and along the west and east
edges from south to north. Every bus is placed LSB first. The stripe groups
are stripe-major, so all ports of stripe 0 come first in the order given,
then those of stripe 1, up to stripe 3. On each edge the supply pins follow
the signal pins. They are the ends of the VDD and VSS straps, which alternate along the
edge. The lane's ports are given in the DRU Specification, section 4.1.

========  =====  =========  ==============  ==================================
Level     Edge   Layer      Order           Ports
========  =====  =========  ==============  ==================================
dru       south  Metal2     stripes 0 to 3  in{s}_valid, in{s}_disparity,
                                            in{s}_confidence, in{s}_guide,
                                            in{s}_line_start,
                                            in{s}_frame_start, in{s}_packet
dru       south  Metal2     stripes 0 to 3  out{s}_valid, out{s}_data,
                                            out{s}_packet
dru       west   Metal3     as listed       clk, rst_n, test_mode, scan_en,
                                            scan_in, scan_out
dru       west   TopMetal2  alternating     VDD, VSS
dru       east   TopMetal2  alternating     VDD, VSS
dru_lane  south  Metal2     as listed       pix_valid, pix_disparity,
                                            pix_confidence, pix_guide,
                                            pix_line_start, pix_frame_start
dru_lane  south  Metal2     as listed       cfg_stripe_width, cfg_first_own,
                                            cfg_min_weight, cfg_band_threshold,
                                            cfg_band_ref0, cfg_band_ref1,
                                            cfg_class_thresholds, bist_enable,
                                            bist_hold, bist_mem_enable,
                                            bist_write, bist_read, bist_addr,
                                            bist_data, bist_clear, bist_fail,
                                            scan_in, scan_out, scan_en,
                                            test_mode, clk, rst_n
dru_lane  south  Metal2     as listed       res_valid, res_data
dru_lane  south  TopMetal1  alternating     VDD, VSS
dru_lane  north  TopMetal1  alternating     VDD, VSS
========  =====  =========  ==============  ==================================

3. Stripes
==========

3.1 Geometry
------------

The image is 1920 columns wide. Stripe s carries its own columns, image
columns 480s to 480s+479, and overlap columns on either side where a
neighbouring stripe exists. The left overlap is L = 15+H columns and the right
overlap is R = H columns. The stripe widths that follow are listed below.

======  =========  =========  ===============  ============  =====  =====  =====
Stripe  Left ovl.  Right ovl  First own col F  Width W       K=3    K=5    K=7
======  =========  =========  ===============  ============  =====  =====  =====
0       0          H          0                480+H         481    482    483
1       15+H       H          15+H             495+2H        497    499    501
2       15+H       H          15+H             495+2H        497    499    501
3       15+H       0          15+H             495+H         496    497    498
======  =========  =========  ===============  ============  =====  =====  =====

A stripe column c counts from 0 at the stripe's first word of a line. Own
column j of stripe s is stripe column F+j and image column 480s+j.

3.2 Pixel words
---------------

A pixel word has in{s}_valid high and in{s}_packet low. Its disparity is in
quarter pixels (0 to 511), its confidence is 0 to 15 and its guide intensity
0 to 255. A line of stripe s is exactly W pixel words, the first with
in{s}_line_start high. The first line of a frame also has in{s}_frame_start
high on its first word. in{s}_frame_start is high only together with
in{s}_line_start. Rows count from 0 at the frame start. A frame can have any
number of rows.

The matcher keeps to these rules:

* A stripe carries at most one word every two cycles.
* For every own column j of a line, the pixel words of own column j on the
  four stripes arrive within one cycle of each other. Stripes 1 to 3 therefore
  start each line L pixels (2L cycles) ahead of stripe 0.
* Within one frame the four frame starts arrive within 2L+1 cycles of each
  other, and two frames are more than 64 cycles apart.
* Packet words are sent on stripe 0 only, and only between lines: never
  between the line start of a line of stripe 0 and that line's last pixel.

A line of 497 columns (K = 3) takes 994 cycles at one pixel every two
cycles, against
the 1,092 cycles that 1080 lines at 100 frames/s allow.

3.3 Packet words
----------------

A packet word has in{s}_valid and in{s}_packet high. Its payload p[20:0] is
{in{s}_guide, in{s}_confidence, in{s}_disparity}. The first word of a packet
(the header) has in{s}_line_start high, and its opcode is p[20:17]. Packet
words on stripes 1 to 3 are ignored. The configuration packets are listed
below.

======  ============  =====  ==============================================
Opcode  Name          Words  Content
======  ============  =====  ==============================================
1       WRITE         2      header p[3:0] register address, data word
                             p[11:0] value, right-aligned to the register
2       READBACK      1      requests a configuration status packet
3       BIST_START    1      starts the memory BIST
other   ignored       1      no effect
======  ============  =====  ==============================================

Other payload bits are ignored. The data word of a WRITE is the next packet
word of stripe 0 after the header, and has in0_line_start low. A WRITE whose
header is followed by another header or by a pixel word on stripe 0 is
discarded. A data word without a header is ignored. A WRITE to an address that
names no register has no effect.

4. Configuration Registers
==========================

The registers below are written by WRITE packets and are set to their
defaults by a reset.

=======  ================  =====  =======  =====================================
Address  Register          Bits   Default  Use
=======  ================  =====  =======  =====================================
0        MIN_WEIGHT        9      16       least total weight of a valid window
1        BAND_THRESHOLD    8      128      guide level that starts band 1
2        BAND_REF0         8      64       reference intensity of band 0
3        BAND_REF1         8      192      reference intensity of band 1
4        CLASS_THRESHOLDS  12     0xC84    t3[11:8], t2[7:4], t1[3:0]
=======  ================  =====  =======  =====================================

A write changes the written register at once, and a READBACK reports the
written values. Refinement uses a snapshot of all registers taken at each frame
boundary (section 6.1), so one frame is refined with one configuration in all
four lanes. A write that completes after a frame boundary takes effect at the
next one. A write whose data word is in the cycle of a frame boundary is in
that frame's snapshot.

5. Result Words
===============

Output stripe s carries the results of stripe s's own columns, one word per
pixel, in column order, row after row. out{s}_data of a result word has the
fields below, and out{s}_packet is low.

=====  ===============================================================
Bits   Field
=====  ===============================================================
8:0    refined disparity, quarter pixels (0 when the kind is invalid)
10:9   kind: 0 kept, 1 bin center, 2 filled, 3 invalid
12:11  confidence class of the center pixel
13     line start: own column 0
14     frame start: own column 0 of row 0
=====  ===============================================================

6. Timing and Ordering
======================

6.1 Frame boundaries and admission
----------------------------------

A frame boundary is a frame-start pixel word, on any stripe, that follows no
other frame-start pixel word on any stripe within the 64 cycles before it.
Words sampled by the first 64 rising edges of clk after rst_n rises make no
frame boundary. A frame start that is not a boundary belongs to the frame of
the boundary before it.

At each boundary the configuration snapshot is taken and the frame is admitted
or dropped as a whole. It is admitted when no BIST is pending or running,
otherwise every stripe's words of that frame are dropped. A boundary in the
cycle of an accepted BIST_START header drops its frame. A stripe's words are
passed to its lane from that stripe's own frame start of an admitted frame.
After a reset the unit drops all pixel words until it admits a frame at a
boundary.

6.2 Latency
-----------

The window of own column j is completed by the pixel word of stripe column
min(F+j+H, W-1) of the same line. Take cycle 0 as the cycle in which that word
is on the input pins. The result word is on the output pins in cycle 13.

The last pixel of a line of stripe 3 completes H+1 windows. Their result words
leave in cycles 13 to 13+H on consecutive cycles, so an output stripe can carry
words in consecutive cycles there.

The four output stripes are aligned on their line starts: the line-start word
of a line leaves on all four output stripes in the same cycle, which is that of
the latest of them. A line-start word can therefore leave in cycle 14. Other
words leave as they come. The latency of every result word, counted from the
cycle in which its completing pixel is on the pins, is at most the larger of
14 and 13+H cycles, which is 14 at K = 3 and 5 and 16 at K = 7.

6.3 Status packets
------------------

Status packets leave on output stripe 0 with out0_packet high, in cycles in
which out0 carries no result word. A result word always goes first, so the
words of a status packet need not be consecutive. One packet is sent at a time,
and its words leave in order. The first word is the header, whose bits 14:12
give the type. The status packets are listed below.

====  ===============  =====  ===================================================
Type  Name             Words  Content
====  ===============  =====  ===================================================
1     FRAME            7      header [11:0] frame number; invalid count [14:0],
                              [20:15]; filled count [14:0], [20:15];
                              bin-center count [14:0], [20:15]
2     BIST             3      header [1] any fail, [0] pixels dropped; fail bits
                              of macros 14 to 0; fail bits of macros 19 to 15
3     CONFIG           5      header [8:0] MIN_WEIGHT; BAND_THRESHOLD;
                              BAND_REF0; BAND_REF1; CLASS_THRESHOLDS
====  ===============  =====  ===================================================

Unused high bits of every word are 0. The counts in the words after a header
are right-aligned, and a high part such as [20:15] sits in bits 5:0.

A FRAME packet reports one frame that has left the unit. It is queued when the
line-start words of the next frame's first line leave, so the counts of frame n
follow the first words of frame n+1. The frame number counts the frames that
have left since reset from 0, in 12 bits. The invalid count is the number of
result words of kind 3, the filled count that of kind 2 and the bin-center
count that of kind 1, each over all four output stripes and saturating at
2^21-1. A frame cut by a BIST is neither reported nor counted in the frame
number.

The bin-center count takes words 5 and 6 of the FRAME packet. Release 1.0 of
the unit sends FRAME packets of five words, which are words 0 to 4 above and
are unchanged.

A BIST packet is queued when the test ends. Macro number 5k+m is memory m of
lane k, with m = 0 to 3 for hist0 to hist3 and m = 4 for the row store. A fail
bit is 1 when the macro read back a wrong value. The pixels-dropped bit is 1
when a pixel word was dropped between the BIST_START and the end of the test.

A CONFIG packet is queued by a READBACK and reports the registers as written.

When several packets are queued, BIST goes first, then FRAME, then CONFIG.
A request of a type whose packet waits behind another packet is merged with
that packet, and a merged CONFIG packet reports the values written before the
last READBACK's header. A READBACK whose header is on the pins in the cycle in
which the last word of the packet ahead of a waiting CONFIG packet leaves gets
a packet of its own.

A header leaves in the first free cycle from the third cycle after its request.
The request is made in the cycle in which the READBACK header is on the pins,
in the cycle in which the line-start words of the next frame's first line
leave, or in cycle 5,167 of a test. A header follows the previous packet's last
word by at least two cycles.

6.4 BIST
--------

A BIST_START is accepted when no test is running. From the cycle after its
header, every pixel word on every stripe is dropped until a frame is admitted
at a boundary after the test. The frame in progress is therefore cut, and its
remaining result words do not leave. Results of pixel words sampled up to the
header still leave. A frame is in progress once stripe 0's frame start of it
has arrived. A frame admitted at a boundary whose stripe-0 frame start has not
arrived yet is dropped whole, and the frame before it is still reported when
the next admitted frame leaves. The frame before a boundary in the cycle of
an accepted BIST_START header is cut in the same way. The test
runs March C- on all 20 macros in parallel and sends a BIST packet. A
BIST_START during a test is ignored.

The length of a test is exact. Counting the cycle in which the BIST_START
header is on the pins as cycle 0, the test takes cycles 1 to 5,167 in the
steps listed below. March C- makes 10 operations on each of the 512 words, one
a cycle.

==============  =====  ========================================================
Cycles          Count  Step
==============  =====  ========================================================
1 to 32         32     the lane pipelines and row store queues drain
33 to 35        3      the functional memory enables are held low, the fail
                       flags are cleared and A_BIST_EN is raised
36 to 5,155     5,120  March C-
5,156 to 5,167  12     the last operations reach the macros, their read data
                       are compared and the fail flags are taken
==============  =====  ========================================================

A pixel word on the pins in cycles 1 to 5,167 sets the pixels-dropped bit, and
a frame boundary from cycle 5,168 on admits its frame. The BIST packet is
queued in cycle 5,167. Its header leaves in cycle 5,170, or later while the
words of another status packet are still leaving, and at most 6,000 cycles
after the BIST_START header.

The macros' clocks are gated. A macro's clock rises at the end of a cycle only
when its A_MEN or its A_BIST_EN is high in that cycle, so outside a test a
macro's clock stays low in every cycle without an operation on it.

6.5 Reset
---------

rst_n is asserted asynchronously. While it is low and until the unit has been
released, the outputs are low: out{s}_valid, out{s}_packet and out{s}_data are
0. Words sampled by the first two rising edges of clk after rst_n rises are
ignored. Every later word is accepted. A reset returns the configuration
registers to their defaults, clears every queued status packet, stops a running
BIST without a BIST packet, resets the frame number and drops pixel words until
a frame is admitted (section 6.1). Result words in flight at the reset are lost.

While test_mode is high, rst_n drives the internal resets directly.

7. Outcomes of Meeting Requests
===============================

The outcome wherever two requests meet on one resource is given below.

============================================================  =========================================
Requests that meet                                            Outcome
============================================================  =========================================
WRITE during a frame                                          the register changes at once, the lanes
                                                              take it at the next frame boundary
WRITE and READBACK                                            READBACK reports the values written
                                                              before its header
BIST_START during a frame                                     the frame is cut, the test runs, the
                                                              next admitted frame is refined
BIST_START during a test                                      ignored
WRITE or READBACK during a test                               accepted as outside a test
status word and result word on out0                           the result word leaves, the status word
                                                              waits for the next free cycle
two status packets queued                                     BIST, then FRAME, then CONFIG
READBACK while a CONFIG packet waits behind another packet    merged, and the packet reports the
                                                              values written before the last
                                                              READBACK's header
READBACK as the packet ahead ends                             a CONFIG packet of its own
reset during traffic                                          words in flight lost, outputs low,
                                                              traffic resumes at an admitted frame
word in the first two cycles after reset                      ignored
packet word on stripes 1 to 3                                 ignored
============================================================  =========================================
