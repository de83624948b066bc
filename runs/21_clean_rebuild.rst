.. ============================================================================
.. 21_clean_rebuild.rst : Run 21, clean rebuild of the corrections
.. ============================================================================

=====================================================================
Run 21: Clean Rebuild of the Corrections
=====================================================================

1. Purpose
==========

Run 21 rebuilds both levels of Run 20 with ``make signoff`` from a clean
clone, as the requirements ask of a signed-off design. Every run was made on
8 threads.

2. The Rebuild at Run 20's Commit (21a)
=======================================

make signoff was started from a clean clone of bc7461c, the commit of Run 20's
record, in an empty build folder and with an empty HOME. Up to the lane's
first detailed route it gave Run 20's figures, and the repair stage on the
routed lane (flow/lib/route_eco.tcl) read the same slacks on its extraction.

.. code-block:: text

   ECO before setup   -0.026 ns  TNS    -0.177 ns  hold   -0.032 ns  slew    2  capacitance    0

From there the two differ. The stage's driver rule sized 42 drivers, where
Run 20's lane had 32, and the lane's sign-off failed setup on the path of
Run 20b by 0.019 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.01931 ns (at least 0), u_input.window_mask[2]$_DFF_PN0_/Q
        to u_slice3.kernel_q[4]$_DFF_PN0_/D; 1 of 7023 endpoints miss, by 0.01931 ns in all

   Fanout  Cap      Slew    Delay   Time
        8  247.320  1.561   1.274   4.150 ^ fanout8419/X (sg13g2_buf_1)

Its rebuilt check also failed, since the committed hand-off views were Run
20's. Run 20's final lane had been routed with the first form of the driver
rule, whose lookup by instance name missed nine register outputs and one
gate. The form that was committed finds the instances through the timer and
sizes those ten too, and the lane had not been laid out again with it.

3. Cause and Fix
================

fanout8419 is not in the lane's global route. The repair stage's own
repair_design inserts it on a fanout violation, after the stage has
extracted the routed lane, so its net has no parasitics. repair_design sized
it without wire (EST-0027 in the log), and the driver rule, which reads the
same timer, saw it under 0.6 ns. Its net runs about 600 um from the buffer
(370 um from the lane's south edge) to place6792 (956 um), and the buffer
drove it at 1.56 ns. In Run 20 the same buffer drove 0.24 pF at 1.52 ns, and
the lane met only because other drivers on the path had been sized.

The stage now routes the changed nets globally, estimates the parasitics
of every net from those routes, and applies the driver rule again to the
drivers of the nets that it created. Everything else in the stage is
unchanged. The run was repeated from the lane's global route of 21a:

.. code-block:: text

   Signal drivers over the slew margin: 42 sized up
   Driver fanout8419/X: sg13g2_buf_1 sized to sg13g2_buf_2
   Driver fanout8419/X: sg13g2_buf_2 sized to sg13g2_buf_4
   Driver fanout8420/X: sg13g2_buf_1 sized to sg13g2_buf_2
   Drivers of new nets over the slew margin: 3 sized up

4. Sign-off
===========

The lane and the unit on it were then built and signed off, the unit
without its DRC:

.. code-block:: text

   SIGNOFF FAIL dru_lane (not signed off): 23 passed; failed: rebuilt, record; open: design,
     mutants, gatesim, power, ir; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL dru (not signed off): 23 passed; failed: rebuilt; open: design, mutants,
     gatesim, power, ir, levels; not applicable: lock, frozen, faults; not run: drc

rebuilt and record failed against Run 20's hand-off views and figures, and
the views and runs/signoff.csv were then written from this run. The other
open items are those of signoff/pending, which come from the two
KERNEL_WIDTH overrides (Run 20, section 4). The same groups were run again
on a copy of the sources without the two overrides, with this run's
netlists and databases:

=========================  =====================  =====================
Check, copy without the    Lane                   Unit
overrides
=========================  =====================  =====================
gatesim                    22 of 22 runs pass     24 of 24 runs pass
mutants, all and control   100% and 95%           100% and 100%
power, workload            74.20 mW               309.5 mW
static drop, VDD and VSS   0.082%, 0.078%         0.603%, 0.565%
=========================  =====================  =====================

The main figures are compared with Run 20's below.

=======================================  ======================  ======================
Figure                                   Run 20                  Run 21
=======================================  ======================  ======================
lane setup, slow corner                  +0.046 ns               +0.244 ns
lane hold, slow, typical, fast           +0.146, +0.098,         +0.146, +0.096,
                                         +0.054 ns               +0.058 ns
lane clock slew                          42.8 ps                 42.4 ps
lane utilization                         52.30%                  52.30%
unit setup, slow corner                  +0.344 ns               +0.349 ns
unit hold, slow, typical, fast           +0.173, +0.110,         +0.221, +0.105,
                                         +0.035 ns               +0.028 ns
unit clock slew                          112.4 ps                104.1 ps
=======================================  ======================  ======================

make signoff was then run again from a clean clone of e6a7bb2, the commit
that holds the fix and Run 21's hand-off views and figures. It built the
same netlists and DEF files of both levels as Run 21, byte for byte. Its
lane sign-off is open only on the pending items, and the unit's passed
every check that finished before its DRC, rebuilt included:

.. code-block:: text

   SIGNOFF OPEN dru_lane (not signed off): 25 passed; open: design, mutants, gatesim, power, ir;
     not applicable: lock, frozen, levels, faults
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        60 of 60 items passed, 91 s

5. Own Checks
=============

make unit-checks passed on this run's databases and netlists with both
levels' sign-off extraction: the floorplan check of both levels, the IR
feed points, make handoff and make handoff-check, bist_isolation, reset_x,
bist_netlist (5,170 cycles in both runs), scan_shift (20 chains, 13,248
flops) and flat timing:

.. code-block:: text

   mode   corner  setup WNS  hold WNS  in setup  in hold  out setup  out hold  BIST setup  BIST hold
   func   slow        0.510     0.056     0.549    1.039      0.608     0.056       4.285      1.641
   func   fast        2.752     0.051     2.752    0.213      3.058     0.053       6.822      0.410
   shift  slow       17.027     0.056    17.027    1.040     25.536     0.056      35.811      1.641
   func slow: bist_enable: 0 at 4 lane enable registers
   func slow: violators of max slew 0, max capacitance 0, max fanout 0
   func slow: nets across the lane pins, worst slack of max capacitance 0.200, max slew 1.060, 0 violators
   PASS flat_timing

bist gives the figures of func.

6. Not Run
==========

The unit's DRC with the main and extra rules was not run to its end on Run
21's unit, since its latch-up decks (LU.c and LU.c1) run flat on one thread
for nearly four hours, and the second make signoff did not reach its unit
checks for the same reason. Those checks ran on Run 21's identical
databases (section 5). In the second make signoff the DRC's other decks,
the main rules and extra decks 0 to 3 and 5, had finished and reported no
violation when this record was written, but a DRC that has not ended is no
result.

21a's make signoff ran to its end. Its unit, whose top-level flow is Run
21's and whose lanes differ in the three resized drivers and their routing,
passed the DRC in 3 h 53 min, 3 h 46 min of it in the latch-up decks. Its
sign-off failed only on rebuilt, against Run 20's views, and its flat
timing failed as it must on the lane's miss:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13950 s
   SIGNOFF FAIL dru (not signed off): 24 passed; failed: rebuilt; open: design, mutants,
     gatesim, power, ir, levels; not applicable: lock, frozen, faults
   ERROR: func slow setup WNS -0.014 ns
   FAIL flat_timing

signoff run --release on the lane of the second make signoff failed only on
the checks of signoff/pending, which a release may not leave open:

.. code-block:: text

   SIGNOFF FAIL dru_lane (not signed off): 25 passed; failed: design, mutants, gatesim, power, ir;
     not applicable: lock, frozen, levels, faults

The unit's release run was not made, since it repeats the DRC.
