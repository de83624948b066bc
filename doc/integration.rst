.. ============================================================================
.. integration.rst : DRU chip integration notes
.. ============================================================================

==========================
DRU Chip Integration Notes
==========================

1. Design
=========

The DRU is a hardened block in IHP SG13G2 of 4,940 um by 1,980 um in the first
floorplan estimate, which is set again at RTL freeze (DRU Specification,
section 7.1). It takes four column stripes from the stereo matcher and returns
four refined stripes to the depth formatter, and both blocks abut its south
edge. Four lane partitions (dru_lane) stand side by side above a strip of top
logic along that edge. The ports and packets are given in the DRU Interface
Specification.

2. Clock, Reset and Test Controls
=================================

The unit needs the signals below from the chip.

==========  ==============================================================
Signal      Requirement
==========  ==============================================================
clk         one clock on the west edge, 8.474 ns (118 MHz) in operation
            and BIST, 40 ns (25 MHz) in scan shift, driven like
            sg13g2_buf_8
rst_n       active low, asserted asynchronously, released at any time
test_mode   tied low in operation
scan_en     tied low in operation
==========  ==============================================================

The release of rst_n is synchronized inside the unit. Words sampled by the
first two rising edges of clk after rst_n rises are ignored, and no frame
boundary is recognized in the 64 cycles after it (DRU Interface Specification,
sections 6.1 and 6.5). The first frame must therefore start at least 64 cycles
after the release, or it is dropped. While test_mode is high, rst_n drives the
internal resets directly.

3. Pins and Abutment
====================

The pin groups are listed below.

==========================  =================  ============================
Pins                        Edge               Connects to
==========================  =================  ============================
in0 to in3                  south, west half   stereo matcher
out0 to out3                south, east half   depth formatter
clk, rst_n, test_mode,      west (40 um        chip clock, reset and test
scan_en, scan_in, scan_out  margin)            control
==========================  =================  ============================

On the south edge the order is stripe-major, with stripe 0 at the west and
stripe 3 at the east of each half, and every bus is placed LSB first. This is
the pin order of the matcher and the formatter, so the stripe buses connect by
abutment. Every stripe input is registered near its pin, and every output
comes straight from a register.

The port budgets below are counted from the mean clock arrival at the unit's
registers, so the chip's clock tree must balance the matcher and formatter
registers against that arrival.

==========  ===========  ============  ======================================
Mode        Input delay  Output delay  Drive and load
==========  ===========  ============  ======================================
func, bist  3.8 ns       3.4 ns        sg13g2_buf_4 on inputs, 10 fF per
                                       output
shift       10 ns        10 ns         as in func
==========  ===========  ============  ======================================

4. Matcher and Formatter
========================

The unit has no flow control. The matcher must keep to the rules below (DRU
Interface Specification, section 3.2):

* Each stripe carries at most one word every two cycles.
* A line of stripe s is exactly W pixel words (482, 499, 499 and 497 at
  K = 5), and frame_start is high only together with line_start.
* Own column j arrives on all four stripes within one cycle, so stripes 1 to 3
  start each line 2L cycles ahead of stripe 0.
* The four frame starts of a frame arrive within 2L+1 cycles, and two frames
  are more than 64 cycles apart.
* Packet words are sent on stripe 0 only, and only between lines.

The formatter must take a word in every cycle in which out{s}_valid is high.
Output stripe 3 carries up to H+1 result words on consecutive cycles at each
line end, and out0 carries status packet words, marked by out0_packet, in
cycles free of result words.

5. Power
========

The TopMetal2 horizontal straps over the whole unit are its supply pins. The
chip must join them only at their ends on the west and east edges, where the
unit's IR analysis feeds them. About 0.2 A flows per rail. The static drop
limit is 3% per rail from the strap ends, divided as 1.5% in the top's grid
and 1.5% in each lane, because the two drops add (DRU Specification,
section 8). The unit uses TopMetal2 for power only.

6. Memory BIST and Scan
=======================

One BIST controller at the top runs March C- (10N) over the 512 words of all
20 macros in parallel. Its commands reach each lane through one pipeline
register at the top and one in the lane, and a collar register at each memory
drives the macro's BIST ports only. The functional memory pins connect
straight to their registers. A test is started by a BIST_START packet on in0,
which cuts the frame in progress, and the result returns within 6,000 cycles
as a BIST status packet on out0 with one fail bit per macro (DRU Interface
Specification, sections 6.3 and 6.4).

Scan uses mux-D scan flops, and every flop is on a chain. The memory clock
gates are closed while scan_en is high, so the macros are idle during shift.
Chain n runs from scan_in[n] to scan_out[n], and the chains are assigned as
listed below.

============  ===================  ==========================================
Chains        Level                Length
============  ===================  ==========================================
0 to 3        top                  within 10% of the top's mean chain length
4+4k to 7+4k  lane k (k = 0 to 3)  within 10% of the lane's mean chain length
============  ===================  ==========================================

7. Hand-off Views
=================

``make signoff`` builds every view below from a clean checkout. The lane's
views are written from its routed database, each Liberty corner in a session
of its own and from constraints without a driving cell on clk. Paths are
given under build/flow, with LEVEL dru_lane or dru.

=========  ===================================================================
View       Where it is built
=========  ===================================================================
GDS        results/ihp-sg13g2/LEVEL/base/6_final.gds, the unit's with the
           lanes included
LEF        results/ihp-sg13g2/dru_lane/base/dru_lane.lef, the lane abstract
Liberty    results/ihp-sg13g2/dru_lane/base/dru_lane_{slow,typ,fast}.lib
netlist    results/ihp-sg13g2/LEVEL/base/6_final.v, scan chains stitched
SPEF       build/signoff/LEVEL/parasitics/CORNER.spef, sign-off's extraction
SDC        constraints/LEVEL_{func,bist,shift}.sdc
pin order  section 3 and doc/interface.rst
budgets    section 9 of the specification
=========  ===================================================================

A chip-level timing run must join the two levels' SPEFs at the lane pins. A
net that crosses a lane pin is one net of the assembled netlist, and when the
lane's SPEF is read under each instance and the unit's SPEF at the top, the
timer keeps only one of its two parts. In Run 12 that left 389 drivers partly
annotated and showed a hold miss of 0.287 ns that the joined SPEF does not
have. The project's flat timing check (checks/flat_timing.py) writes the
joined file.
