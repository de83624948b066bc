.. ============================================================================
.. e2_eco_signoff.rst : Run E2, ECO 1 closed and signed off
.. ============================================================================

==========================================
Run E2: ECO 1 Closed and Signed Off
==========================================

Run E2 repeats ECO 1 (specification, section 12) on the Run 17 databases of
release 1.0 with one change to its repair, and runs the ECO'd unit's full
sign-off. The ECO was made with make eco-route eco-finish on 8 threads (16
minutes). The sign-off run was signoff run signoff/dru_eco.toml --record, on
4 cores, in a clone at commit 9d3b2b2 with a copy of that build, and the
own checks and the hand-off were run on the same databases. make signoff
was started in a clean clone at 9d3b2b2 beside it.

Cause and fix
=============

Run E1 missed setup by 0.061 ns at word_q[71] of the status packer. Its new
driver, an o21ai_1, drove 0.1 pF of wire with a slew of 1.52 ns at the D pin:

::

    1  101.0255  1.5242  1.2170  11.0985 ^ eco1_4470/Y (sg13g2_o21ai_1)
                 1.5248  0.0255  11.1240 ^ u_status_packer.word_q[71]$_DFFE_PN0P_/D
                                 -0.0614   slack (VIOLATED)

The unit's constraints set no slew limit, so repair held the net to the
kit's 2.5 ns and let it pass. The ECO's repair now holds the nets that it
may change to 1.0 ns, the lane's limit, in its own session only. The first
repair round, on estimated wires, then buffers such wires. Setup on the
ECO's own extraction went from -0.061 ns after the last round of E1 to
+0.199 ns after the second round of E2, and the last two rounds changed
nothing.

Cells and places
================

The added cells are listed by eco_added.txt, and the picture below shows
them in the strip. The estimate made from the RTL change was 350 cells.

==========================================  ======  ======
Item                                        E1      E2
==========================================  ======  ======
scan flip-flops                             66      66
logic cells                                 --      296
buffers and inverters, repair included      --      198
tap buffers on nets of the start            82      82
ties of the held count's reset pins         21      21
leaf buffers of the clock tree              9       9
antenna diodes                              --      16
cells added, in all                         632     688
cells removed (dead cells of the old cone)  37      37
cells of the start sized in place           28      36
cells moved                                 0       0
nets routed again (eco_nets.txt)            --      864
==========================================  ======  ======

.. image:: img/dru_eco_strip.png

The new cells lie in the strip below the lanes, between x = 779 and 4700
um. Most of them sit in two groups: the status packer's new word-buffer
registers and their selects at x = 1900 to 2300 um (24 flops), and the
bin-center count with its held copy at x = 2500 to 2700 um (42 flops). The chains and clock leaves are those of E1: the
chains hold 197, 197, 196 and 194 flops, and the nine leaf buffers hang on
the branch nets clknet_4_7_0, 4_6_0, 4_9_0, 4_8_0 and 4_15_0.

Before and after
================

The release 1.0 figures are those of Run 17 (signoff run --record). E1 was
run without DRC.

=======================================  ============  ============  ============
Figure                                   Release 1.0   E1            E2
=======================================  ============  ============  ============
setup, slow corner, func and bist        +0.192 ns     -0.061 ns     +0.199 ns
hold, fast corner                        +0.057 ns     +0.060 ns     +0.061 ns
hold, typical corner                     +0.145 ns     +0.145 ns     +0.144 ns
hold, slow corner                        +0.251 ns     +0.251 ns     +0.250 ns
clock slew                               118.5 ps      118.5 ps      118.5 ps
power, workload                          307.19 mW     308.02 mW     308.04 mW
static drop                              0.593%        0.615%        0.62%
flat timing, setup (slow)                +0.229 ns     --            +0.078 ns
flat timing, hold (fast)                 +0.053 ns     --            +0.053 ns
registers of the top                     718           784           784
=======================================  ============  ============  ============

Flat timing's worst setup path now leaves a lane: out of the lanes +0.078
ns, into the lanes +0.467 ns, at the slow corner. Its hold across the lane
pins is +0.080 ns out of and +0.235 ns into the lanes at the fast corner.

Sign-off of the ECO'd unit
==========================

The run gave SIGNOFF PASS in 266 minutes:

::

    PASS  drc          3 of 3 items passed, 15833 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 115 s
    SIGNOFF PASS dru_eco: 32 passed; not applicable: lock, record

Every check passed, DRC with the main and extra rules over the lanes in
place among them (no marker, 4.4 hours, nearly all in the latch-up deck).
The frozen check's figures are 672 cells added (it does not count the 16
antenna diodes of eco_added.txt), 37 removed, 36 resized, 0 moved and 1,098
nets rerouted. Its figures are recorded in runs/signoff.csv under dru_eco.

Own checks and hand-off
=======================

On the ECO'd database and netlist, with the lane of Run 17:

- floorplan: outline, keep-outs, lane places, 212 pins in order, no signal
  above TopMetal1, 784 scan flops in chains of 197/197/196/194, PASS.
- IR feed points: the committed sources of signoff/dru_eco.toml are the
  routed straps' ends, PASS.
- bist_isolation and reset_x, PASS.
- bist_netlist, PASS with 5,170 cycles in both runs and the planted fault
  found, and its selftest rejects the stuck read bit. The first run used the
  release 1.0 testbench, which failed on the FRAME packet's words 5 and 6
  (expected 0x1001 got 0x0988). The check now takes the patched testbench
  for the ECO'd netlist.
- scan_shift, PASS through all 20 chains, 13,248 flops.
- flat timing in func, bist and shift at slow and fast, PASS.
- make handoff from the ECO's database and E2's extraction, then
  make handoff-check (pin order, the lane LEF equal to the unit flow's
  abstract but for 107 antenna gate areas, Liberty, each SDC read back) and
  make handoff-selftest, PASS.

The flat view leaves 860 drivers without parasitics, in Run 17 as in E2.
Flat timing now lists them, and every one is the output of a dummy load of
a clock tree (clkload*), which drives no net: 852 in the four lanes and 8 in
the top. The one capacitance violator that Run 17's flat view reports at
slow is u_lane0/output746/X, a lane output buffer whose net into the top
carries 0.30 pF against its 0.30 pF limit (slack -0.00). E2's flat view
reports no slew, capacitance or fanout violator.

Release 1.0 rebuilt at the ECO's commit
=======================================

make signoff in a clean clone at commit 9d3b2b2, with an empty build folder
and an empty HOME, rebuilt the lane and the release 1.0 unit. Their
netlists have the checksums of release 1.0's manifest (dru_lane.v
e9eef918..., dru.v 5181a1b0...). The GDS checksums differ from build to
build, because the file carries the time of writing. strmcmp finds no
difference between the rebuilt GDS files of both levels and those of Run 17
and of Run 17's second clone, and the unit's database and DEF are
byte-identical to Run 17's. The same run's ECO gave a database, DEF and
netlist byte-identical to E2's, and its lane sign-off, run beside the unit's
stages and the ECO, gave SIGNOFF PASS (30 passed). The lane's flow took 30
minutes, its sign-off 10, and the release 1.0 unit and the ECO 23 minutes
beside it.

Not run
=======

make signoff at 9d3b2b2 in the clean clone was still in the unit's
sign-off at the end of the session and was stopped; its own checks would
have run bist_netlist with the release 1.0 testbench, which commit 69a9a3f
changed. make signoff has therefore not passed as one command yet.
signoff run --release was not run on either level, so release 1.1 is not
made.
