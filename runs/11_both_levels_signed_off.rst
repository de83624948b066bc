.. ============================================================================
.. 11_both_levels_signed_off.rst : rebuild of both levels and sign-off
.. ============================================================================

====================================================
Runs 11 and 12: Both Levels Rebuilt, Lane Signed Off
====================================================

1. Purpose
==========

Run 11 took the lane through the flow of commit 284de00, with the fixes that
Run 10 called for: the repair stage no longer extracts at its end, registers
far from their branch buffer are moved to a leaf net, and the lane SDCs lost
their rst_n and test_mode exceptions. Its logs were lost with the machine
before they were recorded. Run 12 rebuilt both levels from an empty build
folder at commit 5bdbf54, with 8 threads, and took each through a
sign-off run with ``--record``. Every flow figure of the lane that Run 11 had
printed (placement, tree, global route, repair stage and final slack, design
area) came out the same in Run 12. No RTL was changed.

2. Lane
=======

The clock tree hook put the five memory clock gates at 1.013 to 1.121 ns
against a register tree mean of 1.752 ns at the slow corner, and moved three
registers to leaf nets:

.. code-block:: text

   Register tree mean latency at slow: 1.752 ns, macro target 0.952 ns
   Memory clock gate u_gate_hist3.u_gate on clknet_2_2_0_clk: macro latency 2.024 ns, then 1.121 ns
   Registers moved to leaf nets: 3

The repair stage on the routed extraction started from the figures below and
changed 233 nets in 7.5 minutes. The final routed lane had no router marker.

.. code-block:: text

   ECO before setup   -0.521 ns  TNS   -38.111 ns  hold   -0.069 ns  slew    0  capacitance    0
   ECO nets changed: 233
   Design area 1183094 um^2 55% utilization.

The flow's figures of the lane are given below, setup at the slow corner and
hold at the fast one.

=============================  ========  ========  ========
Stage                          WNS (ns)  TNS (ns)  Hold WNS
=============================  ========  ========  ========
placed (target -0.42)          -0.143    -12.62    --
clock tree                     -0.166    -27.12    -0.094
global route                   -0.173    -5.92     +0.002
routed, before repair stage    -0.521    -38.11    -0.069
final                          +0.004    0.00      +0.049
=============================  ========  ========  ========

``signoff run signoff/dru_lane.toml --record`` passed every check in 9
minutes:

.. code-block:: text

   SIGNOFF PASS dru_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==============================  =====================  ==========================
Item                            Run 10                 Run 12
==============================  =====================  ==========================
setup, slow corner              +0.022 ns              +0.045 ns
hold, slow / typical / fast     +0.291 / +0.133 /      +0.183 / +0.096 / +0.049 ns
                                +0.046 ns
register clock slew, typical    340 ps (1 pin)         42.7 ps
port skew, slow corner          --                     0.377 ns (limit 0.5)
routing rules                   Min_Area 9,730,        0 violations
                                spacing 3
DRC (main rules)                5 markers (Metal2)     0
IR drop, VSS / VDD              --                     0.082% / 0.050%
==============================  =====================  ==========================

LVS, equivalence, crossings, gate simulation, coverage (100% of lines and
99.4% of branches) and mutants (90% and 70%) passed as well. The kit's extra
DRC rules are not run on the lane (``decks.extra_rules = false``).

3. Unit
=======

The unit was rebuilt on the lane's final views in 8 minutes. Its repair stage
started at -0.087 ns and changed 9 nets.

=============================  ========  ========  ========
Stage                          WNS (ns)  TNS (ns)  Hold WNS
=============================  ========  ========  ========
placed                         +0.233    0.00      --
clock tree                     -0.004    0.00      +0.081
global route                   +0.005    0.00      +0.082
final                          +0.159    0.00      +0.088
=============================  ========  ========  ========

``signoff run signoff/dru.toml --record`` timed the unit with the lanes by
their Liberty views. It gave the figures below before its DRC step.

================================  ==========================================
Item                              Run 12
================================  ==========================================
setup, slow corner                +0.161 ns
hold, slow / typical / fast       +0.223 / +0.162 / +0.083 ns
IR drop at the strap ends         0.61% (VDD), 0.57% (VSS)
LVS, routing, antenna, equiv,     pass
crossings, gate simulation
slew and capacitance              no violation; the run failed the two
                                  pending rows of Run 07 as stale
================================  ==========================================

The DRC step ran the kit's main rules and its extra rules in six parts. The
main rules and five parts found no marker in 2 to 20 minutes each. The sixth
part holds only the latch-up rules LU.c and LU.c1, which the tool runs flat
on one thread over the whole unit, the four lanes included. It found no
marker either, and the DRC step took 13,704 s (3.8 hours). The unit cannot
leave the extra rules out, because its own cells are fewer than 10,000.

The run passed every check and failed on three rows of the pending list that
had nothing left under them: the unit's old slew and capacitance rows, the
levels row (the lane's own run now passes) and the record row, whose figures
the run wrote.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13704 s
   fail pending/*: nothing fails under the pending row dru:levels: remove the row
   SIGNOFF FAIL dru (not signed off): 28 passed; failed: electrical, levels, record; not applicable: frozen, rebuilt, faults

The rows are removed and the unit's 16 figures are committed in
runs/signoff.csv. No complete run of the unit has been made with them yet.

4. Flat Timing
==============

The first flat timing run on these netlists failed on hold across the lane
boundary:

.. code-block:: text

   func   slow          0.061        0.000       -0.287       -5.470        1.064       -0.287
   func slow: 795 unannotated and 389 partly annotated drivers

The worst path ran from ``u_lane2/u_output.res_data[9]`` to the realignment
register ``u_lane_realign.g_lane[2].tail_q[9]``. The lane's output buffer
drove 8 fF in the flat session, against 70 fF when the lane was timed alone
with the same SPEF and a 15 fF load. The check read the lane SPEF under each
instance path and the top's SPEF at the top. A net that crosses a lane pin is
one net of the flat netlist, and the timer used only one of its two parts, so
the 389 drivers at the lane pins (the clock input among them) were timed
without the wire on the other side of the pin. The hold miss came from that
missing load, not from the layout.

The check now writes one SPEF of both levels for each corner. Each lane net
is placed under its instance path, and each net across a lane pin is written
once under its top name, with the two parts joined at a node where the pin
was. With the 528 lane pins joined, no driver is partly annotated and every
mode passes. The 795 unannotated drivers are the clock tree's dummy loads
(``clkload*``), whose outputs are open.

======  ======  =========  =========  ===========  ==========
Mode    Corner  Setup WNS  Hold WNS   Cross setup  Cross hold
======  ======  =========  =========  ===========  ==========
func    slow    +0.061     +0.183     +0.693       +0.303
func    fast    +2.764     +0.049     +2.797       +0.119
bist    slow    +0.061     +0.183     +0.693       +0.303
bist    fast    +2.764     +0.049     +2.797       +0.119
shift   slow    +17.952    +0.196     +17.952      +0.304
shift   fast    +24.896    +0.056     +24.896      +0.119
======  ======  =========  =========  ===========  ==========

The check fails when a driver is left partly annotated. It was seen to fail
once on a lane SPEF without the net of ``res_data[9]``:

.. code-block:: text

   func slow: 795 unannotated and 4 partly annotated drivers, 0 slew, capacitance and fanout violators (not judged here)
   ERROR: func slow 4 drivers partly annotated in the SPEF of both levels
   FAIL flat_timing

5. Own Checks
=============

The own checks ran on the final netlists of both levels (``make checks`` with
the 6_final netlists, and the floorplan check on the routed databases).

==============  ======================================================
Check           Result
==============  ======================================================
bist_isolation  pass, every functional pin of the 5 macros
reset_x         pass, outputs known in all 47 samples
bist_netlist    pass, 5,170 cycles in the BIST and planted-fault runs
scan_shift      pass, 20 chains, 13,182 flops (top 180/180/179/179,
                lane 4 x 779)
floorplan       pass, lane 55.4% routed, unit 13.0% (strip)
flat_timing     pass, see section 4
==============  ======================================================

6. Rebuild From a Clean Checkout
================================

``make signoff`` ran on a fresh clone of commit 10bd669 with an empty
environment and build folder. The lane's final database and netlist and the
unit's final database and netlist came out byte for byte the same as those of
Run 12, and ``strmcmp`` found no difference between the two lane GDS files,
whose bytes differ only in their time stamps. The clone had no recorded
figures, because runs/signoff.csv was not yet committed, so the lane's run
failed its record check alone. The clone was moved on to commit 03441e1,
which adds the recorded figures, the pending list and documents only, and the
lane's sign-off was run again there:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dru_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The lock check is not applicable in a clone outside the project's folder,
where the locked limits cannot be found. The unit's sign-off in the clone had
passed every check up to its DRC, and had reached the latch-up part of it,
when this record was written. Its pending list still held the record row, so
it cannot end better than SIGNOFF OPEN.

7. Open Points
==============

The lane's routed utilization is 55.4%, against the 52% of the
specification. The outline that gives 52% is derived in the specification
(section 7.3) and has not been built. The unit's clock tree balances its
registers against the lanes' largest insertion delay from their views
(2.14 ns at the slow corner), so the top registers are clocked about 1.1 ns
after the lane output registers. Flat timing passes with it, at +0.119 ns
across the boundary at the fast corner.
