.. ============================================================================
.. 02_lane_placement.rst : lane placed on its floorplan at 8.474 ns
.. ============================================================================

===============================
Run 02: Lane Global Placement
===============================

1. Purpose
==========

This run took the full lane (K = 3) from synthesis through global and
detailed placement on the floorplan of the DRU Specification, section 7.2, at
8.474 ns, to judge the RTL's long paths before the clock tree. It is the run
that `make ci-flow` repeats. The figures below come from a clean clone of
commit caed28a, built by .ci/run.

2. Results
==========

The first synthesis of the lane gave the cells below (flow/checks/cell_count.py
on the flow's synthesis report).

==========================  ========
Cells                       Count
==========================  ========
total                       21,336
macros                      5
flops                       3,116
buffers                     855
logic                       17,358
total without buffers       20,481
==========================  ========

Every flop was replaced by a scan flop before the power grid. The placed lane
measured as follows.

=================================================  =================
Figure                                             Value
=================================================  =================
setup worst slack, slow corner, ideal clocks       +0.080 ns
setup total negative slack                         0.00 ns
utilization (macros and cells over the core)       52.9%
check_placement, macros, check_power_grid          clean
unconstrained endpoints, every mode                0
=================================================  =================

The worst path runs from the pix_valid port, whose input delay is the top's
60% of the period (5.08 ns), through a buffer tree of 40 loads into the enables
of the lane input registers:

.. code-block:: text

   5.084    5.084 ^ input external delay
   0.006    5.090 ^ pix_valid (in)
   0.691    5.782 ^ input720/X (sg13g2_buf_1)
   0.698    6.480 ^ place6515/X (sg13g2_buf_1)
   ...
   0.094    7.782 ^ u_input.input_disparity_q[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   0.080   slack (MET)

3. Decision
===========

The lane is within the placement target of -0.42 ns with 0.5 ns to spare, so
no RTL change was made for this run. The pix_valid fan-out is the first
candidate if the clock tree or routing take the margin: the input data
registers can load without an enable and be qualified by the registered valid.

4. Not checked
==============

The scan chains were not stitched, clocks were ideal and no parasitics were
extracted. Hold was not judged.

.. image:: img/dru_lane_place.png
