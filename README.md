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

## Status: corrections to release 1.1, signed off

Release 1.1 is the last release. The main branch holds release 1.1 with the
corrections below. Both levels were laid out for the first three in Run 20
(runs/20_corrections.rst) and rebuilt from clean clones in Runs 21 to 23
(runs/23_signoff.rst). For the fourth, the antenna diodes at the lane's
SRAMs, the lane was laid out again in Runs 24 and 25 and the unit in Runs 25
and 27 (runs/24_antenna_diodes.rst). Run 28 (runs/28_signoff.rst) rebuilt
both levels with `make signoff` from a clean clone. It gave SIGNOFF PASS at
both levels, and the strict antenna checks of both GDS files and the own
checks of `make unit-checks` passed. No release has been made from the
corrections.

* The kernel width is one setting, dru_pkg::KERNEL_WIDTH, which the unit and
  its four lanes both read (specification, section 1). dru instantiates the
  lanes without a parameter, and the testbench overrides none. The define
  DRU_KERNEL_WIDTH builds another width: the own check kernel_sim builds the
  RTL at K = 7 and runs the workload_k7 case in CI.
* No constant is set on a BIST enable register in any mode. The whole enable
  path, from the BIST controller's enable register through each lane's
  enable register and its collars' pin register to the memory clock gates'
  enables, is timed at 8.474 ns in func and bist (specification, section 3),
  and the flat timing check reports each hop in its BIST group.
* The lane's result outputs are budgeted with the 0.3 pF that the strip gives
  them, so the lane's repair sizes their drivers (specification, section 9).
  The flat timing check fails on any slew, capacitance or fanout violator and
  reports the margins of the nets across the lane pins.
* An antenna diode (sg13g2_antennanp) stands beside each input of a
  hardened block and beside each gate that an output of the block drives:
  at the lane's five SRAMs, whose own wire behind each pin check_antennas
  does not see, and at the unit's four lanes. The own check antenna_gds
  (`make check-antenna-gds`) runs a strict copy of the kit's antenna deck
  on each level's GDS, in which a diode or driver counts only through the
  layers that join it to the net. signoff's antenna check is
  check_antennas, which sees of a macro only its LEF, so this check stands
  beside it.

ECO 1 (the FRAME packet's bin-center count, specification, section 12) is
no longer made on the routed unit of release 1.0. make applies its patch to a
copy of the sources (build/eco/src), and the unit is laid out from that copy.
The ECO's scripts, make targets (eco/eco.mk) and sign-off configuration
(signoff/dru_eco.toml) stay in the repository outside the build and CI. They
run at release 1.1's commit, ec0f1fa.

| Release | Design commit | Figures commit | Run | Change |
|---|---|---|---|---|
| 1.0 | 2a6ec58 | 75a2b67 | 17 | first release |
| 1.1 | ec0f1fa | 6bca66a | 18 | ECO 1: the FRAME packet's bin-center count |

Each release rebuilds with `make signoff` from a clean clone at its design
commit. Release 1.1's figures are in runs/18_release_1_1.rst.

![The unit routed with its four lanes](runs/img/dru_final.png)

The targets and what Run 28 measured are listed below. Sign-off figures are
from `signoff run` on each level and flow figures from the flow's own
reports.

| Target | Limit | Measured, Run 28 |
|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s (bench, workload) |
| Latency | at most 16 cycles | 14 cycles (bench, every run); 16 cycles at K = 7 (kernel_sim, workload_k7) |
| BIST length | at most 6,000 cycles | exactly 5,170 cycles |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,316 at K = 3 |
| Top cells, own logic | about 3,100 (corrected in the specification, section 1) | 3,440 synthesized, 3,199 logic cells (sign-off count) |
| Unit cells as placed, lanes and top | about 80,000 | 85,047 logic cells (sign-off count) |
| SRAMs as placed | 20 | 20 |
| Lane setup slack, sign-off, slow corner | at least 0 | +0.188 ns |
| Lane hold slack, sign-off | at least 0 | +0.134 ns (slow), +0.068 ns (typical), +0.041 ns (fast) |
| Lane slew, capacitance, fanout, clock slew | within Liberty and 150 ps | no violation, clock slew 46.6 ps, result outputs at 0.3 pF |
| Lane DRC (main rules) and LVS | clean | clean |
| Lane static IR drop | 1.5% | 0.081% (VDD), 0.076% (VSS) at 74.2 mW |
| Unit setup and hold, sign-off, lanes by their views | at least 0 | setup +0.195 ns (slow), hold +0.409 ns (slow), +0.301 ns (typical), +0.162 ns (fast) |
| Unit clock slew | 150 ps | 114.1 ps |
| Unit static IR drop, fed at the strap ends | 1.5% | 0.610% (VDD), 0.571% (VSS) at 309.5 mW |
| Unit DRC (main and extra rules) and LVS | clean | clean |
| Antenna ratios of the GDS, macros included (antenna_gds, strict copy of the kit's deck) | below 200 (metal), 20 (vias), no diode counted through a higher layer | lane 0 violations, unit 0 violations |
| Flat timing, both levels, every mode | slack at least 0 | setup +0.218 ns (slow), hold +0.146 ns (slow), +0.045 ns (fast); BIST enable path (setup at slow, hold at fast): into the lanes' enable registers +3.999 / +0.419 ns, into the collars' pin registers +7.430 / +0.167 ns, into the memory clock gates' enables +4.953 / +0.909 ns; into the lanes +0.590 / +0.260 ns, out of the lanes +0.679 / +0.115 ns |
| Lane utilization | 52% | 52.8% routed (floorplan check: 51% to 53%) |
| Lane outline | aspect 1 to 1.6 | 1228.32 x 1867.32 um, 1.52 |
| Unit outline | about 2.5:1 | 5093.28 x 2037.32 um, 2.50 |
| Channels between lanes | at most 40 um | 40 um |
| Scan chains | 4 per level within 10% | lane 4 x 779, top 4 x 196; all 20 shifted on the final netlists |
| Mutants caught, top | 85% and 70% | 100% (30 of 30) and 100% |
| Mutants caught, lane | 85% and 70% | 100% and 95% (85% by the unit's bench alone) |
| Coverage, lane | 90% lines and branches | 100% and 99.4% |
| Coverage, top | 90% lines and branches | 99.2% and 97.4% |

The exit criteria of the requirements are listed below with the check that
shows each, on the databases of Run 28.

| Exit criterion | Shown by | Result, Run 28 |
|---|---|---|
| Flat timing with extracted parasitics closes in func, bist and shift, at slow and fast | `make check-flat-timing` on both levels' sign-off SPEFs | PASS, setup +0.218 ns, hold +0.045 ns, each hop of the BIST enable path included; no net across the lane pins breaks a slew, capacitance or fanout limit (worst capacitance margin 0.190 pF) |
| The BIST run passes on the assembled netlist within 6,000 cycles and reports each of the 20 macros | `make check-bist-netlist` (a clean run and a planted fault) | PASS, 5,170 cycles in both runs; the planted-fault run ends with the expected fail bit |
| No BIST logic on any functional SRAM path | `make check-bist-isolation` | PASS, every functional pin of the lane's 5 macros, so of all 20 |
| Scan shift runs through all 20 chains, each within 10% of its level's mean | `make check-scan-shift`, floorplan check | PASS, 13,248 flops; 4 x 779 and 4 x 196 |
| Hand-off views built and checked | `make handoff`, `make handoff-check` | PASS: pin order of both levels, the lane LEF against the unit flow's abstract, LEF against netlist and GDS labels, Liberty per corner, each SDC read back |

What stands open:

* `signoff run --release` has been run on the lane (Run 22, SIGNOFF PASS) and
  not on the unit, and no release has been made from the corrections. The
  130 MHz grade is not signed off (below).

Known weaknesses, none of which a check fails: synthesis merges the BIST
collars' pin registers into one set per lane, which the specification's text
on the collars does not describe; one mutant of the lane (lane_input.sv:437)
survives the unit's bench, traced in the test plan, section 4; the only case
run at K = 7 is workload_k7, so the other cases run at the built width alone;
the GDS files differ from build to build in their time stamps, so a
rebuilt GDS is compared with a released one by strmcmp, not by its checksum;
the lane's routed utilization, 52.8%, is 0.2% below the top of the floorplan
check's band; the strict antenna check reports a violation by its rule,
place and ratio, not by net; and sign-off's verdict on one of the unit's
drawn mutants, mutant 20 (hist_slice.sv:209, u_lane2.u_slice0's prefix_sum
never reset), differed between two runs of the same draw. It survived in
Run 27 and was proved equivalent in Run 28. The cause has not been traced.

## The 130 MHz grade (release 2.0, in progress)

The 130 MHz grade carries 1920x1080 at 120 frames/s (248.8 Mpixel/s) in
release 1.1's slot, pin and cycle compatible with it (specification,
section 13). It is built from release 1.1's sources, ECO 1's patch applied,
with the files under grade_130/ in place of their originals, by
`make GRADE=130` into build/grade_130. Its sign-off configurations are
signoff/dru_lane_130.toml and signoff/dru_130.toml with the specification's
limits at 7.692 ns, and its bench is release 1.1's, every run with
+period_ns=7.692. `make signoff-130` builds and signs off the grade as
`make signoff` does the 118 MHz unit. Work on the grade was held while the
corrections above were made and signed off. Its copies of the constraints carry the
same BIST enable and result load changes.

The grade is not signed off, and release 2.0 has not been made. Run 19
(runs/19_grade_130_trial.rst) placed both levels at 7.692 ns and routed the
lane once. What stands:

| Item | State |
|---|---|
| Bench at 7.692 ns on the grade's sources, coverage, mutants | PASS at both levels: 251 Mpixel/s (limit 248.9), 14 cycles, 5,170 BIST cycles; lines 100%, branches 99.4% (lane) |
| Placement at 7.692 ns, slow corner, ideal clocks | lane -0.017 ns (flow constraints), unit +0.104 ns; every path group of section 11 positive |
| Timing changes | stripe admission and lane column counter from registers, lane budgets split again, result drivers for the top's 0.3 pF, column enable in eight copies per slice |
| First routed lane | -0.897 ns on the column enable's 15-buffer chain; with the enable copies the rerun's extraction before repair read -0.489 ns, on the hist2 and hist3 memory clock gates' enables (open) |
| Unit past placement, flat timing, own checks, DRC, hand-off, release runs | not run |

A mutant on the column counter's wrap (grade_130/rtl/lane/lane_input.sv,
line 149, in lane 3) survives, because every line of the bench begins with
a line start. The tests are locked for this job, so it stands as a listed
weakness.

## Building and testing

The tools are those of the machine: the `signoff` command (the project's
sign-off, which it does not carry), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in $PDK_ROOT and Python 3 with pytest.

The test command, which CI runs through .ci/run, is:

    make ci

It runs the model tests on the sources and on ECO 1's patched copy, checks
that the committed test cases are what the generator writes, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels (the
unit's on the patched copy), builds the RTL at K = 7 and runs the
workload_k7 case on it with the selftest of that check
(`make check-kernel-sim check-kernel-sim-selftest`), takes the lane through
global placement with its placement,
floorplan and supply checks, places the top with the lane's early views, and
runs `signoff run --early` on both placed databases, and the BIST isolation
and reset checks with their selftests. For the 130 MHz grade it runs the
same sign-off groups on dru_lane_130 and dru_130 and takes the grade's lane
through global placement with its checks and early sign-off.

Other targets: `make cases` regenerates tests/cases. `make place-lane`, then
`make cts-lane`, `make grt-lane`, `make route-lane`, `make finish-lane` and
`make views-lane` take the lane to GDS and its views, and the same stages
with `-top` take the unit. `make checks` runs the own netlist checks,
`make check-flat-timing` the flat timing, and `make pictures` and
`make pictures-final` draw the layout pictures. `make handoff` writes the
hand-off views of the unit and the lane into build/handoff and
`make handoff-check` checks them.
`make report-port-budgets` gives the worst slack of each port group.
`make signoff` rebuilds both levels from a clean checkout to GDS and their
views: the lane first, whose sign-off then runs beside the unit's stages,
then the unit's sign-off (signoff/dru.toml) and `make unit-checks`, which runs
the floorplan, IR feed point, netlist, hand-off and flat timing checks.
Beside the lane's sign-off it runs `make check-antenna-gds-lane`, and beside
the unit's `make check-antenna-gds-unit`, the strict antenna check of each
level's GDS (7 and 13 minutes on 4 threads in Run 28). In
Run 28, the last whole run of `make signoff`, on 8 threads, the lane took
23 minutes to GDS and its views, its sign-off 7 minutes, the unit
10 minutes to GDS and its hand-off views, and the unit's sign-off
3 h 53 min and the own checks after it 4 minutes, 4 h 30 min in all. The unit's
DRC took 3 h 47 min of its sign-off, nearly all of it in the extra rules'
latch-up part (LU.c and LU.c1), which runs flat on one thread.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, lane units, top units |
| tb/ | testbench and SRAM model with fault injection |
| model/ | Python reference model |
| tests/ | case generator, model tests, generated cases |
| constraints/ | SDC by level and mode (func, bist, shift) and the flow's SDC |
| flow/ | Tcl flow library, per-level setup, floorplan and power grid, checks |
| signoff/ | sign-off configurations and the specification's limits |
| handoff/ | the text views of the hand-off, generated, which sign-off compares with each rebuild; release 1.0's unit views in handoff/release_1.0 |
| eco/ | ECO 1's patch of the RTL, model, testbench and cases, which make applies to a copy of the sources; the ECO's faults and make targets, which run at release 1.1's commit |
| grade_130/ | the 130 MHz grade: its RTL, constraints and flow settings, which flow/sources.sh puts in place of their originals |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, review record, integration notes, test plan |
