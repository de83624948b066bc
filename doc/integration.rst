.. ============================================================================
.. integration.rst : DRU chip integration notes
.. ============================================================================

==========================
DRU Chip Integration Notes
==========================

1. Design
=========

The DRU is a hardened block in IHP SG13G2 of 5093.28 um by 2037.32 um, the
outline at RTL freeze (DRU Specification, section 7.3). It takes four column stripes from the stereo matcher and returns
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
first two rising edges of clk after rst_n rises are ignored. Words sampled by
the first 64 rising edges of clk after rst_n rises make no frame boundary (DRU
Interface Specification, sections 6.1 and 6.5). The first frame start must
therefore be sampled by a later edge, or its frame is dropped. While test_mode
is high, rst_n drives the internal resets directly.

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
* A line of stripe s is exactly W pixel words (481, 497, 497 and 496 at
  K = 3), and frame_start is high only together with line_start.
* Own column j arrives on all four stripes within one cycle, so stripes 1 to 3
  start each line 2L cycles ahead of stripe 0.
* The four frame starts of a frame arrive within 2L+1 cycles, and two frames
  are more than 64 cycles apart.
* Packet words are sent on stripe 0 only, and only between lines.

The formatter must take a word in every cycle in which out{s}_valid is high.
Output stripe 3 carries two result words on consecutive cycles at each line
end, and out0 carries status packet words, marked by out0_packet, in cycles
free of result words.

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

``make handoff`` writes the views below into build/handoff from the final
databases and sign-off's extraction, with a manifest of every file's size,
checksum and commit, and ``make handoff-check`` checks them. The lane's
Liberty is written from its routed database, each corner in a session of its
own and from constraints without a driving cell on clk. The text views (lane
LEF and Liberty, the SDCs and the pin order) are also committed under
handoff/, and sign-off compares them with each rebuild.

=========  ===================================================================
View       File in build/handoff
=========  ===================================================================
GDS        dru_lane/dru_lane.gds, and dru/dru.gds with the lanes included
LEF        dru_lane/dru_lane.lef, the lane abstract
Liberty    dru_lane/dru_lane_{slow,typ,fast}.lib
netlist    dru_lane/dru_lane.v and dru/dru.v, the unit's with dru_lane as a
           cell, scan chains stitched
SPEF       LEVEL/LEVEL_{slow,typ,fast}.spef, sign-off's extraction
SDC        LEVEL/LEVEL_{func,bist,shift}.sdc, written on each level's netlist
pin order  pin_order.txt, in the order of the DRU Interface Specification,
           section 2.1
budgets    section 8
=========  ===================================================================

A chip-level timing run must join the two levels' SPEFs at the lane pins. A
net that crosses a lane pin is one net of the assembled netlist, and when the
lane's SPEF is read under each instance and the unit's SPEF at the top, the
timer keeps only one of its two parts. In Run 12 that left 389 drivers partly
annotated and showed a hold miss of 0.287 ns that the joined SPEF does not
have. The project's flat timing check (checks/flat_timing.py) writes the
joined file.

8. Budgets
==========

8.1 Unit ports
--------------

The unit's port budgets are counted from the mean clock arrival at its
registers. The worst slack of each port group of Run 28 is listed below,
from ``make report-port-budgets``, which times each corner alone on
sign-off's extraction. Setup is at the slow corner and
hold at the fast one, and the bist mode gives the same figures as func.

==========  =============  ==============  ==============  ===============
Ports       Budget, func   Budget, shift   Setup (ns)      Hold (ns)
            and bist
==========  =============  ==============  ==============  ===============
in0 to in3  3.8 ns input   10 ns input     +0.390 (in2)    +0.208 (in0)
out0 to     3.4 ns output  10 ns output    +2.955 (out3)   +0.183 (out1)
out3
==========  =============  ==============  ==============  ===============

Release 1.1 (Run 18, the ECO'd unit) gave +0.687 ns (in1) and +3.137 ns
(out1) of setup and +0.109 ns (in0) and +0.121 ns (out3) of hold.

8.2 Lane ports
--------------

Each lane port is registered on both sides. The top has 60% of the period
for a path between its register and a lane port, and the lane has 40% between
the port and its own register. The result outputs are loaded with 0.3 pF in
every mode, the largest load of the result nets across the strip (0.27 to
0.30 pF in Run 18), so the lane's own repair sizes their drivers (buf_4 and
buf_8). The budgets and the lane's worst slack in Run 28 are listed below,
counted like the unit's from the lane's mean clock arrival. In the assembled
unit the nets across the lane pins keep at least 0.190 pF of capacitance
margin at the slow corner (flat timing, Run 28).

=================  ==================  ==================  ===========  ==========
Ports              Outside the lane    Inside the lane     Setup (ns)   Hold (ns)
=================  ==================  ==================  ===========  ==========
pix\_              5.08 ns (func,      3.39 ns (func,      +0.187       +0.105
                   bist), 24 ns        bist), 16 ns
                   (shift)             (shift)
cfg\_              as pix\_             as pix\_             +0.290       +0.117
bist\_ inputs      as pix\_             as pix\_             +1.272       +0.106
bist_fail          as pix\_             as pix\_             +2.635       +0.086
res\_              as pix\_, 0.3 pF     as pix\_             +2.141       +0.193
=================  ==================  ==================  ===========  ==========

8.3 Lane clock insertion
------------------------

The unit's clock tree must clock its own registers together with the lanes'
boundary registers. The lane's clock arrival from its clk pin, measured on its
routed extraction and written with its views (dru_lane_clock_CORNER.txt), is
listed below for Run 17.

==============================  ============  ============
Lane registers                  Slow (ns)     Fast (ns)
==============================  ============  ============
input registers (222), mean     1.965         0.957
input registers, range          1.615-2.166   0.743-1.090
output registers (21), mean     1.637         0.757
SRAM clock pins (5), mean       0.873         0.422
==============================  ============  ============

The Liberty carries this insertion. Its clk pin has a min_clock_tree_path of
0.799 ns and a max_clock_tree_path of 2.166 ns at the slow corner (0.369 and
1.090 ns at the fast), the earliest SRAM and the latest input register, and
every arc from clk (res_valid, 2.31 ns at the smallest load) and every setup
and hold check includes the arrival at its register. The unit's tree builder
balances its registers against the clock tree path, and the flow reports
the offset. In the assembled netlist of Run 28 at the slow corner the unit's
registers arrive at a mean of 3.729 ns, the lanes' input registers at
3.692 ns and their output registers at 3.417 ns (flat timing). The lanes'
views put a lane output's data at the lane pin up to 0.078 ns later at the
fast corner than the lane's netlist with its sign-off extraction (Run 25),
so the unit's repair stage repairs hold to 0.2 ns.

8.4 Static IR drop
------------------

The 3% static drop limit per rail is shared as 1.5% in each level, because
the drops add. The figures below are sign-off's, at the power of its workload
(the bench's sustained run at 8.474 ns), for release 1.1 (Run 18).

=======  ========  ===============  ==================  ==================
Level    Power     Feed             VDD drop            VSS drop
=======  ========  ===============  ==================  ==================
lane     73.8 mW   TopMetal1 pins   0.074% (0.88 mV)    0.063% (0.75 mV)
unit     308.0 mW  TopMetal2 strap  0.616% (7.39 mV)    0.579% (6.94 mV)
                   ends
=======  ========  ===============  ==================  ==================

In Run 28 the lane dropped 0.081% (VDD) and 0.076% (VSS) at 74.2 mW, and
the unit 0.610% (VDD) and 0.571% (VSS) at 309.5 mW.

9. The 130 MHz Grade
====================

The 130 MHz grade takes release 1.1's place in the chip with the same pins,
pin order, outline and port budgets at the unit (3.8 ns in, 3.4 ns out), at
a clock of 7.692 ns. Only the lane's own budgets change, as the DRU
Specification gives them in section 13.2, because the chip does not see the
lane's ports. The grade has not been routed at the unit level, so its port
slack per group, lane clock insertion, IR drop and power at 130 MHz are not
yet given, and release 1.1's figures in section 8 do not apply to it.
