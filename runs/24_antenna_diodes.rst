.. ============================================================================
.. 24_antenna_diodes.rst : Runs 24 to 27, antenna diodes at the lane's SRAMs
.. ============================================================================

=====================================================================
Runs 24 to 27: Antenna Diodes at the Lane's SRAMs
=====================================================================

1. Purpose
==========

The lane's GDS of Run 23 breaks the kit's antenna rule on two nets into its
SRAMs, which sign-off does not show. Sign-off judges antennas with
check_antennas, which sees of an SRAM only what its LEF states: the gate
area and partial metal area of each pin, not the SRAM's own wire behind the
pin, which takes up to 41% of the limit. The kit's antenna deck, which a
strict copy is made from, counts a driver or diode that only a higher metal
joins, so it passes most of these nets too.

The changes of these runs:

* flow/lib/block_diodes.tcl places an sg13g2_antennanp beside each input of
  a hardened block and beside each gate that an output of the block drives,
  before global routing. The lane's hook (flow/dru_lane/global_route.tcl)
  calls it for the five SRAMs, and the unit's hook for the four lanes, as
  the unit did before with code of its own.
* checks/antenna_gds.py runs a copy of the kit's antenna deck, made at run
  time, in which a diode of more than 0.16 um2 counts only on the layers
  through which it joins the net, and the deck's limits without a diode
  apply (200 for the metal ratios, 20 for the via ratios). Every ratio at or
  above its limit fails. ``make check-antenna-gds-lane`` and
  ``make check-antenna-gds-unit`` run it on each level's GDS, and
  ``make signoff`` runs both beside the sign-off runs.
* flow/lib/route_eco.tcl also judges the driver of each SRAM input on a net
  that its repairs created, after Run 24 (section 2).
* The unit's repair stage repairs hold to 0.2 ns (ECO_HOLD_MARGIN in the
  unit's settings), after Run 25's flat timing missed hold out of the lanes
  (sections 3 and 4).

2. Run 24: the Lane with Diodes, First Pass
===========================================

``make signoff`` from a clean clone of d9ae2d3, on 8 threads, from 20:57.
The lane's hook placed 1,740 diodes: 1,420 beside the SRAM inputs and 320
beside the gates that the SRAM outputs drive.

.. code-block:: text

   Placed 1740 antenna diodes at the blocks RM_IHPSG13_1P_512x64_c2_bm_bist: 1420 beside block inputs, 320 beside gates that the blocks drive

The lane routed with no router marker, and its strict antenna check found
no violation (12 minutes on 4 threads). The unit was built on it, and the
strict check of the unit's GDS, the four lanes included, found none either
(18 minutes on 4 threads). The lane's sign-off failed on three checks:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 296 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_hist1.u_macro/A_BIST_MEN 0.6346 ns (at most 0.5952), u_hist0.u_macro/A_BIST_MEN 0.6321 ns (at most 0.5952)
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 4.5013e+05, recorded as 4.3868e+05 (within 8.77e+03)
   SIGNOFF FAIL dru_lane (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, levels, faults

Diagnosis:

* Slew: hist0's and hist1's A_BIST_MEN share one net (0.145 pF, 0.134 pF
  of it wire), driven by wire8587, a buffer that repair_design inserted in
  the lane's repair stage, from (816, 557) um to the two pins at x = 396 um.
  The stage checks the SRAM inputs' slew on the extraction before its
  repairs, so the new net was judged only by its driver's own slew, which
  took it from buf_1 to buf_2. The two diodes on the net add 2.3 fF.
* Record: the diodes add 1,740 x 5.44 um2 of cell area, and repair moved
  the rest; the cell area rose by 2.6% against the recorded 2%.
* Rebuilt: the committed hand-off views were Run 23's.

``make signoff`` was stopped once the unit's stages had ended, 30 seconds
into the unit's sign-off.

Fix: the repair stage judges, after the global route of the nets that its
repairs created, the driver of each SRAM input on such a net against 55%
of the pin's 0.595 ns limit (the flow's slew margin of 45% allows for the
coupling that the global route leaves out) and sizes it up a step, at most
twice for each pin.

3. Run 25: the Lane Routed Again, and the Unit
==============================================

In the same clone, at 9d7c025, the lane was routed again from its clock
tree database (clean_route, then the global route, the route with its
repair stage, finish and views). The repair stage sized up eight drivers of
SRAM inputs on new nets, wire8587 to buf_16:

.. code-block:: text

   SRAM input u_hist0.u_macro/A_BIST_MEN: wire8587 sg13g2_buf_2 sized to sg13g2_buf_4
   SRAM input u_hist0.u_macro/A_BIST_MEN: wire8587 sg13g2_buf_4 sized to sg13g2_buf_8
   SRAM input u_hist1.u_macro/A_BIST_MEN: wire8587 sg13g2_buf_8 sized to sg13g2_buf_16
   SRAM inputs on new nets: 8 drivers sized up

The lane's new hand-off views were committed (e8516f7), and its sign-off
was run with ``--record`` (SIGNOFF PASS, 29 passed, record not judged),
whose figures were committed (faae253), and then again without it into its
own folder:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 292 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dru_lane: 30 passed; not applicable: lock, frozen, levels, faults

Its figures: setup +0.188 ns (slow), hold +0.134 ns (slow), +0.068 ns
(typical), +0.041 ns (fast), clock slew 46.6 ps, power 74.2 mW, IR drop
0.081% (VDD) and 0.076% (VSS), gatesim 22 of 22, mutants 100% and 95%,
placement utilisation 52.8%. The strict antenna check of its GDS:

.. code-block:: text

   31 rules checked on dru_lane in .../dru_lane/base/6_final.gds
   0 antenna violations
   PASS antenna_gds

The unit was then built on this lane (its stages, 10 minutes), and placed
651 diodes at the lanes, as in Run 23. Its hand-off SDCs, whose reference
register of the port delays moved, were committed (ccfc6b2), and its
sign-off was started with ``--record`` at 22:44.

The strict antenna check of the unit's GDS, with the four lanes of Run 25
inside, found no violation (23 minutes on 4 threads, beside the unit's
sign-off):

.. code-block:: text

   31 rules checked on dru in .../dru/base/6_final.gds
   0 antenna violations
   PASS antenna_gds

``make unit-checks`` was run beside the unit's sign-off, on the final
databases and both levels' sign-off SPEFs. Every check passed but the flat
timing: floorplans of both levels (the lane's routed utilization 52.8%,
within 51% to 53%), IR feed points, hand-off views and their checks, BIST
isolation, reset_x, the BIST run on the netlists (5,170 cycles, clean and
planted-fault runs) and the scan shift through all 20 chains (13,248
flops). The flat timing missed hold at both corners:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold THS  ...     out hold
   func   slow          0.353        0.000       -0.068       -0.357  ...       -0.068
   func   fast          2.768        0.000       -0.060       -0.295  ...       -0.060
   ERROR: func slow hold WNS -0.068 ns
   ERROR: func fast hold WNS -0.060 ns
   FAIL flat_timing

The failing paths run from the res_data registers of lanes 2 and 3 into
u_stripe_output's out_data registers, through two gates of the strip
(worst: u_lane3/u_output.res_data[7] to out_data[52], -0.060 ns at fast).
At the fast corner the lane's output registers are clocked at 1.487 to
1.785 ns and the top's registers at 1.609 to 1.925 ns. The unit's sign-off,
which reads the lane's timing view, times the same path at +0.011 ns: its
view puts the data at the lane pin at 1.790 ns, where the flat netlist with
both levels' sign-off SPEFs puts it at 1.711 ns, 0.078 ns earlier. The
lane's view of res_data[7] differs from Run 23's by 5 ps, so the gap was
there before; in Run 23 the unit's repair left these paths more slack, and
flat timing read +0.053 ns out of the lanes. Run 27 (section 4) repairs
it. BIST enable path (setup at slow, hold at
fast): +3.828 / +0.517 ns into the lanes' enable registers,
+7.430 / +0.167 ns into the collars' pin registers, +4.953 / +0.909 ns into
the memory clock gates' enables; no slew, capacitance or fanout violator,
capacitance margin 0.200 pF on the nets across the lane pins.

The unit's sign-off of Run 25 (``--record``, started at 22:44) had passed
every check but the DRC when this record was written: setup, hold, clock
slew, power, IR drop, gatesim, LVS, mutants and routing among them. Its DRC
had passed the main rules and the extra decks but the latch-up part (LU.c
and LU.c1), which had not ended.

4. Run 27: the Unit with a Larger Hold Margin
=============================================

The unit's repair stage (flow/lib/route_eco.tcl) repairs hold on the unit's
own extraction, with the lanes by their timing views, to 0.05 ns. Run 25
shows what that leaves: the view puts the data at the lane pin 0.078 ns late,
and the stage's extraction reads about 0.04 ns above sign-off's, so the
unit's sign-off read +0.011 ns where the flat netlist reads -0.060 ns. The
unit's settings now give the stage ECO_HOLD_MARGIN = 0.2 ns (the lane keeps
0.05 ns). The unit was built again on Run 25's lane, first in a copy of the
clone with the margin written into the stage, then at 9f9f1d7 with the
setting as committed; the two final netlists and DEF files are equal (cmp).
Its databases equal Run 25's unit's through the clock tree (the flow's
checksums) and differ from the global route on. The stage inserted 457 hold
buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 473 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 457 hold buffers.

Flow figures after the final extraction: setup +0.218 ns (slow), hold
+0.409 ns (slow) and +0.162 ns (fast). Flat timing on both levels' sign-off
SPEFs passed:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold THS  cross setup   cross hold  ...     out hold
   func   slow          0.218        0.000        0.146        0.000        0.590        0.217  ...        0.217
   func   fast          2.711        0.000        0.045        0.000        2.772        0.115  ...        0.115
   PASS flat_timing

The unit's hand-off SDCs, whose reference register moved again, were
committed (49d001b), and its sign-off was run at that commit with
``--record`` and every check but the DRC (``--only``), since the DRC of the
unit takes nearly four hours; the parasitics check, left out of that list
by mistake, was run alone into its own folder and passed:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dru (not signed off): 28 passed; not applicable: lock, frozen, faults, record; not run: drc, parasitics
   PASS  parasitics   3 of 3 items passed, 24 s

Its figures: setup +0.195 ns (slow), hold +0.409 ns (slow), +0.301 ns
(typical), +0.162 ns (fast), clock slew 114.1 ps, power 309.5 mW, IR drop
7.31 mV (0.610%, VDD) and 6.85 mV (0.571%, VSS), gatesim 24 of 24, LVS
clean, levels 1 of 1, rebuilt 4 of 4, cell area 111,415 um2 (104,361 in
Run 23). Mutants: 100% of the control draw (20 of 20) and 96.7% of the whole
draw (29 of 30), against 85% and 70%. The survivor, mutant 20
(hist_slice.sv:209, u_lane2.u_slice0's prefix_sum never reset), was set
aside by rule in Run 25's run of the same draw, and the same mutation in
u_lane1.u_slice2 (mutant 26) was proved equivalent in this one. It has not
been traced further.

``make unit-checks`` at 49d001b on these databases and the sign-off SPEFs
passed (15 minutes): floorplans of both levels, IR feed points, hand-off
views and their checks, BIST isolation, reset_x, the BIST run on the
netlists (5,170 cycles, clean and planted-fault runs), the scan shift
through all 20 chains (13,248 flops) and the flat timing (table above;
BIST enable path +3.999 / +0.419 ns into the lanes' enable registers,
+7.430 / +0.167 ns into the collars' pin registers, +4.953 / +0.909 ns into
the memory clock gates' enables; capacitance margin 0.190 pF on the nets
across the lane pins). The strict antenna check of the unit's GDS:

.. code-block:: text

   31 rules checked on dru in .../dru/base/6_final.gds
   0 antenna violations
   PASS antenna_gds

5. Run 26: Run 23's Lane Rebuilt, against the Strict Check
==========================================================

Run 23's lane was rebuilt from a clean clone of its commit, ac65c94, on 8
threads, to show that the strict check finds the faults that the layout
without SRAM diodes has. Its timing views and its LEF with antenna areas
equal the committed views of Runs 21 to 23 byte for byte, so it is Run 23's
lane. The check, as committed at cdaf7c9, failed on its GDS (13 minutes on
4 threads):

.. code-block:: text

   31 rules checked on dru_lane in .../dru_lane/base/6_final.gds
     Ant.b_Metal3: 2
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4
   VIOLATION Ant.b_Metal3 at (405.81, 1416.77) um, ratio 244.3
   VIOLATION Ant.b_Metal4 at (407.34, 1701.37) um, ratio 235.5
   VIOLATION Ant.b_Metal4 at (405.81, 1416.77) um, ratio 244.6
   ...
   18 antenna violations
   FAIL antenna_gds

The 18 items are two nets, each with two gates of its SRAM's input, at each
metal layer from the first that breaks the limit up: gates inside hist2
(x = 405.81 um, y = 1,417 um), where Metal3 takes the cumulative ratio from
76 to 244, and inside hist3 (x = 407.34 um, y = 1,702 um), where Metal4
takes it from 91 to 236. Metal2, the layer of the SRAM's pins and of its
own wire behind them, gives 75 and 89 of these ratios. The lanes with
diodes (Runs 24 and 25) have no violation.

``make pictures-final`` redrew runs/img/dru_lane_final.png from Run 25's
lane and runs/img/dru_final.png from Run 27's unit.

6. Not Run
==========

* The sign-off DRC of Run 27's unit, the unit that the flow now builds. It
  took 3 h 47 min in Run 23.
* ``make signoff`` as one command from a clean clone at the final commit.
  Run 24 was one; Runs 25 and 27 went on from its databases by the steps
  above, with the hand-off views and records committed between them.
* ``signoff run --release`` at either level, and release 1.2.
