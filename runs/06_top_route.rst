.. ============================================================================
.. 06_top_route.rst : unit routed to GDS on the lane's final views
.. ============================================================================

=========================================
Run 06: Unit Routing, Fill and GDS
=========================================

1. Purpose
==========

This run took the unit from synthesis to GDS with the four lanes as hardened
blocks, on the final views of Run 05 (second pass). It is the first layout of
the unit with its own scan chains, its clock tree and its antenna diodes.

2. Changes
==========

The unit's chains are stitched by the same script as the lane's, over the
718 flops of the strip:

.. code-block:: text

   Scan chain 0: 180 flops, u_reset_sync.stage1_q$_DFF_PN0_ to u_config_decoder.cfg_band_ref0\[4\]$_DFFE_PN0P_
   Scan chain 3: 179 flops, u_stripe_input.pix_guide\[23\]$_DFF_P_ to u_lane_realign.g_lane\[3\].tail_q\[14\]$_DFFE_PP_
   PASS scan chains: 4 chains of 180/180/179/179 flops (mean 179.5), 718 SCE pins on scan_en, 18306 um of hops

u_reset_sync.stage1_q starts chain 0 and ends none. With the lanes' enable
trees in their views, scan_en into each lane took 3.07 ns of setup, and the
placed unit missed by 0.910 ns on those paths at the functional period. The
flow constraints now give scan_en four cycles of setup, within the 40 ns
shift period, with hold at the same edge. Sign-off's modes are unchanged.

Before global routing, 633 sg13g2_antennanp diodes were placed beside the
lanes' inputs and beside the gates that the lanes drive, because the lane's
abstract carries no antenna values.

The lane's view gives a clock insertion of 0.89 ns (min) to 1.38 ns (max) at
the slow corner, which the tree builder balanced the strip's registers
against. The mean register latency after the tree was 3.49 ns at the slow
corner and 2.03 ns at the fast corner, with placement parasitics.

3. Results
==========

The unit measured as follows at each stage.

=========================  ============  ============  ============  ============
Figure                     Placed        Clock tree    Global route  Final
=========================  ============  ============  ============  ============
setup WNS, slow            +0.015 ns     +0.053 ns     +0.080 ns     +1.732 ns
hold WNS, slow             ideal clock   +0.163 ns     +0.178 ns     -0.053 ns
hold WNS, fast             ideal clock   +0.030 ns     +0.029 ns     -0.066 ns
overflow                   --            --            0             --
router violations          --            --            --            0
=========================  ============  ============  ============  ============

The tree step inserted 116 hold buffers and the global route 41 more.
Detailed routing took 1 min 38 s and check_antennas found no violation. The
flow's drop analysis gave 0.18% on VDD and 0.22% on VSS.

The final hold miss at the fast corner is a scan path from the port into a
lane:

.. code-block:: text

   Startpoint: scan_in[11] (input port clocked by clk)
   Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by clk)
            0.473    0.934   library hold time
                    -0.066   slack (VIOLATED)

4. Not Checked
==============

The final figures are the flow's own extraction, which reads far smaller
loads than sign-off's (Run 05, section 5). The lane views carry the lane's
own hold misses, which the unit does not see.
