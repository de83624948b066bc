.. ============================================================================
.. 18_release_1_1.rst : Run 18, the release 1.1 build
.. ============================================================================

=================================
Run 18: The Release 1.1 Build
=================================

1. Purpose
==========

Run 18 is the build that release 1.1 is signed off on. It was made from a
clean clone at commit ec0f1fa, with an empty build folder and an empty HOME,
by make signoff as one command on 8 threads. The lane's and the ECO'd unit's
signoff run --release were run beside it on the same build, each in its own
output folder. The run changed no file of the repository.

2. Sequence and Times
=====================

make signoff ran its steps in this order. Times are wall-clock on this
machine, from the files that each step wrote.

=============================================  ==========  ==========
Step                                           Start       Duration
=============================================  ==========  ==========
lane, synthesis to GDS and views               02:53       28 min
lane sign-off, beside the next row             03:21       11 min
release 1.0 unit to GDS, ECO 1, unit views     03:21       25 min
ECO'd unit sign-off                            03:46       4 h 54 min
own checks and hand-off (make unit-checks)     08:40       8 min
make signoff in all, exit 0                    02:53       5 h 54 min
=============================================  ==========  ==========

The lane's signoff run --release ran from 03:33 to 03:44 on 6 cores, and the
ECO'd unit's from 03:47 to 08:42, on 6 cores.

3. Release 1.0 Rebuilt
======================

The lane and the release 1.0 unit were rebuilt by the flow of release 1.0,
which the ECO leaves unchanged. Their netlists have the checksums of
release 1.0's hand-off manifest:

.. code-block:: text

   e9eef918533e1ae0d8f071a60687e441cf257b8ba7281f84268bf6697bc4af6c  dru_lane/base/6_final.v
   5181a1b045a783a873782c00dadd022799417a7757703f84b6b947a4330ab5f2  dru/base/6_final.v

The GDS checksums differ from the manifest's, because each GDS file carries
the time at which it was written. Run 17's GDS files were not on this
machine, so strmcmp could not be run against them in this run. The last
comparison by strmcmp was made in Run E2, at commit 9d3b2b2, whose
release 1.0 flow equals this commit's. The flow's own figures repeat Run
17's: the lane's routed design area is 1,189,671 um2 and its repair stage
started at -0.113 ns of setup and inserted 5 hold buffers, and the unit
buffered the same 6 far clock sinks.

The release 1.0 unit's sign-off (make signoff-unit-1.0) is not part of make
signoff. It was run on a copy of this build with every check but DRC, from a
working copy whose design, flow and sign-off files are those of commit
ec0f1fa, after its views had been written: 31
passed, the record check within 2% of Run 17's figures (setup +0.192 ns,
hold +0.057 ns, 307.19 mW, 843,930 um of wire against 843,932), and the
rebuilt check found its constraint views and pin order equal to those
committed under handoff/release_1.0. That run showed that
make signoff-unit-1.0 could not write the unit's constraint views after
make signoff, because they read the lane's Liberty from the views folder of
release 1.0, which only the lane's views step fills. The target now writes
both levels' views there (commit 01308a2).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PARTIAL dru (not signed off): 31 passed; not applicable: frozen, faults; not run: drc

4. ECO 1
========

The ECO repeated Run E2 line for line: 9 new leaf buffers, the chains at
197, 197, 196 and 194 flops, setup +0.199 ns and hold +0.061 ns on its last
extraction, 688 cells in eco_added.txt, 37 in eco_removed.txt and 864 nets
in eco_nets.txt.

.. code-block:: text

   ECO routed   setup   0.199 ns  hold   0.061 ns  slew 0  capacitance 0
   ECO routed: 864 nets open to repair (0 on near paths), 4709 held
   ECO routed: 36 cells of the start sized in place, 1 set back and held where the larger cell did not fit

make eco-picture on this build drew runs/img/dru_eco_strip.png byte for
byte as committed. The ECO'd unit's netlist has this checksum:

.. code-block:: text

   899da26ff7dacc64d84be9b295e119a9e266a228053e24d48ecd16d2d97dc932  dru/eco/6_final.v

5. Sign-off
===========

Every run gave SIGNOFF PASS. The runs of make signoff were made in the
clean clone, outside the project's parent folder, so their lock check had no
specification copy to compare with and was not applicable. The two release
runs were made from a second clone at the same commit, beside the project,
on the same build folder, and their lock checks passed.

.. code-block:: text

   SIGNOFF PASS dru_lane: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS dru_eco: 33 passed; not applicable: lock
   SIGNOFF PASS dru_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dru_eco: 34 passed

The first two lines are make signoff's, the last two the release runs'. The
first release run of the lane, from the clean clone, also gave SIGNOFF PASS
(30 passed, lock not applicable). The ECO'd unit's DRC with the main and
extra rules over the lanes in place found no marker in 17,553 s (make
signoff) and 17,592 s (release), nearly all of it in the latch-up part.
Both unit runs' figures equal Run E2's.

=======================================  ==============  ==============
Figure                                   Run E2          Run 18
=======================================  ==============  ==============
setup, slow corner                       +0.199 ns       +0.199 ns
hold, slow, typical, fast                +0.250, +0.144, +0.250, +0.144,
                                         +0.061 ns       +0.061 ns
clock slew                               118.5 ps        118.5 ps
static drop, VDD and VSS                 0.62%           0.616%, 0.579%
power, workload                          308.04 mW       308.04 mW
wire length                              940,762 um      940,762 um
mutants caught, all and control          --              100%, 100%
coverage, lines and branches             --              99.2%, 97.4%
logic cells of the top (sign-off count)  --              3,199
placed cells of the top, without fill    --              6,045
=======================================  ==============  ==============

The lane's release run caught 17 of 20 control mutants (85%) against 19 of
20 in make signoff's run, because a release run does not count the
lane-alone bench, as in Run 17.

6. Own Checks and Hand-off
==========================

make unit-checks passed on the ECO'd database and netlist with the lane of
this build: the floorplan check of both levels (outlines, keep-outs, macro
and lane places, pins in order, routing layers, chains of 4 x 779 and
197/197/196/194 flops), the IR feed points of signoff/dru_eco.toml,
make handoff and make handoff-check (pin order of both levels, the lane LEF
equal to the unit flow's abstract but for its antenna areas, LEF against
netlist and GDS labels, Liberty per corner, each SDC read back),
bist_isolation, reset_x, bist_netlist (5,170 cycles in both runs),
scan_shift (20 chains, 13,248 flops) and flat timing:

.. code-block:: text

   mode   corner    setup WNS     hold WNS     in setup      in hold    out setup     out hold
   func   slow          0.078        0.113        0.467        0.780        0.078        0.340
   func   fast          2.726        0.053        2.733        0.235        3.099        0.080
   shift  slow         18.371        0.221       18.371        0.781       25.604        0.339
   PASS flat_timing

bist gives the figures of func. The hand-off manifest of release 1.1 gives
these checksums:

.. code-block:: text

   dru/dru.gds            104d284d2902c033d359e7d3dfc60f36c67ec4d78aa90cf682fe721fa1eb367e
   dru/dru.v              899da26ff7dacc64d84be9b295e119a9e266a228053e24d48ecd16d2d97dc932
   dru_lane/dru_lane.gds  43642c8282574ce7644c4cdc918de3228022236e8f0ef10591e7500cee92b842
   dru_lane/dru_lane.v    e9eef918533e1ae0d8f071a60687e441cf257b8ba7281f84268bf6697bc4af6c

The unit's port budgets of release 1.1 were measured on a copy of this build
with make report-port-budgets on the ECO'd unit, and are given in the
integration notes, section 8.1.

7. Not Run
==========

The release 1.0 unit's DRC was not run on this build, and strmcmp was not
run against Run 17's GDS files, which were not on this machine. The kit's
density rules were not checked, as sign-off notes, because the flow draws no
metal fill. The lane's own runs leave out the extra DRC rules, which the
unit's runs apply to the lanes in place.
