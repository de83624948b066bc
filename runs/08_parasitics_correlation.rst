.. ============================================================================
.. 08_parasitics_correlation.rst : flow and sign-off parasitics compared
.. ============================================================================

==============================================
Run 08: Parasitics of the Flow and of Sign-off
==============================================

1. Purpose
==========

The flow's final report gave the routed lane (Run 05, second pass) +0.505 ns
of setup at the slow corner, and sign-off gave the same layout -2.222 ns with
66 slew and 47 capacitance violations (Run 07). The clk port net read 32 fF
in the flow and 217 fF in sign-off. This run found the cause of the
difference and measured how far each of the flow's parasitic estimates lies
from sign-off's extraction.

2. Method
=========

No flow stage was run again. Every figure below comes from OpenROAD sessions
in a scratch folder on the lane's own databases, with the slow corner's
Liberty and the stage's own SDC, and clocks propagated. The sources of
parasitics were the following.

=====================  ========================================================
Source                 How it was obtained
=====================  ========================================================
global route estimate  5_1_grt.odb, the platform's layer values (setRC.tcl),
                       ``estimate_parasitics -global_routing``
clock tree estimate    4_cts.odb, ``estimate_parasitics -placement``, with the
                       platform's clock wire values and with
                       ``set_wire_rc -clock -layer Metal4`` of the tree hook
flow extraction        6_final.spef, which the flow writes with OpenRCX and the
                       platform's rules (rcx_patterns.rules)
sign-off extraction    build/so_lane_full/parasitics/slow_1p08V_125C.spef
=====================  ========================================================

The platform's rules file is a link to IHP_rcx_patterns.rules, and it is
identical to the rules file that sign-off reads from the PDK. Net totals were
read from the SPEF files (the estimates written with ``-spef_file``), and the
timing with ``report_parasitic_annotation``, ``report_net``,
``report_worst_slack`` and ``report_check_types``. The register tree latency
is the mean clock arrival over the 3,116 register clock pins, which is also
sign-off's figure.

3. Cause
========

The flow's timing report (flow/checks/timing_report.tcl) and the lane's
timing views (flow/lib/abstract.tcl) run ``extract_parasitics`` and then time
the design at once. OpenRCX keeps its result in the database and does not
annotate the timer. The timer only sees it after ``write_spef`` and
``read_spef``, which the flow's own final report does and these two scripts
do not. Every final figure and every view of the lane was therefore timed
with pin loads alone. The session on 6_final.odb shows it:

.. code-block:: text

   [INFO RCX-0045] Extract 25204 nets, 146829 rsegs, 146829 caps, 186258 ccs
   Found 25403 unannotated drivers.
   Net clk
    Pin capacitance: 0.03-0.03
    Wire capacitance: 0.00
   worst slack max 0.505

The same session without any parasitics gives exactly the same figures.
After the SPEF is read, the annotation is complete:

.. code-block:: text

   Found 201 unannotated drivers.
   Net clk
    Pin capacitance: 0.03-0.03
    Wire capacitance: 0.18-0.18
   worst slack max -1.344

Sign-off extracts with the same rules and then scales every capacitance to
the corner (1.12 at the slow corner, 0.88 at the fast one, 1.0 at the
typical one) through the SPEF's capacitance unit, and leaves resistance
unchanged. The flow's SPEF, scaled by ``adjust_rc`` in the same way, times
exactly as sign-off does. The timing of 6_final.odb with each source of
parasitics is given below.

============================================  ========  =========  ========  ==========  =========
Parasitics on 6_final.odb                     Setup     Setup TNS  Hold      Slew + cap  Register
                                              WNS (ns)  (ns)       WNS (ns)  violations  tree (ns)
============================================  ========  =========  ========  ==========  =========
none                                          +0.505    0.00       --        0           1.422
``extract_parasitics`` (flow's report)        +0.505    0.00       -0.451    0           1.422
6_final.spef read                             -1.344    -32.38     --        58          1.898
extracted, ``adjust_rc`` 1.12, written, read  -2.222    -140.53    -0.241    113         1.945
sign-off SPEF read                            -2.222    -140.53    -0.241    113         1.945
============================================  ========  =========  ========  ==========  =========

At the fast corner the same steps with a factor of 0.88 give a hold WNS of
-0.146 ns, equal to sign-off's, where the flow reported -0.179 ns. A figure of
about -1.9 ns on 6_final.spef from an earlier session was not reproduced, and
its settings are not known. The flow's own SPEF gives -1.344 ns here.

4. Nets Compared
================

The nets below are the clk port net, the worst capacitance violation, and
the overloaded nets of sign-off's worst setup path (u_input.arrive_center_q[33]
to u_slice2.mem_write_data[55]). Capacitance is the wire's total in fF
without pin loads, coupling included for the extractions, and resistance is
the sum of the net's resistors in ohms.

=======================  ============  =============  ============  =============  ============  =============
Net (driver)             Global route  Global route   Flow RCX      Flow RCX       Sign-off      Sign-off
                         C (fF)        R (ohm)        C (fF)        R (ohm)        C (fF)        R (ohm)
=======================  ============  =============  ============  =============  ============  =============
clk (port)               300.5         3,418          165.0         1,012          184.8         1,012
window_mask[0] (Q)       238.1         1,571          371.1         1,561          415.6         1,561
arrive_center_q[33] (Q)  172.8         1,119          282.5         1,190          316.4         1,190
_07447_ (_29210_/Y)      211.4         1,503          351.2         1,172          393.4         1,172
_08720_ (_30894_/Y)      149.4         886            180.1         751            201.8         751
net4619 (place4620/X)    154.1         909            190.0         860            212.9         860
clknet_7_19_0_clk_regs   137.7         824            223.8         879            250.6         879
=======================  ============  =============  ============  =============  ============  =============

The flow's final report saw none of these wire loads. With its pins, the
window_mask[0] net reads about 261 fF in the global route estimate, under the
300 fF limit, and 438.9 fF at sign-off.

The resistances agree within 30% between estimate and extraction on the
signal nets, so routed length and layers match and no unit is wrong. The
platform's values are per micron in the library's units (2.54 ohm/um and
0.169 fF/um on Metal2), and the estimated totals above correspond to routes
of about 0.9 to 1.4 mm. The difference is in capacitance per micron.
Coupling is 42% to 65% of each extracted signal net above, and the estimate
has no coupling term. Over all 23,636 signal nets the estimate is not low
on the whole, as the following figures show.

======================================  ============  ===========  ===========
Signal nets                             Global route  Flow RCX     Sign-off
======================================  ============  ===========  ===========
total capacitance                       256.0 pF      209.7 pF     234.8 pF
total resistance                        2,967 kohm    3,738 kohm   3,738 kohm
median of extracted / estimated C       --            0.55         0.61
nets over 150 fF extracted              --            223          250
median ratio on those nets              --            1.34         1.50
======================================  ============  ===========  ===========

Short nets are estimated high and long nets, which carry the most coupling,
low. The repairs act on the long nets, so a uniform scale of the layer values
would not correct them without making every short net heavier still.

5. Clock Tree Estimate
======================

The clock figures of the table below are the 718 clock nets and the mean
register latency.

===================================  ==========  ============  =========
Source                               Clock C     Clock R       Register
                                     (pF)        (kohm)        tree (ns)
===================================  ==========  ============  =========
tree, platform clock wire values     15.69       244           2.154
tree, ``-layer Metal4`` (hook)       17.02       134           1.863
global route estimate                20.53       233           2.450
flow extraction                      17.30       263           1.898
sign-off extraction                  19.38       263           1.945
===================================  ==========  ============  =========

The Metal4 setting gives the clock wires half the extracted resistance,
but its latency is only 0.08 ns short of sign-off's, where the platform's
values are 0.21 ns long. It does not make the clock estimate too small. The
hook's comment gives its reason as the 1.35 ns of the unannotated report,
which was never a latency on real loads.

6. Repair Steps
===============

The repairs of the flow (repair_design and repair_timing at placement,
after the tree and at global route) all use ``estimate_parasitics``
with the platform's layer and wire values, and none of them uses the
extraction. The repair after detailed routing that was tried in Run 05 timed
the routed lane in the same way as the final report (worst slack max 0.35,
min -0.57 in its log), so it repaired against pin loads as well.

The long nets that sign-off finds overloaded were below their limits in the
estimate, so the flow had nothing to repair. To size a margin, a copy of
4_cts.odb was routed globally in the scratch folder with the project's layer
settings, and repair_design was run with the stock margins and with
``-cap_margin 45 -slew_margin 45`` (repair_timing was not run). The figures
after repair_design follow.

=============================================  ===========  ===========
Global route, repair_design only               Stock        Margins 45%
=============================================  ===========  ===========
slew violations found                          27           291
capacitance violations found                   3            76
buffers inserted, cells resized                30, 1        321, 41
area added                                     0.1%         0.4%
setup WNS (estimate)                           -0.429 ns    -0.429 ns
setup TNS (estimate)                           -72.68 ns    -56.70 ns
sign-off slew pins at 55% of limit or less     20 of 66     66 of 66
sign-off capacitance pins at 55% or less       1 of 47      47 of 47
=============================================  ===========  ===========

On these pins sign-off's figure is a median 1.65 times and at most 2.06
times the flow's global route estimate (5_1_grt.odb), for slew and
capacitance alike. A margin of 45% stands for a factor of 1.82, so it does
not cover the worst ratios by itself, and the repaired nets must still be
confirmed on extraction. The net of arrive_center_q[33] went from 190 fF in the
flow's global route to 62 fF, and the register driving window_mask[0] was sized up to
sg13g2_sdfrbpq_2, whose limit is 600 fF. The stock run reproduces the flow's own repair (29 slew and 2
capacitance violations, 30 buffers in its log).

7. Recommended Fix
==================

The timing report and the views must read what was extracted. In the default
branch of flow/checks/timing_report.tcl, and in the routed branch of
flow/lib/abstract.tcl (with ``$::env(ABSTRACT_CORNER)`` for the corner), the
extraction becomes the following.

.. code-block:: tcl

   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
   adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
   write_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
   read_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef

This was shown on 6_final.odb at the slow and fast corners (section 3), where
it equals sign-off to the picosecond. Run 05's final figures and the lane's
views must be written again with it, and the unit's flow timing (Run 06)
read again on the new views.

The repairs need margins for the coupling that the estimate leaves out. In
flow/dru_lane/config.mk:

.. code-block:: make

   export CAP_MARGIN  = 45
   export SLEW_MARGIN = 45

The flow passes them to repair_design at placement and at global route. The tree hook's Metal4 setting
can stay, with its comment corrected to the figures of section 5.

8. Not Checked
==============

The margins were shown at global route with repair_design alone. Neither a
repair_timing nor a detailed route and extraction of the repaired lane was
run, so whether setup closes at sign-off with them is open, and the earlier
stages' repairs with the margins were not tried. The typical corner was not
compared. The 201 drivers left unannotated after read_spef were not
identified, and the same count appears with sign-off's SPEF. The unit was not
examined in this run.
