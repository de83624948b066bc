.. ============================================================================
.. 28_signoff.rst : Run 28, make signoff of both levels from a clean clone
.. ============================================================================

=====================================================================
Run 28: Sign-off of Both Levels with Antenna Diodes, One Clean Rebuild
=====================================================================

1. Purpose
==========

Runs 24 to 27 (runs/24_antenna_diodes.rst) laid out the lane with antenna
diodes at its SRAMs and the unit on it, but in steps, with commits between
them, and the unit's sign-off DRC was never run on the unit that the flow
now builds. Run 28 is one ``make signoff`` from a clean clone of 2042c07 in
an empty build folder with an empty HOME, on 8 threads (the lane's sign-off
on 6), started at 09:54. Between 9f9f1d7 (Run 27) and 2042c07 only
documents, layout pictures, hand-off views and records and one comment in
flow/lib/block_diodes.tcl changed.

2. Results
==========

The steps of the run and their times are listed below. The strict antenna
checks ran beside the sign-off of their level, as make signoff starts them.
``make unit-checks`` and ``make report-port-budgets`` were also run by hand
beside the unit's DRC, in the same clone. The first passed with the figures
below, and the second gave the port slacks of Run 27 (integration notes,
section 8). The whole run took 4 h 30 min and ended with every step passed.

==================================  ==========  ================================
Step                                Time        Result
==================================  ==========  ================================
lane to GDS and its views           23 min      flow figures as Run 25
lane sign-off                       7 min       SIGNOFF PASS, 30 passed
strict antenna check, lane GDS      7 min       0 violations
unit to GDS and hand-off views      10 min      flow figures as Run 27
strict antenna check, unit GDS      13 min      0 violations
unit sign-off                       3 h 53 min  SIGNOFF PASS, 31 passed
of which the DRC                    3 h 47 min  0 violations
make unit-checks                    4 min       PASS
==================================  ==========  ================================

The command's last lines at each level:

.. code-block:: text

   SIGNOFF PASS dru_lane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dru: 31 passed; not applicable: lock, frozen, faults

The lane's sign-off passed its record (17 figures, compared with Run 25's),
and its other figures equal Run 25's as well: setup +0.188 ns, hold
+0.134 ns (slow), +0.068 ns (typical), +0.041 ns (fast), clock slew
46.6 ps, power 74.2 mW, IR drop 0.081% (VDD) and 0.076% (VSS), mutants
100% and 95%, LVS and DRC clean. The unit's
repair stage repaired hold as Run 27's did:

.. code-block:: text

   [INFO RSZ-0046] Found 473 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 457 hold buffers.

The unit's sign-off passed its record (18 figures, compared with Run 27's),
and its figures equal Run 27's: setup +0.195 ns (slow), hold +0.409 ns
(slow), +0.301 ns (typical), +0.162 ns (fast), clock slew 114.1 ps, power
309.5 mW, IR drop 0.610% (VDD) and 0.571% (VSS), gatesim 24 of 24, LVS
clean, rebuilt 4 of 4. Its DRC, the kit's main rules and the extra decks:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13607.71 seconds
   PASS  drc          3 of 3 items passed, 13960 s

Mutants of the unit: 30 of the 30 drawn caught (100%) and 20 of 20 of the
control draw, against 85% and 70%. Three of the whole draw and four of the
control draw were proved equivalent and redrawn. Among them is mutant 20
(hist_slice.sv:209, u_lane2.u_slice0's prefix_sum never reset), which
survived in Run 27 with the same draw, and mutant 26, the same mutation in
u_lane1.u_slice2. The register is loaded from prefix_next on every cycle,
so its reset value is overwritten one cycle after reset, long before the
first window's valid flag reaches the median stage. Why Run 27's proof left it
undecided and this run's decided it was not traced, and the proof logs of
the two runs were not compared.

The strict antenna check (checks/antenna_gds.py) of both GDS files:

.. code-block:: text

   31 rules checked on dru_lane in .../dru_lane/base/6_final.gds
   0 antenna violations
   PASS antenna_gds
   31 rules checked on dru in .../dru/base/6_final.gds
   0 antenna violations
   PASS antenna_gds

``make unit-checks`` passed: floorplans of both levels, the IR feed points,
the hand-off views and their checks, BIST isolation, reset_x, the BIST run
on the netlists (5,170 cycles in the clean and the planted-fault run), the
scan shift through all 20 chains (13,248 flops) and the flat timing, whose
table equals Run 27's:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold THS  cross setup   cross hold  ...     out hold
   func   slow          0.218        0.000        0.146        0.000        0.590        0.217  ...        0.217
   func   fast          2.711        0.000        0.045        0.000        2.772        0.115  ...        0.115
   shift  fast         24.813        0.000        0.063        0.000       24.813        0.115  ...        0.115
   PASS flat_timing

3. Equality with Runs 25 and 27
===============================

The hand-off views that make signoff rewrote in the clone, the lane's LEF
with antenna areas, its Liberty views at three corners and both levels'
SDCs, equal the committed views of Runs 25 and 27 byte for byte (git status
of the clone showed no change). The lane's record check compares 17 sign-off
figures with Run 25's and passed. The databases of Runs 25 and 27 were on
another machine and were not compared.

4. Not Run
==========

``signoff run --release`` was not run on either level, and release 1.2 was
not made. The 130 MHz grade was not built.
