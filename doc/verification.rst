.. ============================================================================
.. verification.rst : DRU test plan and test case format
.. ============================================================================

=======================
DRU Verification Plan
=======================

1. Approach
===========

The reference model (model/dru_model.py) is written from the DRU
Specification and the DRU Interface Specification. The case generator
(tests/gen_cases.py) builds each test's stimulus, runs the model on it and
writes the stimulus and the expected outputs under tests/cases/. The
self-checking testbench (tb/dru_tb.sv) drives the stimulus into dru cycle by
cycle and compares every output word with the expected one. The generated
files are committed together with the generator, and `make cases` rebuilds
them.

2. Case Format
==============

Each case is a folder tests/cases/NAME/ with the files below. Every file is
read with $readmemh. Each file starts with a comment line naming its
generator, then the number of entries that follow, in hex.

============  ==============================================================
File          Content
============  ==============================================================
stim.hex      one entry per cycle, 160 bits (40 hex digits): stripe 0 in
              bits 31:0, stripe 1 in 63:32, stripe 2 in 95:64, stripe 3 in
              127:96, control in 159:128
exp{s}.hex    expected result words of output stripe s, in order, 64 bits
pkt.hex       expected status packet words of output stripe 0, in order,
              64 bits
============  ==============================================================

A stripe field of stim.hex holds {7'b0, valid, packet, frame_start,
line_start, guide[7:0], confidence[3:0], disparity[8:0]} from bit 24 down.
Bit 0 of the control field is rst_n. Entry i is driven onto the input pins
for cycle i, so it is sampled by the clock edge that ends cycle i. In every
cycle in which a stripe's valid bit is 0, its other fields hold pseudo-random
values, seeded from the case name, because the unit must read them only with
valid high.

An entry of exp*.hex holds the kind in bits 63:60, the stim.hex index of the
completing pixel in bits 59:32 and the result word in bits 14:0. An entry of
pkt.hex holds the kind in bits 63:60 and the status word in bits 14:0. Kind 0
is a word. Kind 1 is a reset mark: the words before it (back to the previous
mark) need only form a prefix of that list in the output, because words in
flight at a reset are lost, and the words after it must match in full. The
reset mark sits at the point of the stream where the stimulus asserts rst_n.

Every list starts with the mark of the reset that the stimulus starts in.
Bits 59:32 of a reset mark hold the stim.hex index of the cycle in which
rst_n falls. In pkt.hex, bits 59:32 of a status word hold the stim.hex index
of the request that queued its packet: the READBACK or BIST_START header, or
for a FRAME packet the completing pixel of the next frame's first line-start
word. They help to read a log and are not checked.

The generator runs the model on every stimulus and rejects one whose expected
outputs would depend on timing that the interface leaves open. The model ends
each test in the cycle that the DRU Interface Specification, section 6.4,
gives, so a case may place a pixel word or a frame boundary in the last cycle
of a test or in the first after it. WRITE data words are kept at least 8 cycles
from every frame boundary, and status packet requests at least 40 cycles
apart, so that the packet order never depends on latency. A frame cut by a
BIST has not left the unit, so it is neither reported nor counted in the
frame numbers of later FRAME packets.

The cases are listed below. Each is one testbench run, selected by
+case=NAME together with the plusargs given. The long_frame case has no
folder, because its stimulus of over a million cycles is built by the
testbench itself.

==============  ==========================  ==================================
Case            Further plusargs            Content
==============  ==========================  ==================================
workload                                    three frames of 8 rows at the full
                                            rate, back-to-back lines and
                                            frames, default configuration
bist                                        BIST on an idle stream, then two
                                            frames, the first from the first
                                            cycle after the test and with
                                            holes in row 0, then a second
                                            BIST_START between rows 0 and 1
                                            of a frame and a frame dropped
                                            during that test (pixels dropped
                                            0, then 1)
bist_fault      +fault_lane=2               read data bit 37 of macro 11
                +fault_memory=1             (lane 2, hist1) stuck at 1, so
                +fault_bit=37               the BIST packet has that fail bit
                +fault_value=1              and any fail set, and a frame
                                            whose first words arrive in the
                                            last cycle of the test, so it is
                                            dropped whole and sets pixels
                                            dropped alone
bist_all        +fault_all=1                one stuck bit in every macro, so
                                            the BIST packet has all 20 fail
                                            bits and any fail set
bist_midstream                              BIST_START inside a frame, frames
                                            dropped during the test, two
                                            frames after it, then a second
                                            BIST on an idle stream (pixels
                                            dropped 1, then 0)
reset                                       reset during a test and in
                                            mid-line, packets in the first
                                            cycles after release, a frame
                                            start within 64 cycles of
                                            release, resets in blanking, a
                                            2-cycle reset in mid-line that
                                            falls while a word of own column
                                            240 is on every output stripe
config                                      writes of every register,
                                            discarded and ignored packet
                                            words, packets on stripes 1 to 3,
                                            a write between the stripe 1 and
                                            stripe 0 frame starts
phase                                       both phases, stripes one cycle
                                            apart, stalls within lines,
                                            varied blanking, holes in row 0
                                            after a frame
holes                                       holes across the seams, fill ties,
                                            fill distances 15 and 16, holes
                                            in row 0 and in the first column
random1                                     random configurations, data,
                                            blanking, stalls and packets
random2                                     as random1, with extreme register
                                            values
long_frame                                  a frame of 1,093 rows whose
                                            bin-center count saturates, then
                                            a frame of one row (section 5)
workload_k7                                 the workload case for a unit of
                                            KERNEL_WIDTH 7 (stripe widths 483,
                                            501, 501 and 498)
==============  ==========================  ==================================

The workload_k7 case is written at K = 7 whatever width the generator is given.
It is run by the project's own check kernel_sim (make check-kernel-sim, part
of make ci), which builds the RTL in Verilator with DRU_KERNEL_WIDTH=7, so
that the unit and its lanes both take that width from the package. The check
passes only on BENCH PASS with a latency of 16 cycles. Its selftest runs the
case on a copy whose top takes 7 while the lanes keep 3, and passes only when
the bench fails with the mismatch of that fault (cycle 159, stripe 0, expected
0x7298 got 0x7600). Sign-off's bench, coverage and mutant checks do not run
the case, since sign-off builds every bench without the bench's defines.
Every other case is run at the built width.

The fault plusargs select memory m of lane k (m = 0 to 3 for hist0 to hist3,
4 for the row store) and force one bit of its read data to the given value.
With +fault_all=1 the SRAM model forces one bit in each of the 20 macros at
once. Macro n = 5k+m has bit 3n+1 stuck at n mod 2, so the bits run from 1
(macro 0, stuck at 0) to 58 (macro 19, stuck at 1) and both stuck values
occur in every lane.

3. Checks
=========

The testbench checks each output stripe's result words and the status words
against the expected lists, in order, and fails on any extra, missing or
different word. The further checks are listed below. A watchdog ends a run
that does not finish. Each run ends with BENCH PASS or BENCH FAIL.

==================  ==========================================================
Check               Rule
==================  ==========================================================
reset               out{s}_valid, out{s}_packet and out{s}_data of all four
                    stripes are 0 one eighth of a period after rst_n falls
                    and in every sample from then up to the one after the
                    second edge that follows its rise
latency             the cycle in which a result word is on the output pins,
                    less the completing pixel's index, is 13 plus the number
                    of earlier words with the same completing pixel, and a
                    line-start word may take one cycle more, never above 16
line start          a line-start result word is on all four output stripes in
                    the same cycle or on none
BIST length         every BIST packet's header is on the pins in the cycle
                    that the DRU Interface Specification, section 6.4, gives,
                    since no case has another status packet leaving then
packet stripes      out1_packet to out3_packet are never high
bin-center count    the bin-center count of every FRAME packet, words 5 and
                    6 taken together, equals that of the expected packet, and
                    every FRAME packet of pkt.hex is received in full
BIST edges          no macro has A_MEN high while A_BIST_EN is high or in the
                    cycle before, of or after an A_BIST_EN edge
BIST operations     while A_BIST_EN is high, every cycle with A_BIST_MEN high
                    has exactly one of A_BIST_WEN and A_BIST_REN high
March C-            each test gives every macro the operations of March C- in
                    order and no others, and every write carries the
                    background on all 64 A_BIST_DIN bits with A_BIST_BM high
memory clock        no macro's A_CLK rises at the end of a cycle in which its
                    A_MEN and A_BIST_EN are both low
==================  ==========================================================

Outputs are sampled once a cycle, at the falling edge of clk. The extra
sample after the fall of rst_n is needed because the reset is asynchronous,
so a register that it does not clear is caught before the next edge reloads
it.

The last four checks are made by the SRAM model (tb/sram_macro_model.sv) on
its own pins, so they hold on the gate-level netlists as well. They start with
stim.hex entry 0, once the reset has acted. The model counts every violation in
dru_fault_pkg, and the testbench adds that count to its errors at the end of
the run. Because the macro clock is gated, the model places an A_BIST_EN edge
among the clock cycles by time, taking the period as the shortest gap between
two macro clock edges. A test that a reset cuts short is not checked for
length.

The workload run prints FIGURE mpixels_per_s, the refined words of all four
stripes divided by the cycles from the first input word to the last result
word, at the period given by +period_ns. Every run prints FIGURE
latency_cycles. The BIST runs print FIGURE bist_cycles, the cycles from the
BIST_START header on the pins to the BIST packet's header on the pins.

The lane bench (tb/dru_lane_tb.sv) drives one lane alone as an inner stripe
with the default configuration, so that it can give the lane words that the
unit never delivers. It carries the same SRAM models and their checks, and
each run ends with BENCH PASS or BENCH FAIL. Its runs are listed below, each
selected by +test=NAME. The sign-off runs all three as a further bench of the
lane, which counts for coverage and mutants but not at a release.

===========  ==================================================================
Run          Content and checks
===========  ==================================================================
bist         two tests driven on the bist\_ ports in the controller's sequence
             (DRU Specification, section 6), with a pixel word every second
             cycle while bist_hold is high. The first has bit 45 of the row
             store's read data stuck at 1 and must leave bist_fail at 10000,
             the second has no fault and must leave it at 00000. The BIST
             edges check finds any functional access that bist_hold lets
             through.
reset        a reference frame of 7 rows, then a reset in idle and a reset in
             mid-line while the words go on. After each, a word is on pix\_
             in the cycle in which rst_n rises. The edge that samples it
             finds the lane's retimed reset still active (DRU Specification,
             section 3), so no macro may be accessed in the 16 cycles after
             it. The same frame follows, and its result words and their
             cycles from its first word must equal the reference frame's.
             res_valid and res_data must be 0 while rst_n is low, and one
             eighth of a period after it falls on a result word.
early_frame  the reference frame, a reset, and the frame again from the second
             edge after rst_n rises, the first that finds the lane running,
             with the same comparison.
===========  ==================================================================

4. Mutation Results
===================

``signoff run --only mutants`` draws mutants of the RTL and runs the benches
on each, the lane bench included at the lane's level. The draws of this
revision, with the SRAM model's pin checks, the lane bench and the cases of
section 2, give the results below. Without the lane bench, which does not
count at a release, the lane's control draw catches 17 of 20. The figures
below are from Run 28.

=====  ==================  ==================  =========
Level  Caught, all         Caught, control     Survivors
=====  ==================  ==================  =========
lane   30 of 30 (100%)     19 of 20 (95%)      1
unit   30 of 30 (100%)     20 of 20 (100%)     0
=====  ==================  ==================  =========

Mutant 20 of the unit's draw, hist_slice.sv:209 (u_lane2.u_slice0's
prefix_sum never reset), was proved equivalent in Run 28 and redrawn, as was
the same mutation in u_lane1.u_slice2 (mutant 26). In Run 27's run of the
same draw mutant 20 survived. Why the verdict differs has not been traced.

Four survivors of the earlier draws are now caught, by the checks listed
below.

==================================  =================================  ===========================
Mutant                              Failing check                      Run
==================================  =================================  ===========================
lane_input.sv:219, bist_hold        BIST edges, A_MEN of the           lane bench, bist
stuck at 0                          histogram macros high while
                                    A_BIST_EN is high
lane_input.sv:176, input_valid_q    the word sampled by the releasing  lane bench, reset
never reset                         edge starts one access in each
                                    histogram macro
dru_lane.sv:452, gate_enable[4]     memory clock, the row store's      unit bench, every case
stuck at 1                          A_CLK rises in idle cycles
status_packer.sv:66, bist_request   the BIST header is 0x2002 where    unit bench, bist_fault
inverted (bist_dropped_q)           pkt.hex has 0x2003
==================================  =================================  ===========================

One survivor of the lane's draws is left, lane_input.sv:437, arrive_valid_q stuck at 1 as the
load condition of the center registers (center_q). The mutant loads them in
every cycle, so center_q[1] takes a copy of center_q[0] in the cycle between
two arrivals, and the next arrival shifts the same value in again. Only the
fill state above could differ by then, and it comes from the row store's
read-data register, which changes one edge after a read. Reads come only with
pixel words, and BIST reads only after the 32 cycles of drain. A trial run of
the eleven unit runs and both lane runs traced the center registers, every
window and every lane result word with and without the mutant. The center
registers differed in 208,872 cycles, and all 213,964 windows and 208,202
result words were the same. No test reaches it without breaking the drain.

The lane bench's early_frame run failed on the RTL of Run 16. A frame start
sampled by the second edge after rst_n rises was refined one column off in its
first line, so own column 0's result word was missing and the frame-start flag
was on column 1's word (3,359 words against 3,360). The stripe width and first
own column registers were reset to 0 and took the ports' values only at that
edge. They now have no reset and load the ports in every cycle, reset or not,
so the first word after the retimed reset finds them loaded. The run fails on
the old RTL and passes on the new one. The unit could not show it, because it
recognizes no frame boundary in the 64 cycles after rst_n rises (DRU Interface
Specification, section 6.1).

5. Bin-Center Count
===================

ECO 1 adds the bin-center count to the FRAME packet (DRU Interface
Specification, section 6.3). The model counts result words of kind 1 as it
counts those of kinds 2 and 3, and every case that reports a frame checks the
count through its expected FRAME packets. In bist_midstream the frame after
the first frame is cut by the BIST after two of its four rows have left. It is
not reported, and the next FRAME packet, frame number 1, counts only the
words of its own frame.

The cases hold fewer than 2^15 bin-center words per frame, so the long_frame
case covers the high word and saturation. Its pixels depend on the image
column alone, as listed below, and every pixel has confidence 15 (class 3).
Before the first frame it writes BAND_REF0 = 255 and BAND_REF1 = 0, which
gives each pixel weight 4 for the band of the other column type and 0 for
its own.

======  =========  =====  ====  ======  =================
Column  Disparity  Guide  Band  Result  Value of a result
======  =========  =====  ====  ======  =================
even    100        0      0     kind 1  16 * 18 + 8 = 296
odd     300        255    1     kind 1  16 * 6 + 8 = 104
======  =========  =====  ====  ======  =================

Every window therefore selects the bin of the other column type, and every
valid result is a bin center. In row 0 of a frame the kernels of image
columns 0 and 1919 hold one column of the other type, a total weight of 12
against the default MIN_WEIGHT of 16. Column 0 stays invalid, and column 1919
is filled from column 1918. Frame 0 has 1,093 rows, so its FRAME packet must
give an invalid count of 1, a filled count of 1 and a bin-center count of
2^21-1 (words 0x7FFF and 0x003F), where the words number 1920 * 1093 - 2 =
2,098,558. A count that wraps instead would read 1,406. The testbench derives
the stimulus, every result word and the packet from these rules, and the model
gives the same packet for the same stimulus. The run takes about 1,088,000
cycles, 9 to 15 s in Verilator, and the other eleven runs take 2 to 3 s
together.

The testbench fails on the RTL of release 1.0, whose FRAME packets have five
words, in every run with a FRAME packet. The runs bist_fault and bist_all
report no frame and pass.

The faults below were planted in the new logic by hand, each as a patch of
the patched sources in eco/faults. Every one fails the testbench in the runs
given.

======================  =========================================  ==============
Patch                   Fault                                      Failing runs
======================  =========================================  ==============
center_kind_kept        kind 0 counted in place of kind 1          10 of 12
center_stripe3_lost     words of output stripe 3 not counted       10 of 12
center_no_saturation    the count wraps at 2^21                    long_frame
center_not_cleared      the count runs on across frame starts      7 of 12
frame_five_words        FRAME packet sent with five words          10 of 12
center_words_swapped    words 5 and 6 swapped                      10 of 12
center_bit20_dropped    bit 20 of the held count lost              long_frame
word_shift_short        the word buffer shifts five words only     10 of 12
======================  =========================================  ==============

Two of the faults are caught by long_frame alone, since no other case comes
near 2^20 bin-center words in a frame.

The sign-off draws of mutants on the patched sources catch every mutant
drawn, and none of them draws the load condition of status_packer's held
bin-center count (center_count_q). That condition inverted by hand passes
all twelve runs of the patched bench. The inverted register loads in every
cycle but that of the FRAME request, so it keeps the reported frame's count
for one cycle and then follows the new frame's. The FRAME packet is loaded
in the request cycle unless another packet is still leaving, and no stimulus
within the interface rules can make it wait.

The last packet word before a frame comes at least two cycles before stripe
0's first pixel of the next frame (N0), because packet words on stripe 0 are
allowed only between lines. The FRAME request follows the line-start word
at N0 + 15 at the earliest, 17 cycles after the last READBACK. Result words
of the old frame hold back a CONFIG packet for at most one cycle, because the
other stripes start their next lines at least two line lengths earlier, and
a BIST packet leaves at least 48 cycles before the next FRAME request. Probe
cases with the 40-cycle spacing of status requests turned off found the
packet buffer empty at every FRAME request, also for two READBACKs at N0 - 4
and N0 - 2 and for six READBACKs six cycles apart. Only a READBACK put inside
stripe 0's first line, which the interface forbids, made the FRAME packet
wait (9 cycles), and the bench then failed the mutant on the bin-center
count (expected 503, read 5). The mutant is therefore unobservable at the
ports under legal stimulus, and no test is added for it. The held frame
number, invalid and filled counts have the same load condition.

The own checks run on the ECO'd netlist as on release 1.0's (make
unit-checks). bist_netlist then builds the patched testbench, whose FRAME
packets have seven words, so that the BIST runs' status packets are checked
against the changed unit. With the release 1.0 testbench the run bist fails
on the ECO'd netlist, which sends words 5 and 6 of a FRAME packet where that
testbench expects the next packet's header (expected 0x1001, read 0x0988).
