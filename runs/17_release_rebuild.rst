.. ============================================================================
.. 17_release_rebuild.rst : lane reset fix and the release rebuild
.. ============================================================================

====================================================
Run 17: Lane Reset Fix and the Release Rebuild
====================================================

1. Purpose
==========

Run 17 rebuilt both levels from a clean clone with an empty build folder, on
8 threads, after one RTL change in the lane and one change in the unit's clock
tree step. It is the build that the release is signed off on. Its sign-off
runs are the lane's and the unit's ``signoff run --record`` and both levels'
``signoff run --release``, each in its own output folder.

2. Lane RTL Change
==================

The lane-alone bench's early_frame run failed on the frozen RTL of Run 16. A
frame start sampled by the second edge after the lane's rst_n rises, the
first edge at which the lane's retimed reset has ended, was refined one
column off in its first line:

.. code-block:: text

   ERROR: cycle 14038: frame start on the second edge after a reset: 3359 result words, expected 3360
   ERROR: cycle 14038: frame start on the second edge after a reset: word 0 is 0x686c in cycle 47, expected 0x646a in cycle 45

The stripe width and first own column registers of lane_input were reset to
0 and took their ports' values only at that edge, so the column counter
wrapped at column 0 for the first pixel. Both registers now have no reset and
load their ports in every cycle, reset or not. The unit drives those ports
from constants. The unit never delivered such a frame start, because it
recognizes no frame boundary in the 64 cycles after rst_n rises (DRU
Interface Specification, section 6.1).

The run was built with Verilator on the old and the new RTL:

=============  ===========  ===========
Lane run       Old RTL      New RTL
=============  ===========  ===========
early_frame    BENCH FAIL   BENCH PASS
reset          BENCH PASS   BENCH PASS
bist           BENCH PASS   BENCH PASS
=============  ===========  ===========

early_frame is now one of the lane's sign-off runs ([[extra_bench]]), with
bist and reset, and the listed miss was removed from signoff/pending. The unit
bench passed all 14 runs on the new RTL. The synthesized lane has 21,316
cells against 21,331.

3. Lane
=======

The lane was placed, routed and repaired by the same flow as Run 16. Its
figures by stage are below, from the flow's own reports, with setup at the
slow corner and hold the worse of the two corners.

=====================  ========  ========  ========  ================================
Stage                  WNS (ns)  TNS (ns)  Hold      Note
=====================  ========  ========  ========  ================================
placed                 -0.038    -0.77     --        target -0.42 ns
clock tree             -0.089    -7.57     -0.101
global route           -0.010    -0.06     -0.025    no overflow
routed, extracted      -0.127    -0.25     +0.054    scan_en at the full period
sign-off               +0.149    0.00      +0.054    SIGNOFF PASS
=====================  ========  ========  ========  ================================

The repair stage on the routed extraction started at -0.113 ns of setup and
-0.026 ns of hold and changed 72 nets (Run 16: -0.489 ns, 421 nets):

.. code-block:: text

   ECO before setup   -0.113 ns  TNS    -0.445 ns  hold   -0.026 ns  slew    3  capacitance    0
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Input hold: 0 delay cells

The flow's final setup figure is again the scan enable into the clock gates
at the functional period (u_gate_hist3, -0.127 ns), which sign-off holds by
case analysis in func and bist. The worst path at sign-off runs from
pix_valid through two of the repair's hold delay cells into
u_input.input_column_q[3], with +0.149 ns at the slow corner.

The lane's ``signoff run --record`` and its ``signoff run --release`` both
gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dru_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS dru_lane: 31 passed; not applicable: frozen, levels, faults

The release run does not count the lane-alone bench, and the control
mutants it caught fell from 19 of 20 to 17 of 20 (85%, the bar is 70%). The
survivors are input_valid_q without its reset (lane_input.sv:176), which
the lane-alone bench's reset run catches, and arrive_valid_q stuck at 1
(lane_input.sv:437), which survives every bench and is traced in the test
plan, section 4.

=====================================  ===============  ===============
Figure                                 Run 16           Run 17
=====================================  ===============  ===============
synthesized cells                      21,331           21,316
utilization, routed                    52.3%            52.3%
setup, slow                            +0.445 ns        +0.149 ns
hold, slow, typical, fast              +0.088, +0.049,  +0.115, +0.069,
                                       +0.003 ns        +0.054 ns
clock slew                             42.2 ps          47.1 ps
static IR drop, VDD and VSS            0.091%, 0.075%   0.074%, 0.063%
power                                  74.25 mW         73.79 mW
wire length                            1,503,152 um     1,510,353 um
mutants caught, all and control        100%, 95%        100%, 95%
=====================================  ===============  ===============

4. Unit
=======

4.1 Far clock sinks
-------------------

The first unit built on the Run 17 lane (17a below) met timing in the flow
(+0.219 ns, hold +0.053 ns at fast), and its sign-off failed the clock slew
at the typical corner on one register:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 253 s
         fail slew/func/typ_1p20V_25C: 161.09 ps (at most 150), u_lane_realign.g_lane[1].tail_q[13]$_DFFE_PP_/CLK; 2 of 718 pins over

Its leaf buffer clkbuf_leaf_51_clk_regs sat at (3714, 13) um with seven of
its eight registers within 200 um, and the eighth at (2711, 131) um, 1,128 um
away, with 0.239 pF of wire on the net. The register had been placed there
before the tree was built. The tree builder fills 88 of its 91 leaves to the
fanout limit of 8, and along the sparse strip it gives some leaves a register
far from the rest. Past 800 um there were six such registers in 17a (Run 16's
farthest was 975 um and passed at 133 ps), so no leaf had room to take one
over. The unit's clock tree step now gives each register more than 800 um
from its leaf buffer a buf_4 of its own beside it, ahead of timing repair:

.. code-block:: text

   Far clock sink u_lane_realign.g_lane[1].tail_q[13]$_DFFE_PP_/CLK: 1125 um from its leaf on clknet_leaf_51_clk_regs, buffered
   Far clock sinks: 6 buffered

The placement was unchanged. The routed unit's repair stage then inserted 4
hold buffers on 11 nets.

=====================  ========  ========  ========  ================================
Stage                  WNS (ns)  TNS (ns)  Hold      Note
=====================  ========  ========  ========  ================================
placed                 -0.009    -0.01     --
clock tree             +0.081    0.00      +0.078    6 far sinks buffered
global route           +0.009    0.00      +0.069    no overflow
routed, extracted      +0.245    0.00      +0.057
17a routed             +0.219    0.00      +0.053    clock slew 161 ps at typical
=====================  ========  ========  ========  ================================

4.2 Sign-off
------------

The unit's ``signoff run --record`` on Run 17 ran every check, DRC with the
kit's main and extra rules over the lanes in place, and its
``signoff run --release`` ran the same checks under the release bars. The
unit level holds 5,394 placed cells, under the 10,000 at which a release
leaves the extra rules out, so the release run applied them too. Their DRC
took 4.1 and 4.0 hours, nearly all in the latch-up part (LU.c and
LU.c1), which runs flat on one thread. Both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dru: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS dru: 32 passed; not applicable: frozen, faults

=====================================  ===================  ===================
Figure                                 Run 16, without DRC  Run 17
=====================================  ===================  ===================
setup, slow                            +0.211 ns            +0.192 ns
hold, slow, typical, fast              +0.250, +0.129,      +0.251, +0.145,
                                       +0.055 ns            +0.057 ns
clock slew                             132.9 ps             118.5 ps
static IR drop, VDD and VSS            0.610%, 0.564%       0.593%, 0.557%
power                                  308.7 mW             307.2 mW
wire length                            834,199 um           843,932 um
DRC, main and extra rules              not run              no marker
mutants caught, all and control        96.7%, 100%          100.0%, 95%
=====================================  ===================  ===================

A complete unit sign-off of Run 16 with ``--record``, started before the lane
change, was stopped by mistake at 00:57, when a kill pattern
meant for 17a's runs also matched it. Its latch-up DRC process ran on alone
for 3.9 hours and was then ended by a SIGTERM whose sender was not found,
in the middle of its rules and without a report, so Run 16 has no unit verdict either.

5. Flat Timing and Own Checks
=============================

On the final databases of Run 17 the own checks passed, run in the order of
``make signoff``: the floorplan check at both levels (outline, macro places,
pins, routed utilization 52.3%, four chains a level), check-power-sources,
``make handoff`` and ``make handoff-check`` (pin order of both levels, LEF,
Liberty per corner, each SDC read back), ``make checks`` (bist_isolation,
reset_x, bist_netlist with 5,170 cycles in both runs, scan_shift through 20
chains and 13,182 flops) and flat timing. ``make handoff-selftest`` passed
too. Flat timing in func, bist and shift at both corners:

.. code-block:: text

   mode   corner    setup WNS    hold WNS  cross setup   cross hold     in setup      in hold    out setup     out hold
   func   slow          0.229       0.113        0.257        0.332        0.477        0.788        0.257        0.332
   func   fast          2.728       0.053        2.737        0.076        2.737        0.238        3.165        0.076
   shift  slow         18.568       0.181       18.568        0.332       18.568        0.789       25.628        0.332
   shift  fast         25.077       0.058       25.077        0.076       25.077        0.239       28.091        0.076
   PASS flat_timing

bist gives the figures of func. At the slow corner the unit's registers
arrive at a mean of 3.650 ns, the lanes' input registers at 3.693 ns and their
output registers at 3.403 ns.

==========================================  =====================  =====================
Figure                                      Run 16                 Run 17
==========================================  =====================  =====================
into the lanes, setup / hold                +0.962 / +0.223 ns     +0.477 / +0.238 ns
out of the lanes, setup / hold              +0.249 / +0.415 ns     +0.257 / +0.076 ns
whole unit, setup / hold (fast)             +0.249 / +0.031 ns     +0.229 / +0.053 ns
==========================================  =====================  =====================

Both levels were built a second time from another clone at commit 2a6ec58,
with an empty build folder and an empty HOME, on 8 threads. Its placed, clock
tree and final databases, final netlists, the lane's LEF, Liberty per corner
and clock tables, and the written SDCs and pin order are byte-identical to
Run 17's, and strmcmp finds both GDS files equal.

6. What Was Not Run
===================

``make signoff`` was not run as one command on this commit. Its steps were
run one at a time in its order, with ``--record`` added to both sign-off runs
and the two ``--release`` runs in folders of their own, and the unit's stages
were run a second time after the clock tree change. The sign-off of 17a was
stopped once its clocks check had failed, so 17a has no DRC verdict. The
kit's density rules were not checked, as sign-off notes, because the flow
draws no metal fill. The lane's own runs leave out the extra DRC rules
(over 10,000 cells), which the unit's run applies to the lanes in place.
