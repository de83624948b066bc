.. ============================================================================
.. 01_kernel_width_trial.rst : lane cell counts for each kernel width
.. ============================================================================

=====================================
Run 01: Kernel Width Trial Synthesis
=====================================

1. Purpose
==========

The lane was planned at 17,000 cells with a kernel width of five columns, and
any width from three to seven is accepted. This run synthesized the full lane
RTL at each width to choose the one nearest the planned count.

2. Method
=========

Yosys 0.69 read the lane RTL with read_slang and KERNEL_WIDTH set by -G, ran
synth -flatten, mapped flops with dfflibmap and logic with the default ABC
script to the slow-corner library (sg13g2_stdcell_slow_1p08V_125C), and
reported stat (flow/dru_lane/kernel_trial.sh, one run per width). The five
macros count as five cells. No scan, buffering or
placement was applied.

3. Results
==========

The counts for each width are listed below.

=====  ==========  ===================
K      Cells       Cell area (um2)
=====  ==========  ===================
3      18,083      309,436
5      24,120      404,829
7      28,184      475,921
=====  ==========  ===================

The area is that of the standard cells alone, because stat was given only the
standard-cell library. At K = 5 the four hist_slice instances are about 80%
of the lane, because each holds K column histograms of 16 counts and the
kernel adder tree.

4. Decision
===========

K = 3 is nearest 17,000 (6% over), so KERNEL_WIDTH was set to 3 in the
package, and the test cases were regenerated at K = 3. The bench passed all
eleven runs at K = 3 (227.8 Mpixel/s, latency 14 cycles, BIST 5,170 cycles).
The counts of the flow's own synthesis are recorded with the placement runs.
