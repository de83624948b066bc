.. ============================================================================
.. 23_signoff.rst : Run 23, make signoff of both levels from a clean clone
.. ============================================================================

=====================================================================
Run 23: Sign-off of Both Levels from One Clean Rebuild
=====================================================================

1. Purpose
==========

Run 22 rebuilt both levels after the kernel width and BIST enable
corrections and passed every check that had ended, but its unit DRC was
still in the latch-up decks when the run was stopped, so no single
``make signoff`` had given SIGNOFF PASS at the unit. Run 23 repeats the
rebuild on the same sources and lets it end. It was started from a clean
clone of 7cb0ce9 in an empty build folder with an empty HOME, on 8 threads
(the lane's sign-off on 6), at 15:12. Between 4bf34c8 (Run 22) and 7cb0ce9
only documents, run records and the flat timing check's selftest changed.

2. Results
==========

The steps of the run and their times are listed below. Beside the unit's
DRC ran ``make unit-checks`` and ``make report-port-budgets`` in the same
clone (25 minutes) and make ci in another clone (16 minutes). The whole
run took 4 h 36 min and ended with every step passed.

==================================  ==========  ================================
Step                                Time        Result
==================================  ==========  ================================
lane to GDS and its views           32 min      flow figures as Run 22
lane sign-off                       9 min       SIGNOFF PASS, 30 passed
unit to GDS and hand-off views      12 min      flow figures as Run 22
unit sign-off                       3 h 48 min  SIGNOFF PASS, 31 passed
of which the DRC                    3 h 47 min  0 violations
make unit-checks                    4 min       PASS
==================================  ==========  ================================

The command's last lines at each level:

.. code-block:: text

   SIGNOFF PASS dru_lane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dru: 31 passed; not applicable: lock, frozen, faults

The lane's sign-off figures equal Run 22's in every field of its report but
the RTL simulation time: setup +0.244 ns, hold +0.146 ns (slow), +0.096 ns
(typical), +0.058 ns (fast), power 74.2 mW, IR drop 0.082% (VDD) and
0.078% (VSS), mutants 100% and 95%. The unit's figures are those that
Run 22's record gives: setup +0.349 ns, hold +0.221 ns (slow),
+0.105 ns (typical), +0.028 ns (fast), clock slew 104.1 ps, power
309.5 mW, IR drop 7.23 mV (0.603%, VDD) and 6.78 mV (0.565%, VSS), gatesim
24 of 24, mutants 30 of 30 and 20 of 20, LVS clean, rebuilt 4 of 4 and
record 18 of 18. Its DRC, the kit's main rules and the extra decks, found no
violation. The extra decks' latch-up part (LU.c and LU.c1), flat on one
thread, took 13,256 s of it:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13256.41 seconds
   PASS  drc          3 of 3 items passed, 13636 s

``make unit-checks``, which make signoff runs after the unit's sign-off and
which was also run beside the unit's DRC on the same databases and sign-off
SPEFs, passed both times: floorplans of both levels, the IR feed points, the hand-off views and their checks, BIST
isolation, reset_x, the BIST run on the netlists (5,170 cycles in the clean
and the planted-fault run), the scan shift through all 20 chains (13,248
flops) and the flat timing. The flat timing table equals Run 22's to the
picosecond: setup +0.510 ns, hold +0.056 ns (slow) and +0.051 ns (fast), the
BIST enable path +4.285 / +0.410 ns into the lanes' enable registers,
+7.434 / +0.169 ns into the collars' pin registers and +5.218 / +0.905 ns
into the memory clock gates' enables. ``make report-port-budgets`` gave the
port slacks of Run 22, line for line.

3. Equality with Run 22
=======================

The final netlists and DEF files of both levels equal Run 22's byte for
byte (cmp). The synthesized netlists differ only in the clone's folder,
which their source attributes name. The lane's databases from floorplan to
the final one are equal but for its global route database, and the unit's
up to its global route. The unit's routed databases differ in their bytes
but not in the DEF written from them. The flow SPEFs of both levels differ
in their date line alone.
The GDS files of both levels equal Run 22's in geometry (strmcmp, no
difference).

4. Not Run
==========

``signoff run --release`` was run on the lane in Run 22 and not on the
unit, whose DRC alone takes about four hours. Release 1.2 was not made.
