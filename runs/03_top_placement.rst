.. ============================================================================
.. 03_top_placement.rst : top placed with four lane blocks
.. ============================================================================

==============================
Run 03: Top Global Placement
==============================

1. Purpose
==========

This run placed the top level dru with the four lanes as hardened blocks, from
the early LEF abstract and Liberty views of the placed lane (run 02), so that
the unit floorplan, the channels and the strip exist. The figures come from
the same clean clone of commit caed28a.

2. Results
==========

The top's own logic synthesized to 3,086 cells (2,873 without buffers, 718
flops), against 12,000 planned. The placed top measured as follows.

=================================================  =================
Figure                                             Value
=================================================  =================
die                                                4940 x 1980 um
lanes at (x, y)                                    (40 + 1230k, 150)
channels between lanes                             40 um, no cells
strip utilization                                  10.3%
setup worst slack, slow corner, ideal clocks       +0.093 ns
signal pins on their edges, in group order         212
=================================================  =================

The worst path runs from in0_valid through the frame boundary detector to the
load enable of the configuration snapshot, which must load with the
boundary's frame-start word (DRU Specification, section 4.1):

.. code-block:: text

   3.800    3.800 ^ input external delay
   0.788    4.981 ^ _3417_/Y (sg13g2_nor2b_2)
   ...
   0.310    7.763 v _4070_/X (sg13g2_mux2_1)
            7.763 v u_config_decoder.cfg_band_threshold[4]$_DFFE_PN0P_/D
   0.093   slack (MET)

3. Not checked
==============

Timing into the lanes rests on views of the placed lane before its clock
tree, so it is an estimate. The top's scan chains were not stitched.

.. image:: img/dru_place.png
