.. ============================================================================
.. 20_corrections.rst : Run 20, kernel width, BIST enable and result loads
.. ============================================================================

=====================================================================
Run 20: Kernel Width, BIST Enable Transfer and Result Loads
=====================================================================

1. Purpose
==========

Run 20 lays out both levels again from release 1.1's sources (ECO 1's patch
applied to a copy) with three corrections. The unit passes its KERNEL_WIDTH
to the lanes, the transfer from the BIST controller's enable register into
each lane's enable register is timed in func and bist, and the lane's result
outputs are budgeted with the load that the unit gives them. The unit is no
longer made by an ECO on release 1.0's routed unit. Every run was made on 8
threads from the working copy of this record's commits.

2. Causes and Corrections
=========================

2.1 Kernel width of the lanes
-----------------------------

dru.sv instantiated the four lanes without a parameter, so each lane took
dru_pkg::KERNEL_WIDTH (3), while the top's stripe widths and first own
columns followed the top's own KERNEL_WIDTH. The unit now passes its width
to each lane. The bench case workload_k7, written by the generator at K = 7,
runs with dru built at 7 (DRU_TB_KERNEL_WIDTH=7, an extra bench of the
unit's sign-off). It was run by sign-off's coverage check on a copy of the
sources without the correction, and on the corrected sources:

.. code-block:: text

   without: error run: run case=workload_k7 of dru_tb does not pass: BENCH FAIL,
            after: ERROR: cycle 159: stripe 0 index 1: expected 0x7298 got 0x7600
   with:    PASS  coverage     3 of 3 items passed, 34 s

At K = 3 the lanes' width is unchanged.

2.2 BIST enable transfer
------------------------

The unit's func and bist SDCs set case analysis on the controller's enable
register, and the lane's on its bist_enable port, so the transfer across the
strip into each lane's bist_enable_q was timed only in shift at 40 ns. The
constant is now set on the lanes' own enable registers: by the lane's func
and bist SDCs (found by fan-out from the bist_enable port) and by the flat
timing check. The unit's SDCs set no BIST constant, since with the lanes as
blocks the enable register is inside the view. The lane's SDCs no longer hold
bist_hold at its port, which only kept that port's transfer into its
register untimed. The flat check names the transfer as its BIST group and
fails on a negative slack there.

2.3 Result loads
----------------

The lane's SDCs loaded res\_ with 10 fF, while the result nets cross up to
2.5 mm of the strip and carried 0.27 to 0.30 pF in Run 18. The lane's SDCs
and its sign-off port settings now load res\_ with 0.3 pF, and the lane's
repair sized the result drivers for it (buf_1 before, 15 buf_4 and one buf_8
now). The flat timing check fails on any slew, capacitance or fanout
violator and reports the worst margins of the nets across the lane pins. With
a capacitance limit of 0.1 pF on every driver its selftest fails on those
nets.

3. Sequence
===========

Both levels were laid out from an empty build folder on this machine. The
lane took 29 minutes from synthesis to GDS and views. Its first sign-off
(20a) failed setup on 12 endpoints of the configuration snapshot:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.23145 ns (at least 0), pix_valid to
        u_input.class_thresholds_q[19]$_DFFE_PN0P_/D; 12 of 7023 endpoints miss, by 1.544 ns in all

The path ran through hold8427, a 0.83 ns delay cell (dlygate4sd3_1) on the
decode of pix_valid, which the routed lane's repair stage (flow/lib/
route_eco.tcl) had placed for a hold on a scan data pin. That stage repairs
on its own extraction and then routes every net again, so its hold repair
now keeps 0.3 ns of setup on the paths that it delays. The lane was routed
again from its global route (20b). The snapshot paths then met, and two
kernel-sum endpoints remained:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11554 ns (at least 0), u_input.window_mask[2]$_DFF_PN0_/Q
        to u_slice3.kernel_q[4]$_DFF_PN0_/D; 2 of 7023 endpoints miss, by 0.1342 ns in all

   Fanout  Cap     Slew    Delay   Time
        9  0.214   1.355   1.134   4.019 ^ fanout8419/X (sg13g2_buf_1)

fanout8419 drove 0.21 pF at 1.36 ns of slew, over the flow's 1.0 ns limit,
once the stage had routed every net again and repaired its antennas. A rule
that sizes up every driver over 0.9 ns on the stage's extraction sized none
(tried, not kept). The stage then sized up a step every signal driver over
0.6 ns on its extraction, at most twice. It sized 32 drivers of the lane,
among them place6790, which follows fanout8419 on the path, and the lane met
timing:

.. code-block:: text

   Signal drivers over the slew margin: 32 sized up
   SIGNOFF OPEN dru_lane (not signed off): 26 passed; open: design, mutants, gatesim, power, ir;
     not applicable: frozen, levels, faults

Run 21 found that this lane was met by chance. fanout8419 is made by the
stage's own repair_design, so its net had no extraction and no wire when the
stage judged it, and neither rule could see it. The 32 drivers were counted
by the rule's first form, whose lookup by instance name missed nine register
outputs and one gate. The rule as committed sizes 42, and the clean rebuild
of Run 21 missed by 0.019 ns on the same path (runs/21_clean_rebuild.rst).

The unit was laid out four times. The first (20a, on lane 20a) met
+0.223 ns in the flow. On lane 20b it missed -0.195 ns (20b) on the FRAME
packet's bin-center count, behind three delay cells that the hold repair
after the clock tree had put on a path from out_data[40] with 0.3 ns of
clock skew against it. The unit's flow now sets SETUP_SLACK_MARGIN to 0.2 ns,
so that this repair keeps setup margin on the paths that it delays, and the
third unit (20c) met +0.061 ns at sign-off. The last unit, on the final lane,
also takes the new driver rule in its repair stage, which sized 201 drivers
(input buffers of the long strip nets among them) and first stopped on the
unit's escaped register names, a fault of the rule's instance lookup that
was mended before the run was repeated from the route.

4. Sign-off
===========

Both levels were signed off on 8 threads, the unit without its DRC.

.. code-block:: text

   SIGNOFF OPEN dru_lane (not signed off): 26 passed; open: design, mutants, gatesim, power, ir;
     not applicable: frozen, levels, faults
   SIGNOFF FAIL dru (not signed off): 24 passed; failed: record; open: design, mutants,
     gatesim, power, ir, levels; not applicable: frozen, faults; not run: drc

The unit's record check failed because runs/signoff.csv held the figures of
unit 20c. The file now holds the final run's figures of both levels, without
power, which sign-off could not measure. The unit's levels check is open
because the lane's run is open.

The open items come from the two KERNEL_WIDTH overrides. The locked bench
passes its width to dru and dru passes the unit's width to each lane, while
a netlist and the mutated design keep no parameter. Sign-off therefore
cannot build the bench for gatesim, mutants, power and IR drop, and its
design check rejects both overrides (signoff/pending). The same groups were
run on a copy of the sources without the two overrides, which at K = 3
elaborate the same design, with the same netlists and databases:

=========================  =====================  =====================
Check, copy without the    Lane                   Unit
overrides
=========================  =====================  =====================
gatesim                    22 of 22 runs pass     24 of 24 runs pass
mutants, all and control   100% and 95%           100% and 100%
power, workload            74.19 mW               309.2 mW
static drop, VDD and VSS   0.082%, 0.077%         0.613%, 0.563%
=========================  =====================  =====================

The unit's gatesim on the copy was run on the final unit and its mutants on
unit 20c, whose RTL is the same. Its power and drop take the lane's power
from a whole run of the lane on the copy, which passed every check but the
copy's stale hand-off views and record.

The main figures of both levels are compared with release 1.1's below.

=======================================  ======================  ======================
Figure                                   Run 18                  Run 20
=======================================  ======================  ======================
lane setup, slow corner                  +0.149 ns               +0.046 ns
lane hold, slow, typical, fast           +0.115, +0.069,         +0.146, +0.098,
                                         +0.054 ns               +0.054 ns
lane clock slew                          47.1 ps                 42.8 ps
lane result drivers                      buf_1                   15 buf_4, 1 buf_8
unit setup, slow corner                  +0.199 ns               +0.344 ns
unit hold, slow, typical, fast           +0.250, +0.144,         +0.173, +0.110,
                                         +0.061 ns               +0.035 ns
unit clock slew                          118.5 ps                112.4 ps
logic cells of the top (sign-off count)  3,199                   3,199
=======================================  ======================  ======================

5. Own Checks
=============

make unit-checks passed on the final databases and netlists with both
levels' sign-off extraction: the floorplan check of both levels (chains of
4 x 779 and 4 x 196 flops), the IR feed points of signoff/dru.toml, make
handoff and make handoff-check, bist_isolation, reset_x, bist_netlist (5,170
cycles in both runs), scan_shift (20 chains, 13,248 flops) and flat timing:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  in setup  in hold  out setup  out hold  BIST setup  BIST hold
   func   slow        0.053     0.030     0.618    1.040      0.936     0.072       3.933      2.071
   func   fast        2.753     0.036     2.793    0.267      3.223     0.036       6.674      0.569
   shift  slow       18.143     0.031    18.143    1.041     25.864     0.072      35.459      2.071
   func slow: bist_enable: 0 at 4 lane enable registers
   func slow: violators of max slew 0, max capacitance 0, max fanout 0
   func slow: nets across the lane pins, worst slack of max capacitance 0.190, max slew 0.590, 0 violators
   PASS flat_timing

bist gives the figures of func. The BIST enable transfer from the controller
into the four lanes' enable registers has +3.933 ns of setup at the slow
corner and +0.569 ns of hold at the fast one. On unit 20c the flat check
failed on lane 20b's miss (-0.101 ns), as it must. The flat check's selftest
passed on unit 20c. With a capacitance limit of 0.1 pF on every driver the
check failed as it must:

.. code-block:: text

   func slow: nets across the lane pins, worst slack of max capacitance -0.590, max slew 0.880, 145 violators
   ERROR: func slow 2211 slew, capacitance and fanout violators, 145 of them on nets across the lane pins
   SELFTEST PASS: flat_timing stops on a missing SPEF, fails the cut period by exactly 4 ns and fails
     boundary drivers over a capacitance limit

6. Not Run
==========

The unit's DRC with the main and extra rules (about 5 hours in Run 18) was
not run on the final unit, and make signoff was not run from a clean clone
on these commits. The release runs (signoff run --release) were not made.
The lane and unit of this record were built by the flow in steps from the
working copy, the final lane from its global route of 20b and the final unit
from its global route.
