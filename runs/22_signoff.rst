.. ============================================================================
.. 22_signoff.rst : Run 22, one kernel width setting, BIST enable path timed
.. ============================================================================

=====================================================================
Run 22: One Kernel Width Setting, the BIST Enable Path Timed
=====================================================================

1. Purpose
==========

Run 22 signs off both levels after two corrections of the sources, with
``make signoff`` from a clean clone. Every run was made on 8 threads, the
lane's sign-off on 6.

* Kernel width. The unit passed its KERNEL_WIDTH to the four lanes, and the
  testbench passed its own to the unit. Sign-off's design check rejects both
  overrides, and its gatesim, mutant, power and IR drop checks could not
  build the bench on a netlist or on the mutated design, so fifteen pending
  rows stood at both levels and the 130 MHz grade. Now dru_pkg::KERNEL_WIDTH
  is the one setting: dru reads it as a local parameter and instantiates the
  lanes without a parameter, the testbench is the locked one without a
  parameter, and the define DRU_KERNEL_WIDTH sets the package for another
  build. The K = 7 case runs in the project's own check kernel_sim, and the
  sign-off extra bench that ran it is gone.
* BIST enable path. The lane's func and bist constraints and the flat timing
  check set a constant on each lane's own enable register (bist_enable_q).
  That register toggles at every BIST_START and at the end of each test, and
  case analysis does not pass a register, so the constant selected nothing
  at the macros and only left the hop from it into the collars' pin register
  untimed. No constant is set on a BIST enable register now, in the lane's
  and the unit's constraints, the flat check, the hand-off SDCs and the
  130 MHz grade's copies.

2. Kernel Width
===============

``make check-kernel-sim`` builds the RTL in Verilator with
DRU_KERNEL_WIDTH=7 and runs the workload_k7 case. Its selftest runs the same
case on a copy whose top takes 7 while its lanes keep the package's 3, the
fault that the mend removes. Both ran in make ci on a clean clone of
4bf34c8:

.. code-block:: text

   workload_k7: BENCH PASS, latency 16 cycles, first error: no error
   PASS kernel_sim: 1 cases pass at K = 7

   workload_k7: BENCH FAIL, latency 14 cycles, first error: ERROR: cycle 159: stripe 0 index 1: expected 0x7298 got 0x7600
   PASS kernel_sim: every case failed with 'expected 0x7298 got 0x7600'
   SELFTEST PASS: kernel_sim fails the K = 7 case when the lanes keep a 3-column kernel

At K = 3 the design does not change. The synthesized netlists of both
levels (1_2_yosys.v), built in a work folder from the new sources, equal
Run 21's but for their source attributes, which name the file's folder and
line. Run 22's final netlists, DEF files, placed and routed databases of
both levels and the lane's abstract, antenna LEF and Liberty are byte for
byte Run 21's (cmp); the lane's flow SPEF differs in its date line alone.

3. BIST Enable Path
===================

The flat timing check (checks/flat_timing.tcl) now reports the BIST group in
three hops: the controller's enable register into each lane's enable
register, that register into the collars' pin register (one per lane, since
synthesis merges the five collars' copies), and the pin register into the
enables of the lane's five memory clock gates. In shift the gates are
closed: the check finds their 20 enables constant 0 and leaves the last hop
out there. Its selftest now also reads the func SDC with the old constant
added on the lanes' enable registers, and the check stops, since the
registers then reach no pin register. The figures of Run 22, with both
levels' sign-off SPEFs (``make unit-checks``), in ns:

.. code-block:: text

   mode   corner   BIST in st   BIST in hd  BIST pin st  BIST pin hd BIST gate st BIST gate hd
   func   slow          4.285        1.641        7.434        0.510        5.218        2.065
   func   fast          6.822        0.410        7.898        0.169        6.838        0.905
   bist   slow          4.285        1.641        7.434        0.510        5.218        2.065
   bist   fast          6.822        0.410        7.898        0.169        6.838        0.905
   shift  slow         35.811        1.641       38.960        0.510            -            -
   shift  fast         38.348        0.410       39.424        0.169            -            -

The lane's sign-off counts 6 exceptions where it counted 8 (the two
constants) and times 29,342 endpoints where it timed 29,338.

4. Records on Run 21's Databases
================================

The committed hand-off views and runs/signoff.csv must equal what a rebuild
gives. Since the layout does not change, they were written first on Run 21's
final databases with the new sources: ``make handoff-views`` gave the lane's
func and bist SDCs without the constant line, and the other nine text views
unchanged. ``signoff run --record`` then gave SIGNOFF PASS on the lane and
passed every check of the unit but the DRC, which was not run there, and
recorded the figures: the lane's power (74.2 mW), exceptions (6) and timed
endpoints (29,342) were new or changed.

5. The Clean Rebuild
====================

``make signoff`` was started from a clean clone of 4bf34c8 in an empty build
folder with an empty HOME, at 09:44. A DRC of Run 21's unit and, for part of
the time, make ci ran beside it, so its times are longer than Run 21a's.

==================================  =========  ================================
Step                                Time       Result
==================================  =========  ================================
lane to GDS, views and hand-off     38 min     flow figures as Run 21
lane sign-off                       11 min     SIGNOFF PASS, 30 passed
unit to GDS and hand-off views      14 min     flow figures as Run 21
unit sign-off without DRC           11 min     every check passed
unit DRC                            over 4 h   not ended (below)
make unit-checks, run beside it     20 min     PASS
==================================  =========  ================================

The lane's sign-off: setup +0.244 ns, hold +0.146 ns (slow), +0.096 ns
(typical), +0.058 ns (fast), clock slew 42.4 ps, power 74.2 mW, IR drop 0.082% (VDD) and 0.078%
(VSS), gatesim 22 of 22, mutants 100% and 95% (85% by the unit's bench
alone), rebuilt 7 of 7, record 17 of 17. ``signoff run --release`` on the
rebuilt lane, with its own output folder, gave SIGNOFF PASS as well.

The unit's sign-off passed every check but the DRC, which had not ended when
this record was written. The command writes its figures only when the run
ends, so the figures below are those of the run of section 4, on the same
databases and sources: Run 22's 72 timing reports, its IR drop map and its
power instance table equal that run's byte for byte. Setup +0.349 ns, hold
+0.221 ns (slow), +0.105 ns (typical), +0.028 ns (fast), clock slew
104.1 ps, power 309.5 mW, IR drop 7.23 mV (0.603%, VDD) and 6.78 mV (0.565%,
VSS). Of Run 22's own checks, the 27 that had ended passed, among them
LVS, slack, clocks, power, IR drop, gatesim (24 of 24), mutants (30 of 30
and 20 of 20, read from its mutant table) and rebuilt (4 of 4). Its levels,
goals and record checks come after the DRC and had not run.

``make unit-checks`` was run in the clean clone beside the unit's DRC, on the
rebuilt databases and the sign-off SPEFs, since make signoff runs it only
after the DRC. It passed: floorplans of both levels, the IR feed points,
hand-off views and their checks, BIST isolation, reset_x, the BIST run on
the netlists (5,170 cycles in both runs), the scan shift through all 20
chains (13,248 flops) and the flat timing (setup +0.510 ns, hold +0.056 ns
slow and +0.051 ns fast, no slew, capacitance or fanout violator, 0.200 pF of
capacitance margin on the nets across the lane pins). ``make
report-port-budgets`` on the same databases gave the port slacks of Run 21
to the picosecond.

The unit's DRC (the kit's main rules and extra decks) spends nearly all its
time in the latch-up decks LU.c and LU.c1, flat on one thread. Run 22's had
run over four hours when the record was written. The same check was run on
Run 21's unit, with its own output folder, from the start of the session:
it passed in 16,528 s (4 h 35 min). Run 22's GDS files of both levels equal
Run 21's in geometry (strmcmp, no difference) and differ only in their time
stamps, so that result is the DRC of Run 22's layout, but it is not a result
of Run 22's make signoff, which therefore has not yet given SIGNOFF PASS at
the unit as one run.

6. Not Run
==========

``signoff run --release`` was not run on the unit, whose DRC alone takes
about four hours. Release 1.2 was not made. The 130 MHz grade was run only
as far as make ci takes it (bench, coverage and mutants at both levels, its
lane placed).
