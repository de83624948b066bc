.. ============================================================================
.. 09_own_checks_final.rst : own netlist checks on the final netlists
.. ============================================================================

=============================================
Run 09: Own Checks on the Final Netlists
=============================================

1. Purpose
==========

This run took the five own checks of checks/checks.mk, and their selftests,
to the routed netlists of both levels (Run 05, second pass, and Run 06), with
the scan chains stitched. No flow stage was run again. Four checks pass and
flat timing fails.

2. Inputs
=========

Every check read the final netlists listed below.

==============  ==========================================================
Input           File
==============  ==========================================================
lane netlist    build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base/6_final.v
top netlist     build/flow/dru/results/ihp-sg13g2/dru/base/6_final.v
lane SPEF       build/so_lane_full/parasitics/{slow_1p08V_125C,fast_1p32V_m40C}.spef
top SPEF        build/so_top_full/parasitics/{slow_1p08V_125C,fast_1p32V_m40C}.spef
==============  ==========================================================

Flat timing used sign-off's per-corner SPEFs of Run 07. Their body is
byte for byte the flow's 6_final.spef of the same level, and only the
capacitance unit differs (1.12 PF at the slow corner, 0.88 PF at the fast
corner). The typical SPEF was not used, because the check times the slow and
fast corners only.

3. Results
==========

The table below gives the result of each check and of its selftest on the
final netlists.

==============  ======  ========  ==================================================
Check           Result  Selftest  Figures
==============  ======  ========  ==================================================
bist_isolation  PASS    PASS      5 macros, 140 input bits and 64 read bits each
reset_x         PASS    PASS      outputs known and low in all 47 samples
bist_netlist    PASS    PASS      bist_cycles 5170 in both runs, fail map as expected
scan_shift      PASS    PASS      180/180/179/179 and 16 x 779, 13,182 flops
flat_timing     FAIL    PASS      setup -2.222 ns slow, hold -0.320 ns slow
==============  ======  ========  ==================================================

3.1 BIST Isolation
------------------

The lane netlist holds 24,981 instances. Every functional pin of the five
macros traces to a register through buffers only, or to a tie that the RTL
makes, and no such register also drives a BIST pin.

.. code-block:: text

   Memory     Macro                    In bits Registers Buffers  Ties Out bits Read regs
   hist0      u_hist0.u_macro              140        76      83    64       64        64
   hist1      u_hist1.u_macro              140        76      73    64       64        64
   hist2      u_hist2.u_macro              140        76      86    64       64        64
   hist3      u_hist3.u_macro              140        76     100    64       64        64
   row_store  u_row_store.u_macro          140        38     138    35       64        64
   PASS bist_isolation: every functional pin of the 5 macros connects straight to its registers

The selftest put a mux on u_hist1 A_ADDR[3] and the check reported that bit
alone.

3.2 Reset
---------

The four-state Icarus run of both netlists with the kit's cell and SRAM
models passed. The selftest, with the reset of the out0_valid register tied
inactive, failed as intended.

.. code-block:: text

   PASS reset_x: out{s}_valid, out{s}_packet and out{s}_data known in all 47 samples and low until release
   ERROR: 5.296 ns after rst_n falls, before any clock edge: out0 unknown (valid x, packet 0, data 000000000000000)

3.3 Memory BIST
---------------

Both testbench runs passed on the Verilator build of the netlists at
8.474 ns. The BIST took 5170 cycles in each, which is over the 5120 cycles
of the march and within the limit of 6000. In the plain run every macro of every lane passed in both packets. In
the run with a fault (lane 2, hist1, bit 37 stuck at 1) the packet flagged
exactly fail bit 11.

.. code-block:: text

   bist_fault, BIST packet 0: any fail 1, pixels dropped 0
     Lane  hist0      hist1      hist2      hist3      row_store
        2  pass       fail       pass       pass       pass
   Run         Bench      bist_cycles
   bist        BENCH PASS        5170
   bist_fault  BENCH PASS        5170

The selftest tied the row store read-data register bit 5 to 1 in the lane
netlist, and both runs then reported the row store of all four lanes
(fail bits 4, 9, 14 and 19).

3.4 Scan Shift
--------------

Every flop of both netlists is a scan flop (top 718, each lane 3116). The
pattern passed all 20 chains without inversion in 13,438 shift cycles.

.. code-block:: text

   Flops: top 718 (718 scan), each lane 3116 (3116 scan), 13182 in all; 13438 shift cycles
   top   mean chain length    179.5, largest deviation   0.3%
   lane  mean chain length    779.0, largest deviation   0.0%
   PASS scan_shift: the pattern passes all 20 chains, 13182 flops

The selftest tied the scan input of flop 389 of the 779 on lane chain 1, and
the check reported chains 5, 9, 13 and 17 alone.

3.5 Flat Timing
---------------

The check timed the top with four lanes in one OpenSTA session a mode and
corner. It fails on setup at the slow corner and on hold at both corners.

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold THS  cross setup   cross hold
   func   slow         -2.222     -560.611       -0.320      -69.480        0.670        0.442
   func   fast          2.675        0.000       -0.217      -79.429        3.211        0.017
   bist   slow         -2.222     -560.611       -0.320      -69.480        0.670        0.442
   bist   fast          2.675        0.000       -0.217      -79.429        3.211        0.017
   shift  slow         19.934        0.000        0.067        0.000       19.934        0.442
   shift  fast         25.945        0.000       -0.038       -0.192       25.945        0.017
   FAIL flat_timing

The worst paths are listed below.

============================  ===========================================================
Figure                        Path
============================  ===========================================================
setup -2.222 ns, slow         u_lane0/u_input.arrive_center_q[33] to
                              u_lane0/u_slice2.mem_write_data[55]
hold -0.320 ns, slow          u_lane0/u_slice3.mem_write_data[42] to
                              u_lane0/u_hist3.u_macro A_DIN[42]
hold -0.217 ns, fast          u_lane2/u_slice3.mem_write_data[42] to
                              u_lane2/u_hist3.u_macro A_DIN[42]
hold -0.038 ns, fast, shift   u_stripe_output.out_data[2] to output out0_data[2]
cross setup +0.670 ns, slow   u_lane0/u_output.res_valid to u_stripe_output.out_data[5]
cross hold +0.017 ns, fast    u_stripe_input.pix_valid[1] to u_lane1/u_input.input_guide_q[3]
============================  ===========================================================

The setup miss is the lane's own, at the figure that sign-off gave in Run
07. The SRAM hold misses are the lane's own too, but are worse here than in
the lane's sign-off (-0.241 ns slow, -0.146 ns fast). The lane is timed
inside the top's clock tree and against the top's SDC here, and the cause of
the difference was not looked into.

The shift hold miss at out0_data[2] comes from the port reference. The SDC
times the ports against a register at the mean clock arrival, and in the
flat design that mean is taken over the lanes' registers as well, which sit
deeper in the tree (1.320 ns at the fast corner). Sign-off of the top, with
the lanes as abstracts, took u_config_decoder.cfg_band_threshold[6] as
reference and met hold in shift at the fast corner with +0.040 ns. The miss
stands until the reference of the flat check is settled.

4. Change to the Checks
=======================

The final netlists leave out the antenna diodes, which the SPEFs still
connect (97 in the lane, 669 in the top). OpenSTA dropped every resistor on a
diode pin, with 7,790 warnings in each session, which cut the RC tree of a
net behind its diode. flat_timing.py now writes a copy of each SPEF in which
the diode pins are internal nodes of their nets, and reads the copy. The
diode's own pin capacitance is lost. The effect is shown below.

==========================  ==============  ==============
Figure (func, slow)         Before          After
==========================  ==============  ==============
SPEF warnings               7,790           0
partly annotated drivers    430             394
setup TNS                   -557.220 ns     -560.611 ns
hold THS                    -69.472 ns      -69.480 ns
WNS, every mode and corner  unchanged       unchanged
==========================  ==============  ==============

The scan selftest could not plant its fault in the final lane netlist
(``no defect planted: scan_in[1] reaches 0 scan flops``), because a hold
buffer and a port buffer sit between scan_in and the first flop.
netlist_fault.py now follows buffers and inverters from one scan flop to the
next. All five selftests were run again after the changes and pass.

5. Not Checked
==============

The 394 partly annotated drivers left are nets that cross the lane boundary.
The top's RC network ends at the lane pin and the lane's starts at its port,
and OpenSTA does not join the two, so the far side of each such net has no
wire delay and its driver sees no wire load beyond the boundary. The cross-boundary
figures, above all the cross hold of +0.017 ns at the fast corner, must be
confirmed on a flat extraction. The 812 unannotated drivers have no load
(804 clock tree dummy loads and two unloaded tree buffers in each lane).

The typical corner was not timed, and the check does not judge the slew,
capacitance and fanout limits (454 violators at the slow corner, 117 at the
fast corner). The diode bridging has no selftest of its own. It was checked
by a separate OpenSTA run of the lane alone, which went from 9 partly
annotated drivers to none.
