.. ============================================================================
.. runs.rst : implementation runs of both levels
.. ============================================================================

=====================
Implementation Runs
=====================

Each row below is one run of the flow, at the furthest stage that it
reached. Setup figures are at the slow corner, hold figures the worse of the
slow and fast corners. Figures before the clock tree use ideal clocks,
figures at the global route use its parasitics, and final figures the flow's
own extraction, read through a SPEF from Run 10 on. A dash marks a figure
that the stage does not give. Run 12 is a rebuild of both levels from an empty
build folder, and the records of Runs 11 and 12 are one file.

=====  =====  ==================  ========  ========  ========  ========  =====  ==========  ==========
Run    Level  Stage reached       WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC    Area (um2)  Record
=====  =====  ==================  ========  ========  ========  ========  =====  ==========  ==========
02     lane   placed              +0.080    0.00      --        --        --     --          Run 02
03     top    placed              +0.093    0.00      --        --        --     --          Run 03
04     lane   placed, scan        -0.064    -2.15     --        --        --     --          Run 04
04     lane   clock tree          +0.001    0.00      +0.031    --        --     --          Run 04
05     lane   GDS, first pass     +0.352    0.00      -0.569    0         0      1,181,673   Run 05
05     lane   global route        -0.027    -0.96     +0.032    0         --     --          Run 05
05     lane   GDS, second pass    +0.505    0.00      -0.451    0         0      1,177,468   Run 05
06     top    placed, scan        +0.015    0.00      --        --        --     --          Run 06
06     top    clock tree          +0.053    0.00      +0.030    --        --     --          Run 06
06     top    global route        +0.080    0.00      +0.029    0         --     --          Run 06
06     top    GDS                 +1.732    0.00      -0.066    0         0      8,706,902   Run 06
07     lane   sign-off            -2.222    -140.5    -0.241    --        --     --          Run 07
07     top    sign-off            +0.335    --        +0.040    --        --     --          Run 07
08     lane   GDS, re-timed       -2.222    -140.5    -0.241    --        --     --          Run 08
10     lane   placed              -0.085    -2.66     --        --        --     --          Run 10
10     lane   clock tree          -0.123    -11.73    -0.098    --        --     --          Run 10
10     lane   global route        -0.125    -5.31     -0.035    0         --     --          Run 10
10     lane   GDS, extracted      -0.122    -0.24     +0.046    0         0      1,183,319   Run 10
10     lane   sign-off            +0.022    0.00      +0.046    --        --     --          Run 10
11     lane   GDS (logs lost)     +0.004    0.00      +0.049    0         0      1,183,094   Run 11
12     lane   placed              -0.143    -12.62    --        --        --     --          Run 12
12     lane   clock tree          -0.166    -27.12    -0.094    --        --     --          Run 12
12     lane   global route        -0.173    -5.92     +0.002    0         --     --          Run 12
12     lane   GDS, extracted      +0.004    0.00      +0.049    0         0      1,183,094   Run 12
12     lane   sign-off            +0.045    0.00      +0.049    --        0      --          Run 12
12     top    placed              +0.233    0.00      --        --        --     --          Run 12
12     top    clock tree          -0.004    0.00      +0.081    --        --     --          Run 12
12     top    global route        +0.005    0.00      +0.082    0         --     --          Run 12
12     top    GDS, extracted      +0.159    0.00      +0.088    0         0      8,710,903   Run 12
12     top    sign-off            +0.161    0.00      +0.083    --        0      --          Run 12
12     unit   flat timing         +0.061    0.00      +0.049    --        --     --          Run 12
13     lane   placed              -0.058    -1.65     --        --        --     --          Run 13
13     lane   clock tree          -0.203    -7.44     -0.090    --        --     --          Run 13
13     lane   global route        -0.191    -0.52     -0.124    0         --     --          Run 13
13     lane   GDS, extracted      -2.788    -29.29    -0.006    0         0      1,183,767   Run 13
14     lane   placed              -0.011    -0.07     --        --        --     --          Run 13
14     lane   clock tree          -0.137    -9.31     -0.091    --        --     --          Run 13
14     lane   global route        -0.106    --        +0.081    0         --     --          Run 13
14     lane   sign-off            +0.359    0.00      -0.104    --        0      --          Run 13
15     lane   sign-off            +0.409    0.00      -0.018    --        0      --          Run 13
16     lane   GDS, extracted      -0.863    -167.44   +0.031    0         0      1,188,274   Run 13
16     lane   sign-off            +0.445    0.00      +0.003    --        0      --          Run 13
16     top    placed              +0.128    0.00      --        --        --     --          Run 13
16     top    clock tree          +0.022    0.00      +0.080    --        --     --          Run 13
16     top    global route        +0.004    0.00      +0.058    0         --     --          Run 13
16     top    GDS, extracted      +0.175    0.00      +0.077    0         0      9,270,139   Run 13
16     top    sign-off, no DRC    +0.211    0.00      +0.055    --        --     --          Run 13
16     unit   flat timing         +0.249    0.00      +0.031    --        --     --          Run 13
17     lane   placed              -0.038    -0.77     --        --        --     --          Run 17
17     lane   clock tree          -0.089    -7.57     -0.101    --        --     --          Run 17
17     lane   global route        -0.010    -0.06     -0.025    0         --     --          Run 17
17     lane   GDS, extracted      -0.127    -0.25     +0.054    0         0      1,189,671   Run 17
17     lane   sign-off            +0.149    0.00      +0.054    --        0      --          Run 17
17a    top    GDS, extracted      +0.219    0.00      +0.053    0         0      9,270,105   Run 17
17a    top    sign-off, stopped   --        --        --        --        --     --          Run 17
17     top    placed              -0.009    -0.01     --        --        --     --          Run 17
17     top    clock tree          +0.081    0.00      +0.078    --        --     --          Run 17
17     top    global route        +0.009    0.00      +0.069    0         --     --          Run 17
17     top    GDS, extracted      +0.245    0.00      +0.057    0         0      9,270,283   Run 17
17     top    sign-off            +0.192    0.00      +0.057    --        0      --          Run 17
17     unit   flat timing         +0.229    0.00      +0.053    --        --     --          Run 17
E1     top    GDS, extracted      -0.061    -0.06     +0.060    0         0      --          Run E1
E1     top    sign-off, no DRC    -0.061    -0.06     +0.060    --        --     --          Run E1
E2     top    GDS, extracted      +0.199    0.00      +0.061    0         0      --          Run E2
E2     top    sign-off            +0.199    0.00      +0.061    --        0      --          Run E2
E2     unit   flat timing         +0.078    0.00      +0.053    --        --     --          Run E2
18     lane   GDS, extracted      -0.127    -0.25     +0.054    0         0      1,189,671   Run 18
18     lane   sign-off            +0.149    0.00      +0.054    --        0      --          Run 18
18     top    GDS, extracted      +0.245    0.00      +0.057    0         0      9,270,283   Run 18
18     top    ECO, extracted      +0.199    0.00      +0.061    0         0      9,281,019   Run 18
18     top    ECO, sign-off       +0.199    0.00      +0.061    --        0      --          Run 18
18     unit   flat timing         +0.078    0.00      +0.053    --        --     --          Run 18
19     lane   placed, unchanged   -0.162    -6.21     --        --        --     --          Run 19
19     top    placed, unchanged   -0.636    -2.78     --        --        --     --          Run 19
19     lane   placed              -0.017    -0.13     --        --        --     --          Run 19
19     top    placed              +0.104    0.00      --        --        --     --          Run 19
19     lane   clock tree          -0.074    -5.16     --        --        --     --          Run 19
19     lane   global route        +0.005    0.00      --        --        --     --          Run 19
19     lane   GDS, extracted      -0.897    -73.80    +0.058    0         0      1,188,358   Run 19
20     lane   placed              -0.095    -1.29     --        --        --     --          Run 20
20     lane   clock tree          -0.033    -0.75     -0.120    --        --     --          Run 20
20     lane   global route        +0.004    0.00      -0.021    0         --     --          Run 20
20a    lane   GDS, extracted      -0.175    -0.89     +0.038    0         0      --          Run 20
20a    lane   sign-off            -0.231    -1.54     --        --        0      --          Run 20
20b    lane   GDS, extracted      -0.116    -0.13     +0.045    0         0      1,189,007   Run 20
20b    lane   sign-off            -0.116    -0.13     +0.057    --        0      --          Run 20
20     lane   GDS, extracted      +0.044    0.00      +0.054    0         0      1,189,176   Run 20
20     lane   sign-off            +0.046    0.00      +0.054    --        0      --          Run 20
20a    top    GDS, extracted      +0.223    0.00      +0.039    0         0      --          Run 20
20b    top    GDS, extracted      -0.195    -0.73     +0.105    0         0      --          Run 20
20c    top    GDS, extracted      +0.061    0.00      +0.104    0         0      9,285,792   Run 20
20c    top    sign-off, no DRC    +0.061    0.00      +0.050    --        --     --          Run 20
20c    unit   flat timing         -0.101    -0.42     +0.057    --        --     --          Run 20
20     top    placed              +0.069    0.00      --        --        --     --          Run 20
20     top    clock tree          -0.058    -0.06     +0.081    --        --     --          Run 20
20     top    global route        +0.059    0.00      +0.082    0         --     --          Run 20
20     top    GDS, extracted      +0.320    0.00      +0.056    0         0      9,277,854   Run 20
20     top    sign-off, no DRC    +0.344    0.00      +0.035    --        --     --          Run 20
20     unit   flat timing         +0.053    0.00      +0.030    --        --     --          Run 20
21a    lane   placed              -0.095    -1.29     --        --        --     --          Run 21
21a    lane   clock tree          -0.033    -0.75     -0.120    --        --     --          Run 21
21a    lane   global route        +0.004    0.00      -0.021    0         --     --          Run 21
21a    lane   GDS, extracted      -0.019    -0.02     +0.054    0         0      1,189,181   Run 21
21a    lane   sign-off            -0.019    -0.02     +0.056    --        0      --          Run 21
21a    top    placed              +0.159    0.00      --        --        --     --          Run 21
21a    top    clock tree          -0.016    -0.02     +0.080    --        --     --          Run 21
21a    top    global route        +0.196    0.00      +0.083    0         --     --          Run 21
21a    top    GDS, extracted      +0.357    0.00      +0.060    0         0      9,277,893   Run 21
21a    top    sign-off            +0.328    0.00      +0.070    --        0      --          Run 21
21a    unit   flat timing         -0.014    -0.05     +0.002    --        --     --          Run 21
21     lane   GDS, extracted      +0.036    0.00      +0.053    0         0      1,189,190   Run 21
21     lane   sign-off            +0.244    0.00      +0.058    --        0      --          Run 21
21     top    placed              +0.064    0.00      --        --        --     --          Run 21
21     top    clock tree          -0.011    -0.01     +0.080    --        --     --          Run 21
21     top    global route        +0.186    0.00      +0.081    0         --     --          Run 21
21     top    GDS, extracted      +0.391    0.00      +0.002    0         0      9,279,027   Run 21
21     top    sign-off, no DRC    +0.349    0.00      +0.028    --        --     --          Run 21
21     unit   flat timing         +0.510    0.00      +0.051    --        --     --          Run 21
22     lane   GDS, extracted      +0.036    0.00      +0.053    0         0      1,189,190   Run 22
22     lane   sign-off            +0.244    0.00      +0.058    --        0      --          Run 22
22     top    GDS, extracted      +0.391    0.00      +0.002    0         0      9,279,027   Run 22
22     top    sign-off, no DRC    +0.349    0.00      +0.028    --        --     --          Run 22
22     unit   flat timing         +0.510    0.00      +0.051    --        --     --          Run 22
23     lane   GDS, extracted      +0.036    0.00      +0.053    0         0      1,189,190   Run 23
23     lane   sign-off            +0.244    0.00      +0.058    --        0      --          Run 23
23     top    GDS, extracted      +0.391    0.00      +0.002    0         0      9,279,027   Run 23
23     top    sign-off            +0.349    0.00      +0.028    --        0      --          Run 23
23     unit   flat timing         +0.510    0.00      +0.051    --        --     --          Run 23
24     lane   GDS, extracted      +0.153    0.00      +0.041    0         0      1,200,645   Run 24
24     lane   sign-off, failed    +0.190    0.00      +0.041    --        0      --          Run 24
24     top    GDS, extracted      +0.503    0.00      +0.053    0         0      9,279,324   Run 24
25     lane   GDS, extracted      +0.157    0.00      +0.041    0         0      1,200,690   Run 24
25     lane   sign-off            +0.188    0.00      +0.041    --        0      --          Run 24
25     top    GDS, extracted      +0.475    0.00      +0.011    0         0      9,278,776   Run 24
25     unit   flat timing         +0.353    0.00      -0.068    --        --     --          Run 24
26     lane   GDS, extracted      +0.036    0.00      +0.053    0         0      1,189,190   Run 24
27     top    GDS, extracted      +0.218    0.00      +0.162    0         0      9,286,081   Run 24
27     top    sign-off, no DRC    +0.195    0.00      +0.162    --        0      --          Run 24
27     unit   flat timing         +0.218    0.00      +0.045    --        --     --          Run 24
28     lane   GDS, extracted      +0.157    0.00      +0.041    0         0      1,200,690   Run 28
28     lane   sign-off            +0.188    0.00      +0.041    --        0      --          Run 28
28     top    GDS, extracted      +0.218    0.00      +0.162    0         0      9,286,081   Run 28
28     top    sign-off            +0.195    0.00      +0.162    --        0      --          Run 28
28     unit   flat timing         +0.218    0.00      +0.045    --        --     --          Run 28
=====  =====  ==================  ========  ========  ========  ========  =====  ==========  ==========

From Run 13 on both levels stand at the outline at RTL freeze, and the
records of Runs 13 to 16 are one file. Runs 15 and 16 repeated only the lane's
routing and its repair stage on the placement and tree of Run 14. The lane's
flow figures of Runs 16 and 17 are the scan enable at the functional period,
which no sign-off mode times (Run 13, section 2). Run 17 is the rebuild from
a clean clone after the lane's reset fix, and 17a its first unit, whose
sign-off was stopped on a clock slew miss. Run E1 is ECO 1 on the routed
unit of Run 17, and Run E2 the same ECO with the slew limit of its repair
that closed setup. Run 18 is the release 1.1 build, made by make signoff as
one command from a clean clone: its lane and top repeat Run 17 and its ECO
repeats Run E2. Run 19 is the 130 MHz grade's trial at 7.692 ns
(make GRADE=130), first with release 1.1's sources unchanged and then with
the changes of its record. Its lane flow figures are the flow's own
constraints, which leave scan_en free. Run 20 lays out both levels again
from the sources with ECO 1's patch and three corrections. 20a is its first
lane, whose repair stage's hold repair cost the configuration snapshot paths
their setup, and the unit on that lane. 20b is the second lane, whose repair
stage left a weak fan-out driver, and the unit on it before the unit's hold
repair kept setup margin, and 20c that unit with the margin. Its rows
without a letter are its last lane and unit. Run 21 is the rebuild from a
clean clone: 21a at Run 20's commit, whose lane missed by 0.019 ns, and 21
the lane routed again from 21a's global route with the repair stage's fix,
and the unit on it. Run 22 is the rebuild from a clean clone with one
kernel width setting and the BIST enable path timed. Its databases of both
levels equal Run 21's from placement to the final database, so only its
final rows are listed; its unit's DRC had not ended when the record was
written, and the same DRC of Run 21's unit GDS, equal in geometry, passed.
Run 23 is the same rebuild run to its end, whose netlists and DEF files
equal Run 22's. Run 24 is the lane with antenna diodes at its SRAMs and the
unit on it, from a clean clone; its lane's sign-off missed the SRAM pin slew
on two pins, and the run was stopped before the unit's sign-off. Run 25 is its lane routed
again with the repair stage's fix, and the unit on it. Run 26 is Run 23's
lane rebuilt from its commit, on which the strict antenna check of the GDS
was shown to fail. Run 27 is the unit built again on Run 25's lane with a
hold margin of 0.2 ns in its repair stage, signed off but for the DRC, which
was not run. Run 25's unit row is its flow's; the sign-off of that unit is
given in the record. All four are recorded in runs/24_antenna_diodes.rst. Run 28 is one
``make signoff`` from a clean clone after Run 27, whose figures equal those
of Run 25's lane and Run 27's unit. The lane's placed utilization was 52.9% in Run 02 and
53.1% with scan in Run 04. The DRC column counts the detailed router's
markers. The area is the
flow's design area of the standard cells and macros, the lanes included at
the top. The sign-off TNS is the sum of the misses that the tool reports.
