.. ============================================================================
.. 19_grade_130_trial.rst : Run 19, the 130 MHz grade's trial at 7.692 ns
.. ============================================================================

==============================================
Run 19: Trial of the 130 MHz Grade at 7.692 ns
==============================================

1. Purpose
==========

Run 19 is the first build of the 130 MHz grade (make GRADE=130). Both levels
were synthesized and placed at 7.692 ns from release 1.1's sources, first
unchanged and then with the changes of this record, and the lane was taken
once through routing. Every figure is from the slow corner and the functional
mode's constraints (make paths-lane and make paths-top on the placed
databases), unless a row says otherwise. Placement figures have ideal clocks
and estimated wires. The grade is not signed off by this run.

2. Cause of the ECO's Loss in Flat Timing
=========================================

Release 1.1's flat setup slack fell from +0.229 ns (release 1.0) to +0.078 ns
(the ECO'd unit, Run E2 and Run 18). The same flat STA session was run on
release 1.0's routed unit and on the ECO'd unit, with the lanes of Run 18 and
their sign-off extraction. The worst paths to the status packer's word
registers are compared below. Release 1.0's top carries the flow's extraction
here and the ECO'd top sign-off's, so the output-register row holds up to a
few tens of picoseconds of extraction difference.

=============================================  ============  ============
Path group, flat, slow corner                  Release 1.0   ECO'd unit
=============================================  ============  ============
lane res\_ to status_packer word_q              +1.315 ns     +0.078 ns
lane res\_ to stripe_output out_data            +0.712 ns     +0.418 ns
worst of the unit                              +0.229 ns     +0.078 ns
=============================================  ============  ============

The FRAME packet's change replaced the status packer's shift and load logic
(words_left_q and word_q), whose enable is stripe 0's free slot, out0_free.
The ECO copied the whole fan-in cone of those registers from the new
synthesis, placed the new cells in the free sites of the routed strip and
joined them to the old nets through tap buffers. The path from lane 0's
result register now runs through eco1_tap21, a repeater (wire3069), an or4,
an a21o and five more new gates, and then through three rebuffer cells and
three fan-out buffers to the 105 word_q enables. It arrives at 11.138 ns
against 9.669 ns before. The cause is the ECO's placement of the replacement
cone, not the RTL. A fresh synthesis and placement of release 1.1's sources
(section 3, first column at 7.692 ns) has +0.592 ns on this group, so the
grade starts without the loss.

Both paths start with lane 0's result output buffer, a buf_1 (output746)
that drives 0.27 to 0.30 pF across the strip in 1.34 to 1.46 ns. That buffer
was sized for the lane's 10 fF output load.

3. Placement at 7.692 ns
========================

The groups are those of the DRU Specification, section 11 of the plan. The
8.474 ns column is release 1.1's own placement (lane) and release 1.0's
(unit), the only placed databases of the 118 MHz grade. The first 7.692 ns
column is release 1.1's sources with only the period changed, the second
with the changes of section 4.

=========================================  ==========  ==========  ==========
Group (worst setup slack)                  8.474 ns    7.692 ns    7.692 ns,
                                                                   changed
=========================================  ==========  ==========  ==========
lane: pix\_ to registers                    +0.010      -0.065      +0.647
lane: cfg\_ to registers                    +0.979      +0.655      +1.543
lane: bist\_ to registers                   +2.262      +2.015      +1.961
lane: registers to res\_                    +2.155      +1.810      +1.091
lane: memory read (A_DOUT), ideal clocks   +1.090      +0.322      +0.329
lane: memory inputs                        +3.786      +3.215      +3.613
unit: in0\_ to registers                    +0.038      -0.636      +0.441
unit: in1\_ to in3\_ to registers            -0.009      -0.132      +0.305
unit: inputs to config_decoder             -0.009      -0.160      +0.305
unit: inputs to stripe_input               +0.495      -0.514      +0.324
unit: lane res\_ to registers               +1.054      +0.592      +0.990
unit: registers to lane pix\_               +5.461      +3.742      +3.481
unit: registers to lane cfg\_               +4.820      +4.014      +3.455
unit: registers to lane bist\_              +5.641      +3.959      +3.899
unit: registers to out*\_                   +3.327      +2.055      +2.205
unit: register to register                 +0.008      +0.302      +0.407
=========================================  ==========  ==========  ==========

The lane's cfg\_ and res\_ rows of the changed column are measured against
the new budgets of section 4 (cfg\_ 50% inside, res\_ 30% inside with 0.2 pF).
The memory read is timed before the clock tree, which gives the memories'
clock its lead of about 0.8 ns. The flow's own placement target (its SDC
leaves scan_en free) went from -0.162 to -0.017 ns on the lane and from
-0.636 to +0.104 ns on the unit.

The lane's placed cells and macros cover 1,113,561 um2 at 7.692 ns against
1,113,849 um2 at 8.474 ns, 49% of the core in both, within the floorplan
check's band for a placed lane (45% to 60%). Placement repair at 7.692 ns
therefore took no area beyond the 118 MHz grade's.

4. Changes
==========

Each change keeps every cycle count. Release 1.1's bench passes on the
changed sources with +period_ns=7.692 (251 Mpixel/s, 5,170 BIST cycles).

- stripe_input: a stripe's frame word makes any_frame_word true, so at that
  word the frame boundary equals gap_expired, a register. The admission of
  each stripe is now taken from gap_expired, bist_busy and admit_q alone, so
  the other stripes' pins no longer reach a stripe's pix_valid register.
  Before the change the path in3_packet to pix_valid[3] was -1.094 ns ahead
  of repair, and repair strung 23 rebuffer cells on the in0_packet net, which
  took the BIST and status inputs to -0.636 ns.
- lane_input: the column counter's two successors (the step and the restart
  at a line start) are computed from registers, and pix_line_start only
  selects between them. pix_line_start to column_q went from -0.065 to more
  than +0.6 ns, with the budget change below.
- Lane budgets: pixel and configuration inputs 50% outside and 50% inside,
  the BIST command 60% outside, results 70% outside with the lane driving
  0.2 pF. The top's side of the pix\_ and cfg\_ paths has over 3.4 ns to
  spare, and the results need the top's time (section 2).
- hist_slice: the column registers' enable is held in eight copies per
  slice (section 5).

5. First Routed Lane
====================

The lane with the first three changes went through clock tree, global route,
detailed route and the route repair. Its slow-corner setup slack with the
flow's constraints was -0.074 ns after the tree, +0.005 ns at global route and
-0.837 ns on the routed extraction before repair. Repair left -0.897 ns,
with 196 endpoints, all of them column registers and memory write data of
the slices::

    Startpoint: u_slice3.column_valid_q$_DFF_PN0_
    Endpoint: u_slice3.column_q[114]$_DFFE_PN0P_
      8    0.276    1.735    1.369    5.059 ^ fanout8488/X (sg13g2_buf_1)
      ... 15 buffers in a chain ...
                                     -0.897   slack (VIOLATED)

Synthesis merges the four slices' equal column_valid_q registers into one,
which enables 768 column flops. With the kit's fan-out limit of 8, repair
buffered it as a chain of 15 buffers, one of them a buf_1 into 0.276 pF. The
enable is now held in eight copies per slice, each for one byte of the three
column registers (24 flops). A copy loads only when its value changes, so
synthesis keeps the 32 copies apart (checked in the synthesized netlist),
and the value is the same as before in every cycle.

The lane was run again with this change. At this record's writing it had
reached the route repair, whose extraction before repair read -0.489 ns
(against -0.837 ns in the first pass). The column paths were gone from the
worst endpoints. The two worst were the enables of the hist2 and hist3
memory clock gates, whose clock leads the register tree::

    u_gate_hist3.u_gate/GATE (sg13g2_lgcp_1)    7.925    8.415   -0.489 (VIOLATED)
    u_gate_hist2.u_gate/GATE (sg13g2_lgcp_1)    7.924    8.412   -0.488 (VIOLATED)
    u_slice3.column_q[9]$_DFFE_PN0P_/SCE        9.027    9.119   -0.092 (VIOLATED)

The SCE endpoints are the scan enable at the functional period, which only
the flow's constraints time. The repair's result and the clock gates' path
belong to the next record.

Fast-corner hold on the first routed lane was +0.058 ns and slow-corner hold
+0.116 ns.

6. Not Run or Open
==================

- The unit was not taken past placement at 7.692 ns, so there is no flat
  timing of the grade yet, and the finding-11 group is known only at
  placement (+0.990 ns, ideal clocks).
- Neither sign-off configuration of the grade has been run beyond lock,
  design, bench, coverage and mutants (all PASS). The mutants' survivors are
  the known lane_input survivor (now line 444) and one on the column
  counter's wrap in lane 3 (lane_input line 149), which the bench never
  reaches because every line begins with a line start.
- No layout picture of the grade was drawn, because make pictures writes
  the same files as the 118 MHz grade's pictures.
- The cfg\_ paths keep one snapshot register set at the top. They have over
  3.4 ns to spare on the top's side and +1.5 ns in the lane at placement, so
  no per-lane copy was added. The bench's config case passes at 7.692 ns.
