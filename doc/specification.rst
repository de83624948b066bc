.. ============================================================================
.. specification.rst : DRU design specification
.. ============================================================================

==============================================
Disparity Refinement Unit (DRU) Specification
==============================================

1. Design
=========

The disparity refinement unit (DRU) refines the depth stream of a 1920x1080
stereo depth camera at 100 frames/s. It sits between the stereo matcher and the
depth formatter, which both abut its south edge. The matcher sends four
overlapping column stripes in parallel, and each stripe is refined by one of
four identical lane partitions. The top level decodes configuration packets,
realigns the lanes, counts invalid and filled pixels, returns status packets
and holds the memory BIST controller.

The unit is built in IHP SG13G2 with the kit's standard cells and 20
single-port SRAMs of 512 words by 64 bits (RM_IHPSG13_1P_512x64_c2_bm_bist,
784.48 um by 191.34 um). It has one clock at 118 MHz. Each lane accepts one
pixel every two cycles, which gives 236 Mpixel/s over four lanes against the
207.4 Mpixel/s that 1920x1080 at 100 frames/s needs.

The design has two sign-off levels, listed below.

=========  ========  ===================  =================  ==========
Level      Module    Instances            Planned cells      Memories
=========  ========  ===================  =================  ==========
partition  dru_lane  u_lane0 to u_lane3   17,000             5
top        dru       one                  3,100 (own)        none
=========  ========  ===================  =================  ==========

The kernel width (KERNEL_WIDTH of the package dru_pkg, written K, odd, 3 to
7) sets the number of column histograms held in flops and the depth of the
kernel adder tree. H is (K-1)/2. It is the one setting of the unit and its
four lanes: dru reads it as a local parameter and instantiates the lanes
without a parameter, and the define DRU_KERNEL_WIDTH sets it for another
build. Five columns were planned. The trial synthesis of the
lane, listed below, came nearest the planned 17,000 cells at K = 3, so the
unit is built with K = 3. The pixel rate does not depend on K.

==  ===============================  ============================
K   Lane cells, trial synthesis      Lane cells, flow synthesis
==  ===============================  ============================
3   18,083                           21,336
5   24,120                           34,906
7   28,184                           not run
==  ===============================  ============================

The trial synthesis is Yosys with the slow-corner library, flattened, with the
default ABC script. The flow's synthesis maps with ABC's area script and
keeps its buffers, so it counts more cells (run records 01 and 02).

The top was first planned at 12,000 cells. It holds the eight units listed
below and nothing else, which the flow's synthesis maps to 3,086 cells, so the
plan is set to about 3,100. The counts come from a synthesis of the top that
keeps its hierarchy, with the lanes as black boxes and the flow's area script.
They total about 10% more than the flat synthesis, which optimizes across
the units' boundaries.

=================  =====  =====  ============================================
Unit               Cells  Flops  Contents
=================  =====  =====  ============================================
status_packer      935    198    FRAME, BIST and CONFIG packets on out0
lane_realign       956    133    line-start alignment of the lane results
config_decoder     440    95     configuration packets, frame snapshot
frame_counters     433    56     invalid and filled words per frame
bist_controller    281    59     March C- sequence, result per macro
stripe_input       213    110    input registers, frame admission
stripe_output      121    65     output registers of the four stripes
reset_sync         7      2      reset synchronizer
top glue           7      0      buffers
total              3,393  718    flat synthesis of the flow: 3,086
=================  =====  =====  ============================================

The table gives release 1.0. In release 1.1, ECO 1 adds the bin-center count
to frame_counters and its held copy and two packet words to status_packer
(66 flops after synthesis, section 12).

The ports, packets and registers are given in the DRU
Interface Specification, which this document does not repeat.

2. Function
===========

2.1 Refinement of one pixel
---------------------------

Each lane refines its stripe independently. For a pixel at row r and stripe
column c with disparity d, confidence q and guide intensity g, and with the
configuration of its frame (MIN_WEIGHT MW, BAND_THRESHOLD BT, BAND_REF0 and
BAND_REF1 as ref0 and ref1, thresholds t1, t2 and t3), the lane computes the
following.

* Binning: bin = d[8:4] (32 bins of 16 quarter pixels), band = 1 when g >= BT
  else 0, and class = [q >= t1] + [q >= t2] + [q >= t3], from 0 to 3.
* Column histogram: for each bin b and band n, Hc(r,c)[b][n] is the sum of
  class over the pixels of column c in rows max(0, r-4) to r of the frame
  whose bin is b and band is n. It is at most 15.
* Kernel histogram: Kh(r,c)[b][n] is the sum of Hc(r,c')[b][n] over the
  columns c' from max(0, c-H) to min(W-1, c+H). Columns outside the stripe are
  left out.
* Band weights: with g the center pixel's intensity,
  w_n = max(0, 4 - (abs(g - ref_n) >> 5)) for n = 0 and 1.
* Bin weights: C[b] = w_0 * Kh[b][0] + w_1 * Kh[b][1], and the total T is the
  sum of C[b] over the 32 bins.
* Selection: when T = 0 or T < MW the pixel is invalid. Otherwise the selected
  bin s is the smallest b for which 2 * (C[0] + ... + C[b]) > T.
* Refined value: when d[8:4] = s the disparity is kept (kind 0). Otherwise the
  result is the bin center 16s + 8 (kind 1). An invalid pixel has kind 3 and
  disparity 0.

The result word carries the center pixel's class in every kind.

2.2 Hole fill
-------------

A pixel whose refined kind is 0 or 1 is valid. An invalid pixel is filled from
the nearest valid pixel to its left in the same row or above it in the same
column, within 15 pixels. The left distance is c - c' to the nearest valid
pixel at c' < c of the same row of the stripe, and the distance above is r - r'
to the nearest valid pixel at row r' < r of the same column in the same frame.
A distance over 15 does not count. When both exist and the left distance is not
greater, the left pixel is used. A filled pixel has kind 2 and the refined
disparity of its source. An invalid pixel with no source in range keeps kind 3.
Filled pixels are never sources.

Every stripe column is refined, overlap columns included, so the left overlap
of 15+H columns gives the first own column its full 15 columns of context,
each with a full kernel. Only own columns leave the lane.

2.3 Frames and configuration
----------------------------

A frame is refined with the configuration snapshot taken at its frame
boundary (DRU Interface Specification, section 6.1). Row 0 of a frame takes no
histogram, departing-row entry or fill state from the memories, and rows 1 to
4 take no departing-row entry, so no stale contents from an earlier frame,
from BIST or from power-up reach an output. No row is held across a frame
boundary.

3. Clocks, Resets and Modes
===========================

There is one clock, clk, entering on the west edge. It runs at 8.474 ns
(118 MHz) in the functional and BIST modes and at 40 ns (25 MHz) in scan
shift. The setup uncertainty is 0.25 ns and the hold uncertainty 50 ps in every
mode. Setup is signed off at the slow corner (slow_1p08V_125C) and hold at the
slow and fast corners, with 5% OCV derates.

The reset rst_n is asserted asynchronously and released through a two-stage
synchronizer at the top (reset_sync). The released reset is retimed by one
stage inside each lane (reset_retime), so that its release meets recovery and
removal across the die. While test_mode is high both stages are bypassed and
rst_n drives the resets directly.

The three timing modes are listed below. No constant is set on a BIST
enable register or net: the controller's enable register, each lane's enable
register and the collars' pin register toggle at every BIST_START and at the
end of each test. func and bist therefore have the same case analysis and
time the same paths, the whole BIST enable path among them: the controller's
register into each lane's enable register, that register into the collars'
pin register, and the pin register into the memory clock gates' enables, at
8.474 ns. The macros' Liberty has no timing check on A_BIST_EN, so the
checks of their functional and their BIST pins are both timed in both modes.

======  ========  ======================================  =======================
Mode    Period    Case analysis                           Paths timed
======  ========  ======================================  =======================
func    8.474 ns  scan_en 0, test_mode 0                  every path: pixel
                                                          pipeline,
                                                          configuration, status,
                                                          BIST controller, BIST
                                                          enable path and ports
bist    8.474 ns  scan_en 0, test_mode 0                  as func
shift   40 ns     scan_en 1, test_mode 1                  scan chains, memory
                                                          clock gates closed
======  ========  ======================================  =======================

4. Lane Microarchitecture
=========================

4.1 Lane ports
--------------

Every lane port is on the lane's south edge and is registered inside the lane.
The pix\_ ports sit at the west end of that edge and the res\_ ports at the east
end. The lane ports are listed below.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
clk, rst_n             in    1, 1   clock and the reset from reset_sync
test_mode, scan_en     in    1, 1   scan controls
scan_in, scan_out      in    4      the lane's chains
                       out   4
pix_valid              in    1      pixel word valid
pix_disparity          in    9      disparity
pix_confidence         in    4      confidence
pix_guide              in    8      guide intensity
pix_line_start         in    1      first pixel of a line
pix_frame_start        in    1      first pixel of a frame
res_valid              out   1      result word valid
res_data               out   15     result word
cfg_stripe_width       in    9      W of this stripe
cfg_first_own          in    5      F of this stripe
cfg_min_weight         in    9      MIN_WEIGHT snapshot
cfg_band_threshold     in    8      BAND_THRESHOLD snapshot
cfg_band_ref0          in    8      BAND_REF0 snapshot
cfg_band_ref1          in    8      BAND_REF1 snapshot
cfg_class_thresholds   in    12     CLASS_THRESHOLDS snapshot
bist_enable            in    1      A_BIST_EN of all five macros
bist_hold              in    1      holds the functional memory enables low
bist_mem_enable        in    1      A_BIST_MEN
bist_write             in    1      A_BIST_WEN
bist_read              in    1      A_BIST_REN
bist_addr              in    9      A_BIST_ADDR
bist_data              in    1      background bit, written to all 64 bits and
                                    expected on reads
bist_clear             in    1      clears the sticky fail flags
bist_fail              out   5      sticky fail flag per macro
=====================  ====  =====  ==========================================

The top drives only pixel words on pix\_. The top loads the configuration
snapshot with the boundary's frame-start word at edge 1, so the new cfg\_
values are on the ports in the same cycle as that word is on pix\_ of its
lane, and they hold until the next boundary. Each lane loads cfg\_ together
with its own frame-start pixel at edge 2, which is the boundary's word or
comes at most 2L+1 cycles after it. scan_out is tied low in the RTL, and the
flow stitches the chains.

4.2 Units
---------

Each lane contains the units below, one module per file.

==================  ==========================================================
Unit                Function
==================  ==========================================================
lane_input          input register, memory read scheduling, column and row
                    counters, binning, band and class
hist_slice (4)      slice k holds bins 8k to 8k+7 in both bands: read-data and
                    write-data registers, count update, K column registers,
                    kernel adder tree, band weighting, slice prefix sums
row_store           departing-row ring and fill state in the fifth memory,
                    with a queue of late masked writes
median_select       slice thresholds, selected bin, keep, bin center or
                    invalid
hole_fill           nearest valid pixel to the left or above within 15
lane_output         result register
bist_collar (5)     BIST port registers and comparator of one memory
sram_512x64 (5)     wrapper of the macro, A_DLY and A_BIST_BM tied high
clock_gate (5)      wrapper of sg13g2_lgcp_1 on each memory clock
reset_retime        wrapper of the lane's reset stage
==================  ==========================================================

4.3 Memories
------------

Each memory word holds one stripe column (512 words against at most 501
columns). The word layouts are given below.

==============  ==============================================================
Memory          Word contents
==============  ==============================================================
hist0 to hist3  16 counts of 4 bits: count i (bits 4i+3:4i) is bin 8k+(i mod
                8) of band i/8, for hist k
row_store       bits 39:0 ring of five row entries {class[1:0], band,
                bin[4:0]}, entry e in bits 8e+7:8e, indexed by row mod 5;
                bits 48:40 last valid disparity above; bits 52:49 its
                distance from the next row (0 when none); bits 63:53 unused
==============  ==============================================================

The column counter wraps at the stripe width, so the address of a line's first
pixel is ready before the pixel reaches the lane. The stripe width and first
own column registers have no reset and load their ports in every cycle, so a
frame start in the first cycle after the lane's retimed reset ends already
finds them. A memory read is clocked one
edge after the lane input register. Reads take priority. A histogram write that
meets a read waits one cycle, so the latency is the same in either arrival
phase.

The row store is read with the histograms. Its write is late, once the refined
result of that column is known, with A_BM selecting the new ring entry and the
fill state. At the end of a line of stripe 3, H+1 windows complete together,
so up to H+1 row store writes meet the next line's reads. The writes wait in a
queue of H+1 entries (column, ring entry, fill state) and are made in cycles
without a read. A queued write to a column is made before that column is read
again, because the next read of a column comes a whole line later.

The column registers shift only when a column arrives. Each window is the
masked sum of the column registers that belong to its line, so the next line's
first columns can enter while the last windows of a line are still summed.
After the last pixel of a line the remaining H windows are summed on the
cycles right after it, with the missing columns masked, without waiting for
the next line.

Each lane holds two copies of the configuration. It loads the cfg\_ ports
into the next copy at its own frame start and switches to it. Every window
carries the select of its frame's copy down the pipeline, so the last windows
of a frame are weighted and selected with that frame's configuration.

4.4 Pipeline and latency
------------------------

Cycle 0 is the cycle in which the pixel that completes a window is on the
unit's input pins. The register stages are listed below.

====  ========================================================  ==============
Edge  Register stage                                            Unit
====  ========================================================  ==============
1     top input register                                        stripe_input
2     lane input register, address and read enables loaded      lane_input
3     memories clocked for the read, bin, band and class        lane_input
4     read-data registers                                       hist_slice,
                                                                row_store
5     updated column histogram, also the write-data register    hist_slice
6     kernel histogram, the masked sum of the column registers  hist_slice
7     band-weighted bin counts                                  hist_slice
8     slice prefix sums and slice totals                        hist_slice
9     slice thresholds (half the total less the slices below)   median_select
10    selected bin                                              median_select
11    refined disparity and kind                                median_select
12    filled result in the lane result register                 hole_fill,
                                                                lane_output
13    realignment and output register                           lane_realign,
                                                                stripe_output
====  ========================================================  ==============

The refined pixel is on the output pins in cycle 13. The kernel histogram is
computed in one cycle at edge 6. The center pixel's disparity, intensity and
class arrived H pixels before the completing pixel and are held in flops. A
pixel that completes several windows at the end of a line releases them on
consecutive cycles, so the last leaves in cycle 13+H.

5. Top Microarchitecture
========================

The top contains the units below.

=================  ===========================================================
Unit               Function
=================  ===========================================================
stripe_input       input registers near the pins, frame boundary detection,
                   admission, packet words separated from pixels
config_decoder     decodes configuration packets, holds the registers, takes
                   the snapshot at each frame boundary
lane_realign       holds the line-start word of each lane until all four lanes
                   have theirs, then passes each lane's words as they come
frame_counters     invalid and filled result words per frame, and from
                   release 1.1 bin-center words
status_packer      FRAME, BIST and CONFIG packets in free out0 cycles
bist_controller    March C- on all 20 memories in parallel, one pass or fail
                   bit per memory
reset_sync         wrapper of the two-stage reset synchronizer
stripe_output      output registers near the pins
=================  ===========================================================

The lane configuration ports cfg_stripe_width and cfg_first_own are constants
of each lane instance, from the stripe geometry of K.

6. Memory BIST and Scan
=======================

The BIST controller is started by a BIST_START packet. From the next cycle
every pixel word is dropped. The controller waits 32 cycles for the lane
pipelines and row store queues to drain and raises bist_hold, which holds the
functional memory enables low. A_BIST_EN is asserted one cycle before the first
operation and released one cycle after the last, so no functional access falls
in the cycle before or after either A_BIST_EN edge, as the macro's datasheet
requires. bist_hold falls two cycles after A_BIST_EN.

March C- has six elements: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0). With 512 words that is 5,120 operations, one per cycle
on all 20 macros at once. The controller drives the bist\_ ports of all four
lanes through one pipeline register at the top and one in each lane. Each
bist_collar registers the command again at its memory's pin edge and drives
only the A_BIST\_ pins, with the background bit on all 64 A_BIST_DIN bits.
Each operation takes one cycle with A_BIST_MEN high and exactly one of
A_BIST_WEN and A_BIST_REN, and A_BIST_MEN is low in cycles without an
operation. The read data is taken from the functional read-data register one
cycle after the read and compared with the expected background. A mismatch in any bit sets that
memory's sticky fail flag. bist_clear clears the flags at the start of a test.
The functional A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN and A_DOUT pins connect
straight to their registers, with no BIST logic between.

Scan uses mux-D scan flops. Every flop is on a chain, the memory input and
read-data registers included. Each lane has four chains and the top has four,
and every chain is within 10% of its level's mean length. The scan ports are
declared in the RTL with scan_out tied low, and the flow stitches the chains.
Each memory clock passes through a clock gate whose enable is low while scan_en
is high, so the macros are idle during shift.

7. Floorplan
============

7.1 Unit
--------

The unit outline is 2.5:1 with its long side south. A strip along the south
edge holds the top logic, between the stripe pins and the lanes. The four lanes
stand side by side above it, lane 0 at the west, separated by plain channels of
40 um that hold no cells. The die follows from the lane's outline (section
7.3) and the margins below, and the floorplan script places the lanes from the
lane's abstract by these rules.

===========  =========================  ================  ==========================
Region       x (um)                     y (um)            Contents
===========  =========================  ================  ==========================
west margin  0 to 40                    all               clock, reset and scan pins
top strip    40 to 5073.28              0 to 150          top logic
lane k       40 + 1268.32k, 1228.32     150 to 2017.32    dru_lane
             wide
channels     40 between lanes           150 to 2017.32    no cells
east margin  20                         all               none
die          5093.28                    2037.32           aspect 2.50
===========  =========================  ================  ==========================

7.2 Lane
--------

A lane is 1228.32 um wide and 1867.32 um tall, an aspect of 1.52, so that the
macros and standard cells of the routed lane fill 52% of its core. The five
macros stand in one column 10 um inside the lane's west edge. A logic column
about 414 um wide runs the full height on the east side and carries every
vertical route, because Metal5 (horizontal) is the only lane signal layer above
the macros. The histogram macros are paired with their pin edges facing a
shared channel, so each slice sits at the pins of its memory.

The column hangs from the core's north edge. hist3's back halo ends on that
edge, back-to-back macros are two back halos (20 um) apart, and facing pin
edges are 200 um apart. The south band below the row store takes the rest of
the height. The floorplan script derives the positions from the core and the
macro's height (191.34 um), which gives the placement below.

==========  ===========  ===============  ======================
Memory      Orientation  Pin edge faces   y of lower edge (um)
==========  ===========  ===============  ======================
row_store   R0           south band       456.84
hist0       MX           channel A        668.18
hist1       R0           channel A        1059.52
hist2       MX           channel B        1270.86
hist3       R0           channel B        1662.20
==========  ===========  ===============  ======================

Each macro has a halo of 10 um on its pin edge, its back edge and its west end,
and 20 um on its east end. The south band below the row store (about 447 um)
holds lane_input, median_select, hole_fill, lane_output and the row store's
collar. Channels A and B (200 um) hold two slices each with their collars.

7.3 Outline at RTL freeze
-------------------------

The first estimate of the outline (lane 1190 um by 1810 um, unit 4940 um by
1980 um) was used up to Run 12. The routed lane of Runs 11 and 12 held
1,183,094 um2 of macros and standard cells in a core of 1184.16 um by
1803.06 um, which is 55.4%. Repair buffers, the clock tree and hold buffers
added about three points to the 52.9% of the placed lane. The outline at which
the same content fills 52% of the core is derived below with the core's aspect
of 1.52 kept. The core is then rounded to whole sites (0.48 um) and rows
(3.78 um), and the die lies one site (2.88 um) west and east of it and one row
(3.78 um) south and north, so that both edges sit on the grid.

=====================  ====================  ==================  ==================
Quantity               Lane                  Unit                Rule
=====================  ====================  ==================  ==================
core area, derived     2,275,181 um2         --                  content / 0.52
core, derived          1222.4 x 1861.3 um    --                  aspect 1.52
core, on the grid      1222.56 x 1859.76 um  --                  2547 sites, 492
                                                                 rows
die width              1228.32 um            5093.28 um          40 + 4 lanes +
                                                                 3 x 40 + 20
die height             1867.32 um            2037.32 um          150 + lane + 20
die area               2,293,667 um2         10,376,641 um2
aspect                 1.52                  2.50
=====================  ====================  ==================  ==================

The specification's limits hold the die areas as goals (2,250,000 to
2,340,000 um2 for the lane and 10,190,000 to 10,580,000 um2 for the unit), and
the floorplan check holds each level's die to the outline above and the routed
lane's utilization to 51% to 53%.

8. Power
========

The lane grid has Metal1 rails, Metal5 horizontal straps across the macros'
Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and TopMetal1 vertical straps,
which are the lane's supply pins. The top has Metal1 rails and TopMetal1 straps
in its strip, and TopMetal2 horizontal straps over the whole unit, joined to
each lane's TopMetal1 pins. The TopMetal2 straps are the unit's supply pins.
The chip joins them only at their ends, so the top's IR analysis feeds each
rail at the strap ends on the west and east edges. About 0.2 A flows per rail,
which needs at least 5% of the TopMetal2 area per net to hold 1.5%. The static
IR drop limit of 3% per rail is shared as 1.5% in the lane and 1.5% at the top,
because the drops add.

Lanes route signals on Metal1 to Metal5. The top routes signals up to
TopMetal1 and uses TopMetal2 for power only.

9. Timing Budgets
=================

The unit's input delay is 3.8 ns and its output delay 3.4 ns in the func and
bist modes, counted from the mean clock arrival at the registers. In shift mode
every port has 10 ns in and out. Inputs are driven by sg13g2_buf_4, the clock
by sg13g2_buf_8, and each output carries 10 fF.

Each lane port is registered on both sides. The top gets 60% of the period
(5.08 ns) for a path between a top register and a lane port, because those
paths cross up to 2.5 mm of the strip. The lane gets 40% (3.39 ns) between its
port and its register. The lane's result outputs carry 0.3 pF, the largest
load of the result nets that cross the strip to the realignment (0.27 to
0.30 pF in Run 18), so that the lane's own repair sizes their drivers. Its
other outputs carry 10 fF.

The memory read is the binding path. A_DOUT arrives 6.42 to 6.56 ns after the
memory clock at the slow corner, which leaves about 1 ns for the wire to the
read-data register and its setup. The read-data registers are placed at their
pins, and the memory clock branch is built to arrive about 0.8 ns before the
register tree. The lead is set by the memory input hold times, which reach
1.05 ns at the slow corner, of which a launching register's clock-to-output
covers about 0.35 ns. The tree is built without insertion delay on the
memory branch, and each memory clock gate is moved up the tree to the branch
whose latency comes nearest the lead.

The top's registers are spread thinly along the 5 mm strip, and its tree
fills each leaf to the fanout limit of 8, so a leaf can reach a register over
1 mm away. A register more than 800 um from its leaf buffer gets a buffer of
its own beside it, which keeps its clock slew within the 150 ps limit.

10. Sign-off and Own Checks
===========================

The specification's limits are signoff/dru_lane.limits.toml and
signoff/dru.limits.toml. The lane is signed off whole, and then the top with
the lane as a hardened macro (LEF, GDS and per-corner Liberty). The project's
own scripts cover what the sign-off command does not, as listed below.

==============  ==============================================================
Key             Check
==============  ==============================================================
flat_timing     both levels' netlists and parasitics in one STA session, every
                mode at the slow and fast corners, with the BIST enable path
                as a group of its own (into each lane's enable register, into
                the collars' pin register, into the memory clock gates'
                enables, the last not in shift, where the gates' enables are
                constant); fails on a
                negative slack and on any slew, capacitance or fanout
                violator, the nets across the lane pins included
bist_netlist    the BIST run on the assembled final netlists, within 6,000
                cycles, one result per macro
kernel_sim      the RTL built at K = 7 through DRU_KERNEL_WIDTH runs the
                workload_k7 case to BENCH PASS with a latency of 16 cycles;
                its selftest fails a copy whose top takes 7 and lanes 3
bist_isolation  no BIST cell on any functional memory pin's path
scan_shift      a shift simulation through all 20 chains
reset_x         a four-state Icarus run in which no control output is unknown
                after reset
floorplan       utilization, aspects, channels, halos, orientations, pin edges
                and order, routing layers, chain lengths
==============  ==============================================================

The throughput, latency and BIST length are checked by the testbench, which
prints FIGURE mpixels_per_s, FIGURE latency_cycles and FIGURE bist_cycles.

11. RTL Freeze
==============

The RTL is frozen at commit 408387c, which set KERNEL_WIDTH to 3. The lane
closure of Runs 10 to 12 needed no RTL change. From the freeze on, a change
of the RTL needs a reason from a report, a review or a failing test, named in
its commit and in the record of the run that follows it. Two changes were
made. The lane's stripe width and first own column registers load their
ports in reset too, because the lane-alone bench found a frame start in the
first cycle after the lane's retimed reset (commit a68f44d, from Run 17 on).
The unit and its lanes read the kernel width from the package's one setting
(section 1), because the bench case workload_k7 failed with the unit built at
K = 7: the lanes summed a 3-column kernel. At K = 3 the synthesized netlists
do not change.

12. ECO 1: Bin-Center Count
===========================

12.1 Change
-----------

ECO 1 adds the count of bin-center results (kind 1) of a frame, over all four
output stripes, to the FRAME packet as words 5 and 6 (DRU Interface
Specification, section 6.3). It is counted as the invalid and filled counts
are, saturating at 2^21-1, and a frame cut by a BIST is neither reported nor
counted. The first five words are those of release 1.0. Ports, pins, lanes,
latency, BIST and the other packets do not change.

The RTL, model, testbench and case changes are one patch (eco/). make applies
it to a copy of the sources under build/eco/src (flow/sources.sh), so that the
release 1.0 sources stay as they are. Release 1.1 made the change as the ECO
below on the routed unit of release 1.0. From Run 20 on, both levels are laid
out from the patched copy, and the ECO's scripts stay in the repository
outside the build. They run at release 1.1's commit.
frame_counters gains center_count (21 flops) and status_packer the held copy
center_count_q (21 flops) and two more words of its word buffer. After
synthesis 66 new flops remain, because the nine upper bits of word 6 are
always zero.

12.2 ECO on the routed unit
---------------------------

The ECO was a scripted stage (make eco-top, at release 1.1's commit) on the
routed unit of release 1.0, 6_final.odb. It runs in these steps:

1. The patched top is synthesized as the unit flow synthesizes it, with the
   lanes as black boxes.
2. flow/eco/cones.py simulates the release 1.0 and the patched netlists on
   the same patterns at their registers, ports and lane pins. A register
   whose inputs take other values is changed (16 registers: word 4 of the
   word buffer and words_left_q[1]). The cone of each changed or new
   register is copied from the patched netlist down to registers, ports and
   lane pins. No logic of the start is reused, because a net that matches on
   random patterns can still differ on rare ones.
3. flow/dru/eco.tcl adds the cells to the database, with the registers under
   their synthesized names as scan flops. Each net of the start that new
   logic reads gets one tap buffer, so that the start's paths see a single
   added load. Cells of the old cone that no longer drive anything are
   removed.
4. Fill is removed. The new cells start at the mean of the cells they
   connect to, a new register beside the cell that drives its D input, and
   detailed placement moves them to free sites of the strip, with every
   cell of the start locked.
5. Every leaf of the start's tree is full, so the new registers are grouped
   by eight along the strip, each group behind a new leaf buffer of the
   start's master on the nearest branch net with a free place.
6. The new registers are cut into four groups along the strip, and each
   group is stitched into one of the top's four chains after the start
   register nearest to it.
7. Slew, capacitance, setup and hold are repaired on the changed nets alone
   (the others are held with dont_touch), first on estimated wires and then
   in four rounds on the routed ECO's own extraction (eco_extract.tcl,
   eco_repair.tcl). A cell of the start may be sized in place only where the
   larger cell fits. The repair holds the changed nets to a slew of 1.0 ns,
   the lane's limit, because at the kit's 2.5 ns a new gate could drive a
   long wire into a register of the start with 1.5 ns at its D pin.
8. Only the nets whose pins changed are routed again, incrementally, with
   antenna repair. The lane's pins carry the antenna areas of its hand-off
   LEF, so the lane inputs are checked too. Fill is placed again.

12.3 Rules kept
---------------

The ECO's own sign-off configuration (signoff/dru_eco.toml) includes the
unit's limits unchanged. Its netlist is the patched synthesis, so that
equivalence proves the layout against the changed RTL, and its [frozen]
table keeps the ports, pins, pin order, outline and placement of release
1.0. The only cells of the start that it lets go are the dead cells of the
old cone, each listed. Its goals are no moved cell and at most 700 added
cells, twice the estimate of 350 that was made from the RTL change (72
flops, a 21-bit saturating counter with its four-input step, the held copy,
the word buffer's selects, the ties of the held copy and nine leaf buffers).
In Run E2 the ECO added 688 cells (66 scan flops, 296 logic cells, 198
buffers and inverters, 82 tap buffers, 21 ties, 9 clock leaf buffers and 16
antenna diodes), removed 37 and sized 36 cells of the start in place. Most
of them sit in the strip at x = 1900 to 2300 um, beside the status packer's
word buffer, and at x = 2500 to 2700 um, where the bin-center count and its
held copy are placed. The lanes are not touched: the same abstract, Liberty, GDS and instances in
the same places. Only their pins in the ECO's database carry the antenna
areas of the lane's hand-off LEF, which the release 1.0 database lacks.

12.4 Hand-off of release 1.1
----------------------------

The unit of release 1.1 is the ECO'd unit. make handoff takes its GDS, netlist
and constraints per mode from the ECO's database, and its SPEF per corner
from the ECO's sign-off run. The lane's views are those of release 1.0,
except that the LEF carries the antenna areas of the lane's pins, and
make handoff-check shows that the LEF differs from the abstract that the
unit flow reads in those lines alone. The unit's written constraints differ
from release 1.0's only in the register named as reference pin of the port
delays, the one whose clock arrival is nearest the mean, which the new
registers moved. Release 1.0's constraint views and pin order are kept
under handoff/release_1.0 for its own sign-off (make signoff-unit-1.0, at
release 1.1's commit). From Run 20 on, the unit is laid out from the
patched sources, and its hand-off is taken from that unit as it was for
release 1.0.

13. Speed Grade 130 MHz
=======================

13.1 Compatibility
------------------

The 130 MHz grade is release 1.1 at a clock of 7.692 ns in the func and bist
modes, for 1920x1080 at 120 frames/s (248.8 Mpixel/s). Its function is
release 1.1's, the FRAME packet's bin-center count included. The unit's
ports, pin positions and pin order, both outlines, the macro placement, the
power grid and its feed, the routing layers and KERNEL_WIDTH 3 are those of
release 1.1. Every cycle count stays: the 13-cycle pixel latency with its
line-end and line-start rules, the 5,170 cycles from BIST_START to the BIST
packet, and the timing of every status packet. Timing is therefore closed
within release 1.1's register stages, and no stage is added to a pixel,
configuration, status or BIST path. The scan shift clock, the
uncertainties, the derates and the unit's port budgets (3.8 ns in, 3.4 ns
out) do not change.

The grade's sources are release 1.1's with ECO 1's patch applied, and the
files under grade_130/ in place of their originals. make GRADE=130 builds
them under build/grade_130.

13.2 Lane Budgets
-----------------

The lane's port budgets are set again for 7.692 ns, as given below. Each is
counted from the mean clock arrival at the registers, as in section 9.

==================  ===============  ==============  ==========================
Ports               Outside lane     Inside lane     Reason
==================  ===============  ==============  ==========================
pix\_, cfg\_        50% (3.846 ns)   50%             the top's registers had
                                                     over 3.4 ns to spare on
                                                     these paths, the lane's
                                                     column counter none
bist\_              60% (4.615 ns)   40%             as at 118 MHz, 1.9 ns to
                                                     spare inside the lane
res\_               70% (5.384 ns)   30%, 0.3 pF     the results cross the
                                                     strip to the
                                                     realignment, which needs
                                                     the time
other outputs       60%              40%             as at 118 MHz
==================  ===============  ==============  ==========================

13.3 Timing Changes
-------------------

Each change below keeps every cycle count and adds no register stage. The
slack is the worst of the named path at the slow corner, at placement with
ideal clocks (Run 19), before and after the change at 7.692 ns.

=====================  ================================  =========  =========
Unit                   Change and path                   Before     After
=====================  ================================  =========  =========
stripe_input           admission at a stripe's own       -0.514     +0.324
                       frame word from gap_expired,
                       bist_busy and admit_q, since
                       that word makes the boundary
                       equal to gap_expired; inputs to
                       pix_valid
lane_input             column counter's step and         -0.065     +0.647
                       restart from registers,
                       pix_line_start selects; pix\_
                       to column_q (with 13.2)
hist_slice             column enable held in eight       -0.897     not yet
                       copies per slice, each for one               measured
                       byte of the column registers;
                       routed lane, column_valid_q to
                       column_q
=====================  ================================  =========  =========

The hist_slice copies replace one register that synthesis shared between
the four slices and that enabled 768 column flops. A copy loads only when
its value changes, which keeps synthesis from merging the copies again, and
holds the same value as before in every cycle.
