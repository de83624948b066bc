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

==========  ==============================================================
File        Content
==========  ==============================================================
stim.hex    one entry per cycle, 160 bits (40 hex digits): stripe 0 in
            bits 31:0, stripe 1 in 63:32, stripe 2 in 95:64, stripe 3 in
            127:96, control in 159:128
exp0.hex    expected result words of output stripe 0, in order, 64 bits
to exp3.hex
pkt.hex     expected status packet words of output stripe 0, in order,
            64 bits
==========  ==============================================================

A stripe field of stim.hex holds {7'b0, valid, packet, frame_start,
line_start, guide[7:0], confidence[3:0], disparity[8:0]} from bit 24 down.
Bit 0 of the control field is rst_n. Entry i is driven onto the input pins
for cycle i, so it is sampled by the clock edge that ends cycle i.

An entry of exp*.hex holds the kind in bits 63:60, the stim.hex index of the
completing pixel in bits 59:32 and the result word in bits 14:0. An entry of
pkt.hex holds the kind in bits 63:60 and the status word in bits 14:0. Kind 0
is a word. Kind 1 is a reset mark: the words before it (back to the previous
mark) need only form a prefix of that list in the output, because words in
flight at a reset are lost, and the words after it must match in full. The
reset mark sits at the point of the stream where the stimulus asserts rst_n.

3. Checks
=========

The testbench checks each output stripe's result words and the status words
against the expected lists, in order, and fails on any extra, missing or
different word. It checks that no word leaves while rst_n is low. It measures
the latency of each result word as the cycle in which it is on the output pins
less the completing pixel's index, and fails above 16. A watchdog ends a run
that does not finish. Each run ends with BENCH PASS or BENCH FAIL.

The workload run prints FIGURE mpixels_per_s, the refined words of all four
stripes divided by the cycles from the first input word to the last result
word, at the period given by +period_ns. Every run prints FIGURE
latency_cycles. The BIST runs print FIGURE bist_cycles, the cycles from the
BIST_START header on the pins to the BIST packet's header on the pins.
