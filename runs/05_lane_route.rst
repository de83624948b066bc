.. ============================================================================
.. 05_lane_route.rst : lane routed to GDS, two passes
.. ============================================================================

=========================================
Run 05: Lane Routing, Fill and GDS
=========================================

1. Purpose
==========

This run took the lane from the clock tree through global and detailed
routing, antenna repair, fill and GDS, and wrote its final abstract and
timing views for the top. It decided the memory clock position that the lane
is built with.

2. Settings
===========

Global routing uses the layer adjustments 0.65 on Metal2, 0.50 on Metal3 and
0.15 on Metal4 and Metal5, set just before global routing, while placement
keeps the flat 0.30. Antennas are repaired on the global route with a ratio
margin of 20, and again after detailed routing by the flow. The fill cells
are sg13g2_fill_1 and sg13g2_fill_2 only. Each corner's view is written in a
session of its own from constraints without set_driving_cell on clk.

3. First Pass
=============

The global route had no overflow (Metal2 43.9%, Metal3 33.2%) and read
-0.238 ns of setup on the reset release into the slice registers. Detailed
routing ended with no violations in 5 min 51 s, and check_antennas found no
violation. On extracted parasitics, hold failed at the SRAM data
inputs:

.. code-block:: text

   1.351 ^ u_slice0.mem_write_data[23]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.775 ^ u_hist0.u_macro/A_DIN[23] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1.273 ^ u_hist0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1.022    2.345   library hold time
  -0.569   slack (VIOLATED)

The SRAM needs 0.85 to 1.0 ns of hold at the slow corner, and the macros led
the registers by only 0.08 ns after extraction, where the placement estimate
had given 0.45 to 0.51 ns. A hold repair of the routed lane on extracted
parasitics was tried and stopped. It legalized after every buffer and had
reached 40 of 204 endpoints after six minutes.

4. Second Pass
==============

The tree hook now estimates clock wires with Metal4's resistance, which put
the register tree at 1.86 ns instead of 2.15 ns, and moved each gate one to
two buffers nearer the root. The second pass measured as follows.

=========================  ==============  ==============
Figure                     First pass      Second pass
=========================  ==============  ==============
global route setup WNS     -0.238 ns       -0.027 ns
global route setup TNS     -10.72 ns       -0.96 ns
global route hold, fast    -0.019 ns       +0.032 ns
overflow                   0               0
detailed route violations  0               0
antenna violations         0               0
final setup WNS, slow      +0.352 ns       +0.505 ns
final hold WNS, slow       -0.569 ns       -0.451 ns
final hold TNS, slow       -39.06 ns       -85.89 ns
final hold WNS, fast       -0.234 ns       -0.179 ns
IR drop (flow's report)    1.04%           1.00%
design area                1,181,673 um2   1,177,468 um2
=========================  ==============  ==============

The final figures are the flow's own extraction (OpenRCX with the platform's
rules) in one session a corner. The lead of the macros is still too small
for the SRAM's hold, and the hold misses remain in the views given to the
top.

5. Against Sign-off
===================

Sign-off's extraction of the same layout gives far larger loads than the
flow's. The clk port net reads 217 fF there and 32 fF in the flow, and the
register tree's latency 2.07 ns against 1.35 ns. Setup then fails at
-2.22 ns (228 endpoints), on nets of 330 to 400 fF that the flow saw as
small:

.. code-block:: text

   5  330.3330    2.0748    1.7227    3.8821 ^ u_input.arrive_center_q[33]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3  401.8236    2.4701    2.7985    6.6806 v _29210_/Y (sg13g2_inv_1)
                                     -2.2216   slack (VIOLATED)

The cause of the difference was not found in this pass. Until it is, the
flow's final figures must not be taken as sign-off figures, and the memory
lead and the repair margins cannot be set from them.

6. Not Checked
==============

The lane was not taken through a third pass. The clock lead for the SRAM's
hold, the slew and capacitance repair on extracted loads, and the agreement of
the flow's extraction with sign-off's are open (Run 07).
