.. ============================================================================
.. 07_signoff_full.rst : first complete sign-off of both levels
.. ============================================================================

=========================================
Run 07: First Full Sign-off, Both Levels
=========================================

1. Purpose
==========

This run judged the routed lane (Run 05, second pass) and the routed unit
(Run 06) with every check of the sign-off tool in all three modes, to list
what stands between the first layout and sign-off. Each failing item is in
signoff/pending with its figure.

2. Lane
=======

The lane was run with ``signoff run signoff/dru_lane.toml --out
build/so_lane_full``. The first run was stopped after 21 minutes in two of
the kit's extra DRC rule sets, which run flat on one thread. The lane holds
over 10,000 cells, so the decks now run the main rules alone, as a release
does, and the lane was run again. The function, equivalence and layout checks
passed in both runs (bench, equiv, rtl, gatesim, coverage, mutants,
placement, routing, antenna, grid, ir, lvs). The second run ended as follows:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 488 s
   PASS  drc          3 of 3 items passed, 612 s
   SIGNOFF FAIL dru_lane (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

The lane drew 73.4 mW in the workload, on 426,960 um2 of cells and 1.45 m of
signal wire. Density was not checked. The failing checks are listed below
(crossings failed in the first run only).

===========  ===============================================================
Check        Result
===========  ===============================================================
crossings    the reset scheme needs two stages, and u_reset has one
electrical   66 pins over the slew limit at the slow corner (worst 4.17 ns
             against 2.51 ns), 47 over the capacitance limit (worst
             438.9 fF against 300 fF), SRAM A_BIST_WEN slew 0.746 ns
             against 0.476 ns at the typical corner
slack        setup -2.222 ns at the slow corner (228 of 7,024 endpoints),
             hold -0.241 ns (slow), -0.186 ns (typical) and -0.146 ns
             (fast), at the SRAM data inputs, in func and bist
clocks       one clock pin at 158.2 ps of slew at the typical corner
             (u_rows.read_data[45]), against 150 ps
record       runs/signoff.csv has no row for the lane
===========  ===============================================================

The crossing failure was a configuration matter. rst_n reaches the lane
already released by the unit's synchronizer on the same clock, and the lane
retimes it once, which the reset scheme cannot describe. The lane's entries
now use the scheme other with that reason, for all three modes, and
crossings passed in the second run.

The electrical and slack failures come from loads that sign-off's extraction
finds several times larger than the flow's (Run 05, section 5). The flow
repaired against its own figures and met them, so these paths were never
buffered.

3. Unit
=======

The unit was run with ``signoff run signoff/dru.toml --out
build/so_top_full`` while the lane's run was still in its decks, so drc, lvs,
power, ir and levels stopped for want of the lane's report. Timing passed in
every mode and corner (setup +0.335 ns, hold +0.040 ns), as did crossings,
equiv, rtl, gatesim, clocks, routing and antenna. The failing checks were as
follows.

===========  ===============================================================
Check        Result
===========  ===============================================================
structure    out1_packet, out2_packet and out3_packet are constant
electrical   one antenna diode input at 2.584 ns of slew (limit 2.507 ns)
             at the slow corner, six buffer outputs up to 708.6 fF (limit
             600 fF), u_stripe_input.pix_valid[3] at 350.7 fF (limit 300 fF)
record       runs/signoff.csv has no row for the unit
===========  ===============================================================

The constant outputs are by design, because status packets leave on stripe 0
alone (DRU Interface Specification, section 6.3), and are now listed under
[[allow]]. The unit's timing rests on the lane's views, which were written
from the flow's extraction and so carry its optimism.

The unit was run again once the lane's second run had ended. By the time of
this record it had passed structure, equiv, crossings, slack, clocks, grid,
power, ir (fed at the 48 VDD and 50 VSS strap ends), routing, antenna,
mutants and lvs, and failed electrical with the same items as above. Its drc
was still running the kit's extra rules, which the unit takes because its
own cells (the lanes aside) number under 10,000. The levels check will fail
while the lane's own run fails.

4. Not Checked
==============

The unit's drc and levels had no verdict when this record was written. The
scan chains were not shifted in simulation at either level. Density was not
checked.
