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

The RTL of both levels is complete at full size and was frozen at commit
408387c (specification, section 11). From then on an RTL change needs a
reason from a report, a review or a failing test. Both levels were rebuilt
from an empty build folder at commit 5bdbf54 (Run 12) and taken through scan
stitching, clock tree, routing, repair on the routed extraction, fill and
GDS. The lane's `signoff run` gave SIGNOFF PASS in all three modes, also
on the clean rebuild of `make signoff`. The unit is **not signed off**. Its
`signoff run --record` on Run 12 passed every check, DRC with the kit's main
and extra rules (3.8 hours) and LVS among them, and failed only because three
rows of the pending list (electrical, levels, record) had nothing left under
them. Those rows are removed and the unit's figures are recorded, so the next
complete run of the unit is expected to pass; none has run yet at this
revision. The project's own checks pass on the final netlists, flat timing included
(runs/11_both_levels_signed_off.rst). Open items stand in signoff/pending with
their figures.

![The unit routed with its four lanes](runs/img/dru_final.png)

The targets and the measured results are listed below. Sign-off figures are
from `signoff run` on Run 12, flow figures from the flow's own reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 207.4 Mpixel/s | 227.8 Mpixel/s | bench, workload |
| Latency | at most 16 cycles | 14 cycles | bench, every run |
| BIST length | at most 6,000 cycles | 5,170 cycles | bench, bist |
| BIST result per macro | 20 results | 20, single fault and all-macro fault found | bench, bist_fault and bist_all |
| Lane cells, first synthesis | 17,000 planned (KERNEL_WIDTH 3 to 7) | 21,331 at K = 3 | runs 01 and 12 |
| Top cells, own logic | 12,000 planned | 3,086 | run 03 |
| Lane setup slack, sign-off, slow corner | at least 0 | +0.045 ns | run 12 |
| Lane hold slack, sign-off | at least 0 | +0.183 ns (slow), +0.096 ns (typical), +0.049 ns (fast) | run 12 |
| Lane slew, capacitance, fanout, clock slew | within Liberty and 150 ps | no violation, clock slew 42.7 ps | run 12 |
| Lane DRC (main rules) and LVS | clean | clean | run 12 |
| Lane static IR drop | 1.5% | 0.082% (VSS), 0.050% (VDD), fed at its TopMetal1 pins | run 12 |
| Unit setup and hold, sign-off, lanes by their views | at least 0 | setup +0.161 ns (slow), hold +0.223 ns (slow), +0.162 ns (typical), +0.083 ns (fast) | run 12 |
| Unit static IR drop, fed at the strap ends | 1.5% | 0.61% (VDD), 0.57% (VSS) | run 12 |
| Unit DRC (main and extra rules) and LVS | clean | clean, main and extra rules (3.8 hours); LVS clean | run 12 |
| Flat timing, both levels, every mode | slack at least 0 | setup +0.061 ns (slow), hold +0.183 ns (slow) and +0.049 ns (fast); across the lane pins +0.693 ns and +0.119 ns | run 12 |
| Lane utilization | 52% | 53.3% placed, 55.4% routed; the 52% outline is derived in the specification, section 7.3 | run 12 |
| Lane outline | aspect 1 to 1.6 | 1190 x 1810 um, 1.52 | run 02 |
| Unit outline | about 2.5:1 | 4940 x 1980 um, 2.49 | run 03 |
| Channels between lanes | at most 40 um | 40 um | run 03 |
| Scan chains | 4 per level within 10% | lane 4 x 779, top 180/180/179/179; all 20 shifted on the final netlists | run 12 |
| Mutants caught, top | 85% and 70% | 100% and 90% | signoff mutants |
| Mutants caught, lane | 85% and 70% | 100% and 85%, with the SRAM model's pin checks | signoff mutants |
| Coverage, lane | 90% lines and branches | 100% and 99.4% | signoff coverage |
| Coverage, top | 90% lines and branches | 99.2% and 97.4% | signoff coverage |

The project's own checks are in checks/. On the final netlists of Run 12 the
BIST isolation, reset, netlist BIST (5,170 cycles, a result per macro), scan
shift (all 20 chains), floorplan and flat timing checks pass. Flat timing
reads one SPEF of both levels, in which every net across a lane pin is joined
from its two extractions.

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
`make pictures-final` draw the layout pictures. `make signoff` rebuilds both
levels from a clean checkout to GDS and their views, runs `signoff run` on the
lane and then the unit, and runs the floorplan, netlist and flat timing
checks on the final databases. On 8 threads the lane took 23 minutes to GDS,
its views 3, the unit 6 and the lane's sign-off 9. The unit's sign-off is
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
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, review record, integration notes, test plan |
