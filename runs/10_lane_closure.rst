.. ============================================================================
.. 10_lane_closure.rst : lane timing and electrical closure, first pass
.. ============================================================================

==========================================
Run 10: Lane Closure on Its Own Extraction
==========================================

1. Purpose
==========

Run 07 left the routed lane at -2.222 ns of setup and -0.241 ns of hold at
sign-off, with 66 slew and 47 capacitance violations. Run 08 traced the setup
and electrical misses to long nets that the flow's estimates saw as light,
since the estimates have no coupling. This run took the lane from synthesis
to its final views with the fixes that Run 08 and the hold paths of Run 07
called for, and judged it with a full sign-off run. No RTL was changed.

2. Causes and Fixes
===================

The worst setup path of Run 07 started at ``u_input.arrive_center_q[33]``,
whose Q drove 330 fF through a sg13g2_sdfrbpq_1, and passed an inverter that
drove 402 fF:

.. code-block:: text

   5  330.3330  2.0748  1.7227  3.8821 ^ u_input.arrive_center_q[33]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3  401.8236  2.4701  2.7985  6.6806 v _29210_/Y (sg13g2_inv_1)
                                 -2.2216   slack (VIOLATED)

The worst hold path ended at ``u_hist3.u_macro/A_DIN[42]``. The clock tree
builder had put six delay buffers (``delaybuf_2_clk`` to ``delaybuf_7_clk``)
ahead of the memory branch to balance it against the registers, so the macro
was clocked at 1.720 ns against 1.752 ns at the launching register, and the
SRAM's 0.850 ns hold time was left uncovered:

.. code-block:: text

   0.1234  0.6448 ^ delaybuf_5_clk/X (sg13g2_buf_16)
   0.4518  1.7195 ^ u_gate_hist3.u_gate/GCLK (sg13g2_lgcp_1)
   0.8504  2.6206   library hold time
          -0.2412   slack (VIOLATED)

The changes below went into this run together.

=======================================  ==========================================================
Change                                   Reason
=======================================  ==========================================================
CAP_MARGIN and SLEW_MARGIN 45            repair at placement and global route leaves room for the
                                         coupling (Run 08, section 6)
``-no_insertion_delay`` in CTS_ARGS      no delay chain ahead of the memory branch
memory clock lead 0.8 ns (clock.tcl)     up to 1.05 ns of SRAM hold less about 0.35 ns of
                                         clock-to-output, and room for the A_DOUT read path
HOLD_SLACK_MARGIN 0.08 ns                0.03 ns left nothing at sign-off
repair on the routed lane's extraction   flow/lib/route_eco.tcl, after detailed routing, with
                                         sign-off's corner scaling of the nominal rules
=======================================  ==========================================================

The repair stage on the extraction was first tried on Run 05's routed
database. Its incremental detailed route stopped on a diagonal segment that
the router read back from its own wires at an off-grid pin:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1123.2, 0.42) end=(1122.72, 0.84), layer Metal2 on net res_data[5]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(396, 1002.12) end=(396.48, 1002.81), layer Metal2 on net u_gate_hist1.gated_clk

The second message came after the signal wires alone had been removed. The
stage now removes every signal and clock wire and routes again on the updated
guides. On Run 05's database it then took setup from -2.222 ns to -0.070 ns,
but left 37 slew and 23 capacitance violations and made hold worse (-0.323 ns
at ``u_hist0.u_macro/A_DIN[43]``), because nets changed by the repair lose
their extracted parasitics and are timed with wire load models (EST-0027).
The margins before routing are therefore the main fix, and the stage on the
extraction repairs what is left.

3. Results
==========

The flow's figures of this run are given below. Setup is at the slow corner
and hold at the fast one, with estimates up to global route and the
extraction from the repair stage on.

=============================  ========  ========  ========  ===============
Stage                          WNS (ns)  TNS (ns)  Hold WNS  Slew / cap
=============================  ========  ========  ========  ===============
placed (target -0.42)          -0.085    -2.66     --        --
clock tree                     -0.123    -11.73    -0.098    --
global route                   -0.125    -5.31     -0.035    --
routed, extracted, before ECO  -0.190    -13.30    +0.053    0 / 1
routed, after ECO (final)      -0.122    -0.24     +0.046    0 / 0
=============================  ========  ========  ========  ===============

The flow's last setup misses are the two clock gate enables of hist2 and hist3
from the scan_en port, timed at the functional period because the flow's SDC
leaves scan_en free. Sign-off holds scan_en at 0 in func and bist and times it
at 40 ns in shift. The memory gates were moved up their branch to latencies of
0.921 to 1.028 ns, against a register tree mean of 1.753 ns at the clock tree
stage. Design area was 1,183,319 um2, 55% of the core. The stage on the
extraction changed 104 nets and took 9.4 minutes, most of it in the second
detailed route.

Sign-off (``signoff run signoff/dru_lane.toml``) gave the figures below.

=================================  ====================  ==========================
Item                               Run 07                Run 10
=================================  ====================  ==========================
setup, slow corner, func and bist  -2.222 ns             +0.022 ns
hold, slow / typical / fast        -0.241 / -0.186 /     +0.291 / +0.133 / +0.046 ns
                                   -0.146 ns
slew and capacitance violations    66 and 47             0 and 0
register clock slew, typical       158.2 ps (1 pin)      340 ps (1 pin)
routing (router's own rules)       pass                  fail, Min_Area on Metal2 to
                                                         Metal4 (9,730), Metal2
                                                         spacing (3)
=================================  ====================  ==========================

DRC (main rules) found two Metal2 width and three Metal2 spacing markers, at
(98.71, 1405.33), (498.06, 802.63) and (960.87, 1717.57) um, the last where
the router's own check reports the spacing. Equivalence, crossings, gate
simulation, IR drop and LVS passed. The setup, hold, slew and capacitance
rows of the pending list failed as stale ("nothing fails under the pending
row"). The run ended as follows:

.. code-block:: text

   SIGNOFF FAIL dru_lane (not signed off): 23 passed; failed: routing, drc, slack, electrical; open: clocks, record; not applicable: frozen, rebuilt, levels, goals, faults

4. What Failed and the Next Fix
===============================

The routing rules, and most likely the DRC markers, failed because the
repair stage extracted the routed lane once more at its end, in the session whose database the route stage writes.
The tool notes it: "no wire has a patch: extract_parasitics drops them". The
stage now ends after its detailed route, and the final report reads the
result.

The clock slew miss is ``u_input.input_disparity_q[1]``, left by the tree on
the branch net ``clknet_7_0_0_clk`` whose buffer stands in channel A, 820 um
from the register. Four more registers hung on branch nets 200 to 780 um from
their buffers, one of them at 147 ps. The clock tree hook now moves every
register further than 150 um from its branch buffer to the nearest leaf net
with room under the fanout limit.

The lane's SDCs also lost their last exceptions in the next run: rst_n had a
hold false path and a maximum delay, although the top's synchronizer releases
it on clk, and the flow's SDC had a false path on test_mode, now set by case
analysis as in the sign-off modes.
