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

## Status: Release 1.1

This is release 1.1 of the DRU, which is release 1.0 with ECO 1 applied on
its routed unit. ECO 1 adds the bin-center count to the FRAME packet (DRU
Interface Specification, section 6.3) as a scripted ECO on the routed unit
of release 1.0 (specification, section 12). The change is one patch in eco/,
which make applies to a copy of the sources, so release 1.0's sources and
flow are unchanged. Releases are named by their commits in the table below.

| Release | Design commit | Figures commit | Run | Change |
|---|---|---|---|---|
| 1.0 | 2a6ec58 | 75a2b67 | 17 | first release |
| 1.1 | ec0f1fa | 6bca66a | 18 | ECO 1: the FRAME packet's bin-center count |

Release 1.1's figures come from Run 18 (runs/18_release_1_1.rst). A clean
clone at commit ec0f1fa, with an empty build folder and an empty HOME, ran
`make signoff` as one command on 8 threads, and it passed (exit 0) in 5 h 54 min.
It rebuilt the lane and release 1.0's unit, whose netlists have the
checksums of release 1.0's hand-off manifest, made ECO 1 on that unit and
signed off the lane and the ECO'd unit. Both gave SIGNOFF PASS, the unit's
run with the kit's main and extra DRC rules over the lanes in place, and
the own checks and the hand-off checks passed on the ECO'd unit.
`signoff run --release` on the lane and on the ECO'd unit, each in its own
output folder on the same build, gave SIGNOFF PASS too (31 and 34 passed). signoff/pending
is empty.

On the ECO'd unit, equivalence with the patched synthesis and the frozen
check pass (no cell of release 1.0 moved, 672 cells added against a bound of
700, 37 dead cells removed), and the 8 planted faults are caught. The
ECO'd unit of Run 18 repeats Run E2 (runs/e2_eco_signoff.rst), in which the
ECO was made and first signed off, figure for figure.

The unit that ships from release 1.1 on is the ECO'd unit: `make signoff`
rebuilds the lane, release 1.0's unit as the ECO's start and the ECO, signs
off the lane and the ECO'd unit, and runs the own checks and the hand-off on
it. Release 1.0's unit sign-off is `make signoff-unit-1.0`, which Run 18 did
not run; release 1.0's unit stands on Run 17.

The RTL of both levels is complete at full size and was frozen at commit
408387c (specification, section 11). One change was made since, for a
failing test: the lane's stripe width and first own column registers load
their ports in reset too, because the lane-alone bench found a frame start
in the first cycle after the lane's retimed reset refined one column off
(commit a68f44d). The unit's clock tree step gives a register more than
800 um from its leaf buffer a buffer of its own, because the first unit of
Run 17 missed the 150 ps clock slew limit at one register (commit 2a6ec58).
Both levels stand at the outline at RTL freeze (specification, section
7.3): the lane at 1228.32 x 1867.32 um, where its routed cells and macros
fill 52.3% of the core, and the unit at 5093.28 x 2037.32 um.

![The unit routed with its four lanes](runs/img/dru_final.png)

The targets and the measured results of release 1.1 are listed below.
Sign-off figures are from the `signoff run --release` runs of Run 18, flow
figures from the flow's own reports. The lane's figures equal Run 17's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s | bench, workload |
| Latency | at most 16 cycles | 14 cycles | bench, every run |
| BIST length | at most 6,000 cycles | exactly 5,170 cycles | bench, bist |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found | bench, bist_fault and bist_all |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,316 at K = 3 (21,331 before the reset fix) | runs 01 and 18 |
| Top cells, own logic | about 3,100 (first planned 12,000, corrected in the specification, section 1) | 3,086 in release 1.0, 3,440 synthesized from ECO 1's patched RTL | runs 03, 17 and 18 |
| Unit cells as placed, lanes and top | about 80,000 | 85,047 logic cells (sign-off count), 109,789 placed standard cells with clock tree, repair and antenna cells, without fill | run 18 |
| SRAMs as placed | 20 | 20 | run 18 |
| Lane setup slack, sign-off, slow corner | at least 0 | +0.149 ns | run 18 |
| Lane hold slack, sign-off | at least 0 | +0.115 ns (slow), +0.069 ns (typical), +0.054 ns (fast) | run 18 |
| Lane slew, capacitance, fanout, clock slew | within Liberty and 150 ps | no violation, clock slew 47.1 ps | run 18 |
| Lane DRC (main rules) and LVS | clean | clean | run 18 |
| Lane static IR drop | 1.5% | 0.074% (VDD), 0.063% (VSS), fed at its TopMetal1 pins | run 18 |
| Unit setup and hold, sign-off, lanes by their views | at least 0 | setup +0.199 ns (slow), hold +0.250 ns (slow), +0.144 ns (typical), +0.061 ns (fast) | run 18 |
| Unit clock slew | 150 ps | 118.5 ps | run 18 |
| Unit static IR drop, fed at the strap ends | 1.5% | 0.616% (VDD), 0.579% (VSS) at 308.0 mW | run 18 |
| Unit DRC (main and extra rules) and LVS | clean | clean, main and extra rules with the lanes in place; LVS clean | run 18 |
| Flat timing, both levels, every mode | slack at least 0 | setup +0.078 ns (slow), hold +0.113 ns (slow) and +0.053 ns (fast); into the lanes +0.467 / +0.235 ns, out of the lanes +0.078 / +0.080 ns (setup at slow, hold at fast) | run 18 |
| Lane utilization | 52% | 52.3% routed | run 18 |
| Lane outline | aspect 1 to 1.6 | 1228.32 x 1867.32 um, 1.52 | run 18 |
| Unit outline | about 2.5:1 | 5093.28 x 2037.32 um, 2.50 | run 18 |
| Channels between lanes | at most 40 um | 40 um | run 18 |
| Scan chains | 4 per level within 10% | lane 4 x 779, top 197/197/196/194; all 20 shifted on the final netlists | run 18 |
| Mutants caught, top | 85% and 70% | 100% and 100% | signoff mutants, run 18 |
| Mutants caught, lane | 85% and 70% | 100% and 85% at the release (95% with the lane-alone bench) | signoff mutants, run 18 |
| Coverage, lane | 90% lines and branches | 100% and 99.4% | signoff coverage, run 18 |
| Coverage, top | 90% lines and branches | 99.2% and 97.4% | signoff coverage, run 18 |

The exit criteria of the requirements are listed below with the check that
shows each, on the ECO'd unit of Run 18, run by `make signoff`.

| Exit criterion | Shown by | Result, run 18 |
|---|---|---|
| Flat timing with extracted parasitics closes in func, bist and shift, at slow and fast | `make check-flat-timing` on both levels' sign-off SPEFs | PASS, setup +0.078 ns, hold +0.053 ns |
| The BIST run passes on the assembled netlist within 6,000 cycles and reports each of the 20 macros | `make check-bist-netlist` (a clean run and a planted fault) | PASS, 5,170 cycles in both runs; the planted-fault run ends with the expected fail bit |
| No BIST logic on any functional SRAM path | `make check-bist-isolation` | PASS, every functional pin of the lane's 5 macros, so of all 20 |
| Scan shift runs through all 20 chains, each within 10% of its level's mean | `make check-scan-shift`, floorplan check | PASS, 13,248 flops; 4 x 779 and 197/197/196/194 |
| Hand-off views built and checked | `make handoff`, `make handoff-check` | PASS: pin order of both levels, the lane LEF against the unit flow's abstract, LEF against netlist and GDS labels, Liberty per corner, each SDC read back |

The project's own checks are in checks/. On the final databases of Run 18 the
BIST isolation, reset, netlist BIST (5,170 cycles, a result per macro), scan
shift (all 20 chains), floorplan, IR feed point and flat timing checks pass,
and so do the hand-off checks. Flat timing reads one SPEF of both levels, in
which every net across a lane pin is joined from its two extractions.

Known weaknesses, none of which a check fails: synthesis merges the BIST
collars' pin registers into one set per lane, which the specification's text
on the collars does not describe; the lane's flow reports -0.127 ns of setup
at the end, on the scan enable at the functional period, which no sign-off
mode times; one mutant of the lane (lane_input.sv:437) survives every
bench, traced in the test plan, section 4; and the GDS files differ from
build to build in their time stamps, so a rebuilt GDS is compared with a
released one by strmcmp, not by its checksum.

## The 130 MHz grade (release 2.0, in progress)

The 130 MHz grade carries 1920x1080 at 120 frames/s (248.8 Mpixel/s) in
release 1.1's slot, pin and cycle compatible with it (specification,
section 13). It is built from release 1.1's sources, ECO 1's patch applied,
with the files under grade_130/ in place of their originals, by
`make GRADE=130` into build/grade_130. Its sign-off configurations are
signoff/dru_lane_130.toml and signoff/dru_130.toml with the specification's
limits at 7.692 ns, and its bench is release 1.1's, every run with
+period_ns=7.692. `make signoff-130` builds and signs off the grade as
`make signoff` does release 1.1.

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

It runs the model tests, checks that the committed test cases are what the
generator writes, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels and on ECO 1's patched copy of the sources (after its model
tests), takes the lane through global placement with its placement,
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
hand-off views of the ECO'd unit and the lane into build/handoff and
`make handoff-check` checks them.
`make report-port-budgets` gives the worst slack of each port group.
`make signoff` rebuilds both levels from a clean checkout to GDS and their
views, and then ECO 1: the lane first, whose sign-off then runs beside the
release 1.0 unit's stages and the ECO (`make eco-top`), then the ECO'd
unit's sign-off (signoff/dru_eco.toml) and `make unit-checks`, which runs the
floorplan, IR feed point, netlist, hand-off and flat timing checks on the
ECO'd unit. `make signoff-unit-1.0` signs off release 1.0's unit and writes
its package into build/handoff_1.0. `make eco-picture` draws the part of
the strip that the ECO changed. In Run 18, on 8 threads, the lane took 28
minutes to GDS and its views, its sign-off 11 minutes beside the release 1.0
unit, the ECO and the unit's views (25 minutes), and the ECO'd unit's
sign-off 4 h 54 min. The unit's DRC is most of the run, nearly all of it in the
extra rules' latch-up part (LU.c and LU.c1), which runs flat on one thread.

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
| handoff/ | the text views of the hand-off, generated, which sign-off compares with each rebuild; release 1.0's unit views in handoff/release_1.0 |
| eco/ | ECO 1: the patch of the RTL, model, testbench and cases, its faults, and its make targets |
| grade_130/ | the 130 MHz grade: its RTL, constraints and flow settings in place of release 1.1's, and the script that assembles its sources |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, review record, integration notes, test plan |
