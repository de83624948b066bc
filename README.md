# DRU: Disparity Refinement Unit

The DRU refines the 1920x1080 depth stream of a stereo depth camera at
100 frames/s, between the stereo matcher and the depth formatter. Four
identical lane partitions (dru_lane) each refine one overlapping column
stripe with a 32-bin, two-band weighted histogram median over a 3x5 kernel
and fill holes from the nearest valid pixel. The top level (dru) decodes
configuration packets, realigns the lanes, counts invalid and filled pixels,
returns status packets and runs a March C- BIST over the 20 SRAM macros. It is
built in IHP SG13G2 at 118 MHz (8.474 ns), with mux-D scan.

![The unit placed with its four lanes](runs/img/dru_place.png)

The specification is doc/specification.rst, with the ports, packets and
registers in doc/interface.rst, the review record in doc/design_review.rst,
the integration notes in doc/integration.rst and the test plan in
doc/verification.rst.

## Status

The design is **not signed off**. The RTL of both levels is complete at full
size and passes the testbench. The lane is placed on its designed floorplan
and the top is placed with the four lanes as blocks. Clock tree, routing, GDS,
the full sign-off runs and the project's own netlist checks are the next work.

The targets and the measured results are listed below. The figures come from
the commit named under each run record, and the bench figures from
`signoff run signoff/dru.toml --only bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s | bench, workload |
| Latency | at most 16 cycles | 14 cycles | bench, every run |
| BIST length | at most 6,000 cycles | 5,170 cycles | bench, bist |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found | bench, bist_fault and bist_all |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,336 at K = 3 | runs/01_kernel_width_trial.rst |
| Top cells, own logic | 12,000 planned | 3,086 | flow synthesis of dru |
| Lane setup slack after placement | at least -0.42 ns | +0.080 ns | lane placement |
| Top setup slack after placement | none yet | +0.093 ns | top placement |
| Lane utilization | 52% | 52.9% | lane placement |
| Lane outline | aspect 1 to 1.6 | 1190 x 1810 um, 1.52 | lane floorplan |
| Unit outline | about 2.5:1 | 4940 x 1980 um, 2.49 | top floorplan |
| Channels between lanes | at most 40 um | 40 um | top floorplan |
| Mutants caught, top | 85% and 70% | 100% and 90% | signoff mutants |
| Mutants caught, lane | 85% and 70% | at least 85% and 70% | signoff mutants |
| Coverage | 90% lines and branches | 99.2% and 97.4% | signoff coverage |
| Timing at 118 MHz, every mode, both corners | slack at least 0 | not routed yet | |
| Static IR drop | 1.5% per level | not run | |
| Scan chains | 4 per level within 10% | not stitched yet | |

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
runs `signoff run --early` on both placed databases.

Other targets: `make cases` regenerates tests/cases, `make place-lane` and
`make place-top` run the flow through placement, `make pictures` draws the
layout pictures, and `make check-floorplan` checks the placed lane.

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
