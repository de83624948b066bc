.. ============================================================================
.. design_review.rst : DRU plan review findings and their coverage
.. ============================================================================

========================
DRU Design Review Record
========================

1. Review
=========

The plan of the DRU was reviewed by working concrete cases through it step by
step: ordinary traffic, limits and mode changes, and the area, timing and power
budgets. Each fault was shown with a failing case, and the DRU Specification
and the DRU Interface Specification were then corrected. Entries 1 to 10 came
from the first pass over the plan, and entry 10 records a decision, not a
fault. Entries 11 to 14 were found afterwards by a further reading of the plan,
and were not shown with a failing simulation when they were found.

Each entry's result is given in section 3. The bench results are those of the
eleven cases of the DRU Verification Plan (section 2), which the bench check
of both levels' sign-off runs in Run 12 ran with BENCH PASS in every case. The
bench and its cases are built at K = 3 (H = 1), so a part of a finding that
was shown at K = 5 has no run.

2. Findings
===========

The findings are listed below.

===  ========================  ======  ======================  =================
No.  Failing case              Sev.    Fix                     Shown by
===  ========================  ======  ======================  =================
1    line-end windows wait     high    remaining windows       workload, latency
     for the next line                 summed after the last   check in all runs
                                       pixel, 13-cycle
                                       pipeline
2    first pixel of a line     high    counter wraps at the    bist, phase
     reads the wrong word              stripe width, read one
                                       edge after the input
                                       register
3    row 0 fills from stale    high    row 0 takes nothing     holes, bist
     fill state                        from the memories
4    BIST start overlaps       high    pixels dropped, drain,  bist_midstream,
     pixel traffic                     enables held low        bist
                                       around A_BIST_EN edges
5    realignment waits for     medium  own columns only,       phase, workload
     skewed or wider stripes           line-start alignment
6    configuration switches    medium  two copies per lane,    config
     late, on stripe 0 only            select carried with
                                       each window
7    overlap too narrow for    medium  left overlap of 15+H    holes
     the left hole fill                columns
8    top IR judged from an     medium  sources at the strap    top IR analysis,
     unreal feed                       ends, 5% strap area     sources at the
                                                               strap ends
9    macro column overruns     medium  lane 1190 x 1810 um,    floorplan check
     the lane                          column 10 um inside
10   window one-sided in       none    none, a decision        workload
     rows
11   row store writes lost at  high    queue of H+1 late       holes, workload
     a stripe 3 line end               writes
12   lane 0 restarts one       high    frame boundary rule,    reset,
     frame before lanes 1-3            whole frames admitted   bist_midstream
13   packet near a line start  medium  packets between lines   config, random1,
     breaks realignment                only                    random2
14   one frame refined with    medium  one snapshot at the     config
     two configurations                frame boundary
===  ========================  ======  ======================  =================

3. Results
==========

The result of each entry is listed below. A bench case passes when every
output word matches the model's list and every check of the DRU Verification
Plan, section 3, holds. The latency was 14 cycles in every case, against the
limit of 16.

===  ======  =================================================================
No.  Result  Run or check and what it shows
===  ======  =================================================================
1    pass    workload and the latency check of all eleven cases, Run 12. At
             K = 3 the last pixel of a line completes two windows, and the
             second leaves in cycle 14. The K = 5 case of the finding, with
             three windows, was not run.
2    pass    bist and phase, Run 12. The bist case refines frames after a test
             has left its background in every word.
3    pass    holes and bist, Run 12. The bist case has holes in row 0 of the
             first frame after a test.
4    pass    bist_midstream and bist, Run 12, and the bist_netlist check on the
             final netlists, Run 12. The lane-alone bench drives pixel words
             while bist_hold is high and the SRAM model checks the A_BIST_EN
             edges (DRU Verification Plan, section 4). Its bist run passes in
             the lane's sign-off of Run 15.
5    pass    phase and workload, Run 12
6    pass    config, Run 12
7    pass    holes, Run 12, across the seams at K = 3, where the left overlap
             is 16 columns. The K = 5 example of the finding was not run.
8    pass    the unit's IR analysis fed at the strap ends, Run 12: 0.61% on
             VDD and 0.57% on VSS against 1.5%. No run reports the share of
             the TopMetal2 area that the straps take.
9    pass    floorplan check on the routed databases, Run 12, with the lane at
             1190 um by 1810 um and the macro column 10 um inside its west
             edge. The outline of the DRU Specification, section 7.3 (lane
             1228.32 um by 1867.32 um), has not been built.
10   none    a decision, with no fault to show. The workload case, whose
             expected words come from the model's one-sided window, passes
             in Run 12.
11   pass    holes and workload, Run 12, at K = 3, where the queue holds
             H+1 = 2 writes. The K = 5 case of the finding, with three writes,
             was not run.
12   pass    reset and bist_midstream, Run 12
13   pass    config, random1 and random2, Run 12
14   pass    config, Run 12
===  ======  =================================================================

4. Notes on the Findings
========================

**1. Line-end windows wait for the next line.** At K = 5 the last pixel of a
line of stripe 3 completes the windows of columns W-3 to W-1. The plan summed
the last two in the slots of the next line's first two pixels, so they left in
cycles 18 and 19 with back-to-back lines, and the last line of a frame waited
for the next frame. The lane now sums the remaining H windows on the cycles
right after the last pixel with the missing columns masked, and the pipeline is
13 cycles (DRU Specification, sections 4.3 and 4.4).

**2. First pixel of a line reads the wrong word.** The read was clocked by the
edge that loaded the lane input register, and the column counter still held W
from the previous line. Column 0 of the next line therefore read word W (BIST
background or power-up contents) and wrote word 0, which corrupted the windows
of columns 0 to H in every row. The counter now wraps at the stripe width, a
constant of each lane, and the read is clocked one edge after the input
register (DRU Specification, section 4.3).

**3. Row 0 fills from stale fill state.** In row 0 the fill state read from the
row store still held the previous frame's last valid disparity, the BIST
background or power-up data, so an invalid pixel of row 0 left as filled. Row 0
now takes no histogram, departing-row entry or fill state from the memories,
and rows 1 to 4 take no departing-row entry (DRU Specification, section 2.3).

**4. BIST start overlaps pixel traffic.** A BIST_START near a frame start raised
A_BIST_EN while functional reads and writes went on, against the macro
datasheet's rule of no access in the cycle before or after an A_BIST_EN edge.
March data then reached the read-data registers and several lines per lane were
refined from test patterns. Every pixel word is now dropped from the cycle after
the BIST_START header, the controller waits 32 cycles for the lanes to drain,
bist_hold keeps the functional enables low around both A_BIST_EN edges, and
refinement resumes at the next admitted frame (DRU Specification, section 6,
and DRU Interface Specification, section 6.4).

**5. Realignment waits for skewed or wider stripes.** The realignment buffers
released a word only when all four lanes had one. A stripe one pixel late in the
odd phase held the other lanes' words until cycle 18, and the inner stripes,
two columns wider than the edge stripes, drifted by two words a line until the
buffers overflowed. The lanes now return only their own columns, the matcher
aligns own columns within one cycle, and only line-start words are realigned
(DRU Interface Specification, sections 3.2 and 6.2).

**6. Configuration switches late and on stripe 0 only.** The new configuration
reached the lanes two edges after stripe 0's frame start, so pixel (0, 0) was
binned with the old thresholds and the previous frame's last windows were
weighted with the new references. Each lane now holds two copies, switches at
its own frame start and carries the copy select with every window (DRU
Specification, section 4.3).

**7. Overlap too narrow for the left hole fill.** With a left overlap of H
columns at K = 5, stripe 1 began at image column 478. A hole at image column 480
whose nearest valid pixel to the left was at column 470 stayed invalid, because
lane 1 never received column 470. The left overlap is now 15+H columns, which
gives stripes of at most 501 columns at K = 7, within the 512 memory words and
the line time (DRU Interface Specification, section 3.1).

**8. Top IR judged from an unreal feed.** With the TopMetal2 straps declared as
pins, the IR analysis fed every strap along its whole length and reported almost
no drop. The chip can join the straps only at their ends, and about 0.2 A per
rail over 4,940 um with the default strap density gives about 2.6% at the
middle, against a share of 1.5%. The top's IR analysis now feeds each rail at
the strap ends on the west and east edges, and the straps take at least 5% of
the TopMetal2 area per net (DRU Specification, section 8).

**9. Macro column overruns the lane.** At the planned positions the back halo of
hist3 ended at 1,809.34 um in a lane 1,800 um tall, and the macro column was
flush with the lane's west edge. The lane is now 1,190 um by 1,810 um with the
column 10 um inside its west edge, hist3's back halo ends at 1,806.70 um, and
the unit is 4,940 um by 1,980 um (DRU Specification, section 7).

**10. Window one-sided in rows.** The window covers the refined pixel's row and
the four rows above it. A centered window would need the disparity and
intensity of two more rows besides the departing-row ring and the fill state,
77 bits against the 64 of a row store word. This was recorded as a decision and
not a fault, so the specification was left as it is.

**11. Row store writes lost at a stripe 3 line end.** At K = 5, with the next
line of stripe 3 following without a gap, the last pixel completes three
windows whose late row store writes meet each other and the next line's reads.
A one-cycle wait cannot hold three writes, so one ring entry stays stale and
that column's histogram is wrong for the rest of the frame. The late writes now
wait in a queue of H+1 entries (column, ring entry, fill state) that drains in
cycles without a read (DRU Specification, section 4.3).

**12. Lane 0 restarts one frame before lanes 1 to 3.** Stripes 1 to 3 carry
their frame start 2L cycles before stripe 0, so a test or reset that ended
between the two would admit lane 0 alone. A frame boundary is now a frame start
with no other frame start in the 64 cycles before it, none is recognized in the
64 cycles after reset, whole frames are admitted or dropped at the boundary,
and each stripe is forwarded from its own frame start of an admitted frame (DRU
Interface Specification, section 6.1). The reset run releases rst_n 10 cycles
after the frame start of stripes 1 to 3.

**13. Packet near a line start breaks realignment.** A packet word on stripe 0
between its line start and the pixel that completes its first window delays
lane 0 by six cycles, and the realignment absorbs only one. Packet words are now
allowed on stripe 0 only between lines, so the one-cycle alignment holds for
every own column (DRU Interface Specification, section 3.2). The config and
random runs place packets between lines just before a line start.

**14. One frame refined with two configurations.** A WRITE completing between
the frame start of stripes 1 to 3 and that of stripe 0 would have reached lane
0 only. One snapshot is now taken for all four lanes at the frame boundary,
which is the earliest frame start, and a write completing after it waits for
the next frame (DRU Interface Specification, sections 4 and 6.1).

5. 130 MHz Grade
================

The plan's section on the 130 MHz grade was reviewed in the same way, with
release 1.1's figures at hand. Its four findings are entries 15 to 18 below,
with their state after Run 19. The grade is not yet routed at the unit
level, so no entry is closed by a netlist run.

===  ========================  ======  ======================  =================
No.  Failing case              Sev.    Fix                     Shown by
===  ========================  ======  ======================  =================
15   a register stage at       high    cycle compatible with   release 1.1's
     pix\_ or ahead of the             release 1.1, no stage   bench, every run,
     header decode breaks the          added                   at 7.692 ns
     locked cycle counts
16   the flat path out of the  high    that path's decision    flat timing at
     lanes through                     from registered state,  7.692 ns, group
     lane_realign and                  placed by the output    named
     status_packer misses by           registers
     about 0.70 ns
17   a strip register on       high    per-lane snapshot       config case on
     cfg\_ loads the previous          registers, never a      the grade
     configuration                     stage
18   the fixed lane outline    medium  repair area measured    lane placement at
     leaves about 2% of cell           at placement            7.692 ns against
     area for repair                                           the floorplan band
===  ========================  ======  ======================  =================

The results are given below.

===  ======  =================================================================
No.  Result  Run and figures
===  ======  =================================================================
15   pass    RTL only. The grade's bench (release 1.1's twelve runs and the
             lane-alone runs, each with +period_ns=7.692) passes on the
             grade's sources in Run 19: 251 Mpixel/s, 5,170 BIST cycles. No
             netlist of the grade has run it yet.
16   open    Run 19 traced the 0.15 ns of release 1.1 to ECO 1's placement of
             the status packer's replacement cone, which a fresh placement
             does not have (+0.592 ns at 7.692 ns on the placed unit). The
             lane's result drivers are sized for the top's load of 0.3 pF.
             The group was +0.990 ns at placement with 0.2 pF. Flat timing of the grade has not run.
17   open    The config case passes on the grade's sources at 7.692 ns. The
             cfg\_ paths have over 3.4 ns on the top's side and +1.5 ns in the
             lane at placement, so the snapshot is not yet copied per lane.
18   pass    Run 19, placement: 1,113,561 um2 at 7.692 ns against 1,113,849
             um2 at 8.474 ns, 49% of the core in both. The first routed lane
             came to 1,188,358 um2 (Run 18: 1,189,671 um2).
===  ======  =================================================================

**15. The bench checks the cycle counts exactly.** The bench expects each
result 13 cycles after the pixel that completes its window and the BIST packet
5,170 cycles after BIST_START. A register at the lane's pix\_ pins or ahead of
the header decode would move both by a cycle. The grade keeps every stage of
release 1.1 and closes timing by logic, placement and budgets (DRU
Specification, section 13).

**16. The worst path of the design was left out.** In release 1.1 the worst
flat path runs from a lane's result register through the realignment's line
start release and stripe 0's free slot to the status packer, across the strip.
Its loss of 0.782 ns at the shorter period puts it at about -0.70 ns.

**17. A register stage on cfg\_ loads the previous configuration.** Each lane
copies cfg\_ when its own frame-start pixel is in its input register, and
stripes 1 to 3 start lines up to 32 cycles ahead of stripe 0. A strip register
on cfg\_ would make lanes 1 to 3 load one cycle late and refine a whole frame
with the old configuration.

**18. The lane outline leaves little room for repair.** The routed lane of
release 1.1 fills 52.3% of its core against the floorplan check's 53%. The
merged BIST collar registers stay merged, and the placement at 7.692 ns
measures the repair area before routing.
