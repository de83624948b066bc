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
the integration notes in doc/integration.rst and the test plan in
doc/verification.rst.

## Status

The design is **not signed off**. The RTL of both levels is complete at full
size and passes the testbench. Both levels have been taken once through scan
stitching, clock tree, routing, fill and GDS, and each has had a complete
`signoff run` in the three modes (runs/07_signoff_full.rst). The lane passes
DRC, LVS, IR drop, equivalence, crossings and gate simulation, and fails on
setup and hold slack, slew and capacitance, and one clock pin's slew. The
unit passes timing on the lane's views, and fails on slew and capacitance; its
DRC and the levels check have no verdict yet. Every miss stands in
signoff/pending with its figure. The flow's own routed timing read pin loads
alone until run 08 found why, so the misses were not repaired in the flow.
The figures below come from commit 49ccb06 and the runs named.

![The unit routed with its four lanes](runs/img/dru_final.png)

The targets and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s | bench, workload |
| Latency | at most 16 cycles | 14 cycles | bench, every run |
| BIST length | at most 6,000 cycles | 5,170 cycles | bench, bist |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found | bench, bist_fault and bist_all |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,336 at K = 3 | runs 01 and 02 |
| Top cells, own logic | 12,000 planned | 3,086 | run 03 |
| Lane setup slack after placement | at least -0.42 ns | +0.080 ns | run 02 |
| Lane setup slack, sign-off, slow corner | at least 0 | -2.222 ns | run 07 |
| Lane hold slack, sign-off | at least 0 | -0.241 ns (slow), -0.146 ns (fast) | run 07 |
| Lane DRC and LVS | clean | clean | run 07 |
| Lane static IR drop | 1.5% | 0.06%, fed at its TopMetal1 pins | run 07 |
| Unit setup and hold, sign-off, lanes by their views | at least 0 | +0.335 ns and +0.040 ns | run 07 |
| Unit static IR drop, fed at the strap ends | 1.5% | 0.58% (VDD), 0.54% (VSS), in the unit's second run, whose DRC did not finish | run 07 |
| Lane utilization | 52% | 52.9% placed, 55.1% final | runs 02 and 07 |
| Lane outline | aspect 1 to 1.6 | 1190 x 1810 um, 1.52 | run 02 |
| Unit outline | about 2.5:1 | 4940 x 1980 um, 2.49 | run 03 |
| Channels between lanes | at most 40 um | 40 um | run 03 |
| Scan chains | 4 per level within 10% | lane 4 x 779, top 180/180/179/179 | runs 04 and 06 |
| Mutants caught, top | 85% and 70% | 100% and 90% | signoff mutants |
| Mutants caught, lane | 85% and 70% | 90% and 70% | signoff mutants |
| Coverage | 90% lines and branches | 99.2% and 97.4% | signoff coverage |
| Flat timing across both levels | slack at least 0 | -2.222 ns setup, -0.320 ns hold | run 09 |

The project's own checks are in checks/. On the final netlists of both levels
(run 09) the BIST isolation, reset, netlist BIST (5,170 cycles, a result per
macro) and scan shift (all 20 chains) checks pass, and the flat timing check
fails with the lane's own misses.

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
`make pictures-final` draw the layout pictures.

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
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, review record, integration notes, test plan |
