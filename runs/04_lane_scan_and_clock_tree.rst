.. ============================================================================
.. 04_lane_scan_and_clock_tree.rst : lane scan chains and clock tree
.. ============================================================================

=========================================
Run 04: Lane Scan Chains and Clock Tree
=========================================

1. Purpose
==========

This run stitched the lane's scan chains after global placement and built its
clock tree, with the memory clocks planned ahead of the register tree. It
decided how the memory clock gates are driven and whether the lane could go
on to routing.

2. Scan Chains
==============

The chains are stitched by flow/lib/scan_chains.tcl, sourced from the hook
after global placement. The flops are ordered in a serpentine over 30 um
strips, cut into four chains of equal length and joined from scan_in[i] to
scan_out[i] through a port buffer at each end. The tie cells on scan_out were
removed. Every SCE pin is on the net behind the scan_en input buffer, which
the resizer then buffers. The floorplan check traces each chain from its port:

.. code-block:: text

   Scan chain 0: 779 flops, u_input.input_disparity_q\[2\]$_DFFE_PN0P_ to u_slice0.kernel_q\[52\]$_DFF_PN0_
   Scan chain 3: 779 flops, u_slice2.column_q\[60\]$_DFFE_PN0P_ to u_slice3.column_q\[119\]$_DFFE_PN0P_
   PASS scan chains: 4 chains of 779/779/779/779 flops (mean 779.0), 3116 SCE pins on scan_en, 63816 um of hops

No chain ends on u_reset.stage_q. The check was also run once on
a copy with one SCD pin and one SCE pin cut, and failed with seven items
(chain 0 open at 40 flops, 739 flops off every chain, 3115 of 3116 SCE pins).

The placed lane's setup slack fell from +0.080 to -0.064 ns, after the
resizer buffered the enable's 3,116 loads (605 buffers in 50 nets). The worst
path is now the reset release from u_reset.stage_q through the test bypass mux
into a chain of sg13g2_buf_1 repeaters (a recovery check).

3. Memory Clock Branch
======================

The tree builder puts the five memory clock gates (sg13g2_lgcp_1) on a macro
tree of their own and balances it against the register tree with delay
buffers. It also buffered each gate's output, which drives the macro's A_CLK
and A_BIST_CLK pins. In the first tree the macros were clocked only 0.33 ns
ahead of the mean register arrival:

.. code-block:: text

   1.82         network latency u_hist2.u_macro/A_CLK
           2.57 network latency u_input.arrive_column_q[5]$_DFFE_PN0P_/CLK

flow/dru_lane/clock.tcl now removes the buffers behind each gate, so that the
gate drives its macro directly. The script can also move a gate up its branch
to reach 0.5 ns, but no higher net came nearer than the unbuffered position.
The latencies at the slow corner, with placement parasitics, were as follows.

============  ===================  ===============
Gate          Macro A_CLK (ns)     Lead (ns)
============  ===================  ===============
u_gate_row    1.671                0.48
u_gate_hist0  1.708                0.45
u_gate_hist1  1.714                0.44
u_gate_hist2  1.640                0.51
u_gate_hist3  1.646                0.51
============  ===================  ===============

The register tree's mean latency was 2.154 ns. Every clock net has a fanout
of 8 or less (CTS_CLUSTER_SIZE 8, CTS_BUF_DISTANCE 100 um).

4. Repair After the Tree
========================

The hook reads the flow's constraints again with the tree built, then repairs
setup and hold (HOLD_SLACK_MARGIN 0.03 ns). It inserted 164 hold buffers.

==============================  =============  =============
Figure                          Placed         After tree
==============================  =============  =============
setup WNS, slow                 -0.064 ns      +0.001 ns
setup TNS, slow                 -2.15 ns       0.00 ns
hold WNS, slow                  ideal clock    +0.031 ns
hold WNS, fast                  ideal clock    +0.031 ns
==============================  =============  =============

5. Not Checked
==============

The lead of the macros was measured with placement parasitics only. After
routing, extraction put the register tree at 1.35 ns and the macros only
0.08 ns ahead (Run 05). The chains were not shifted in simulation.
