# DRU: Disparity Refinement Unit

The DRU refines the 1920x1080 depth stream of a stereo depth camera at
100 frames/s, between the stereo matcher and the depth formatter. Four
identical lane partitions (dru_lane) each refine one overlapping column
stripe with a 32-bin, two-band weighted histogram median over a 3x5 kernel
and fill holes from the nearest valid pixel. The top level (dru) decodes
configuration packets, realigns the lanes, counts invalid and filled pixels,
returns status packets and runs a March C- BIST over the 20 SRAM macros. It is
built in IHP SG13G2 at 118 MHz (8.474 ns), with mux-D scan.

The specification is doc/specification.rst, with the ports, packets and
registers in doc/interface.rst, the review record in doc/design_review.rst,
the integration notes in doc/integration.rst, the BIST and scan note in
doc/bist_scan.rst and the test plan in doc/verification.rst.

## Status

The RTL of both levels is complete at full size and was frozen at commit
408387c (specification, section 11). From then on an RTL change needs a
reason from a report, a review or a failing test, and none was made. Both
levels were rebuilt at the outline at RTL freeze (specification, section
7.3): the lane at 1228.32 x 1867.32 um, where its routed cells and macros
fill 52.3% of the core, and the unit at 5093.28 x 2037.32 um (Runs 13 to 16,
runs/13_outline_at_rtl_freeze.rst).

The lane is signed off: its `signoff run --record` on Run 16 gave SIGNOFF
PASS in all three modes. The unit is **not signed off**. Its sign-off run on
Run 16 passed every check that it ran, LVS, IR, timing and the lane's level
among them, and failed only `record`, because the recorded unit figures are
those of Run 12 at the earlier outline. DRC was left out of that run, since
its extra rules take about four hours. A DRC-only run on the same GDS had
found no marker in its finished parts (the main rules and five of the six
extra parts) when these figures were committed, but its latch-up part was
still running, so it has no verdict. A complete
`signoff run --record` of the unit at this outline is the open item. The
project's own checks and the hand-off checks pass on the final databases of
Run 16, flat timing included. Both levels rebuilt from a clean clone are
byte-identical to Run 16. Open items stand in signoff/pending with their
figures.

![The unit routed with its four lanes](runs/img/dru_final.png)

The targets and the measured results are listed below. Sign-off figures are
from `signoff run` on Run 16 at commit 379f428, flow figures from the flow's
own reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s | bench, workload |
| Latency | at most 16 cycles | 14 cycles | bench, every run |
| BIST length | at most 6,000 cycles | exactly 5,170 cycles | bench, bist |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found | bench, bist_fault and bist_all |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,331 at K = 3 | runs 01 and 16 |
| Top cells, own logic | about 3,100 (first planned 12,000, corrected in the specification, section 1) | 3,086 | run 03 |
| Unit cells as placed, lanes and top | about 80,000 | 84,763 logic cells (sign-off count), 108,647 placed standard cells with clock tree, repair and antenna cells, without fill | run 16 |
| SRAMs as placed | 20 | 20 | run 16 |
| Lane setup slack, sign-off, slow corner | at least 0 | +0.445 ns | run 16 |
| Lane hold slack, sign-off | at least 0 | +0.088 ns (slow), +0.049 ns (typical), +0.003 ns (fast) | run 16 |
| Lane slew, capacitance, fanout, clock slew | within Liberty and 150 ps | no violation, clock slew 42.2 ps | run 16 |
| Lane DRC (main rules) and LVS | clean | clean | run 16 |
| Lane static IR drop | 1.5% | 0.091% (VDD), 0.075% (VSS), fed at its TopMetal1 pins | run 16 |
| Unit setup and hold, sign-off, lanes by their views | at least 0 | setup +0.211 ns (slow), hold +0.250 ns (slow), +0.129 ns (typical), +0.055 ns (fast) | run 16 |
| Unit static IR drop, fed at the strap ends | 1.5% | 0.610% (VDD), 0.564% (VSS) | run 16 |
| Unit DRC (main and extra rules) and LVS | clean | LVS clean; DRC without a verdict at this outline: no marker in the main rules and five of six extra parts, the latch-up part unfinished (all clean in run 12) | run 16 |
| Flat timing, both levels, every mode | slack at least 0 | setup +0.249 ns (slow), hold +0.087 ns (slow) and +0.031 ns (fast); into the lanes +0.962 / +0.223 ns, out of the lanes +0.249 / +0.415 ns | run 16 |
| Lane utilization | 52% | 52.3% routed | run 16 |
| Lane outline | aspect 1 to 1.6 | 1228.32 x 1867.32 um, 1.52 | run 16 |
| Unit outline | about 2.5:1 | 5093.28 x 2037.32 um, 2.50 | run 16 |
| Channels between lanes | at most 40 um | 40 um | run 16 |
| Scan chains | 4 per level within 10% | lane 4 x 779, top 180/180/179/179; all 20 shifted on the final netlists | run 16 |
| Mutants caught, top | 85% and 70% | 96.7% and 100% | signoff mutants, run 16 |
| Mutants caught, lane | 85% and 70% | 100% and 95% (85% without the lane-alone bench) | signoff mutants, run 16 |
| Coverage, lane | 90% lines and branches | 100% and 99.4% | signoff coverage |
| Coverage, top | 90% lines and branches | 99.2% and 97.4% | signoff coverage |

The exit criteria of the requirements are listed below with the check that
shows each. The results are from the build of Run 16, not yet from one clean
rebuild of the whole project.

| Exit criterion | Shown by | Result, run 16 |
|---|---|---|
| Flat timing with extracted parasitics closes in func, bist and shift, at slow and fast | `make check-flat-timing` on both levels' sign-off SPEFs | PASS, setup +0.249 ns, hold +0.031 ns |
| The BIST run passes on the assembled netlist within 6,000 cycles and reports each of the 20 macros | `make check-bist-netlist` (a clean run and a planted fault) | PASS, 5,170 cycles in both runs; the planted-fault run ends with the expected fail bit |
| No BIST logic on any functional SRAM path | `make check-bist-isolation` | PASS, every functional pin of the lane's 5 macros, so of all 20 |
| Scan shift runs through all 20 chains, each within 10% of its level's mean | `make check-scan-shift`, floorplan check | PASS, 13,182 flops; 4 x 779 and 180/180/179/179 |

The project's own checks are in checks/. On the final netlists of Run 16 the
BIST isolation, reset, netlist BIST (5,170 cycles, a result per macro), scan
shift (all 20 chains), floorplan, IR feed point and flat timing checks pass,
and so do the hand-off checks (pin order, LEF, Liberty and SDC). Flat timing
reads one SPEF of both levels, in which every net across a lane pin is joined
from its two extractions. The lane-alone bench's early_frame run failed on the
RTL of Run 16. The lane's stripe geometry registers were changed for it (test
plan, section 4), and the levels are being rebuilt on that RTL.

## Building and testing

The tools are those of the machine: the `signoff` command (the project's
sign-off, which it does not carry), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in $PDK_ROOT and Python 3 with pytest.

The test command, which CI runs through .ci/run, is:

    make ci

It runs the model tests, checks that the committed test cases are what the
generator writes, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the lane through global placement with its placement,
floorplan and supply checks, places the top with the lane's early views, and
runs `signoff run --early` on both placed databases, and the BIST isolation
and reset checks with their selftests.

Other targets: `make cases` regenerates tests/cases. `make place-lane`, then
`make cts-lane`, `make grt-lane`, `make route-lane`, `make finish-lane` and
`make views-lane` take the lane to GDS and its views, and the same stages
with `-top` take the unit. `make checks` runs the own netlist checks,
`make check-flat-timing` the flat timing, and `make pictures` and
`make pictures-final` draw the layout pictures. `make handoff` writes the
hand-off views into build/handoff and `make handoff-check` checks them.
`make report-port-budgets` gives the worst slack of each port group.
`make signoff` rebuilds both levels from a clean checkout to GDS and their
views, writes the text views that sign-off compares, runs `signoff run` on
the lane and then the unit, and runs the floorplan, IR feed point, netlist,
hand-off and flat timing checks on the final databases. On 8 threads the lane
took about 25 minutes to GDS, its views 3, the unit 15 and the lane's
sign-off 12. The unit's sign-off is
most of the run, since its DRC took 3.8 hours, nearly all of it in the extra
rules' latch-up part (LU.c and LU.c1), which runs flat on one thread.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, lane units, top units |
| tb/ | testbench, SRAM model with fault injection, open bench items |
| model/ | Python reference model |
| tests/ | case generator, model tests, generated cases |
| constraints/ | SDC by level and mode (func, bist, shift) and the flow's SDC |
| flow/ | Tcl flow library, per-level setup, floorplan and power grid, checks |
| signoff/ | sign-off configurations, the specification's limits, open items |
| handoff/ | the text views of the hand-off, generated, which sign-off compares with each rebuild |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, review record, integration notes, test plan |
