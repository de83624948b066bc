#!/usr/bin/env python3
# ============================================================================
# kernel_sim.py : the unit built at another kernel width, on its own cases
# ============================================================================
#
# The package's KERNEL_WIDTH is the one setting of the unit and its lanes, and
# the define DRU_KERNEL_WIDTH sets it for another build. This check builds the
# RTL with that define in Verilator, runs the project's testbench on the cases
# that tests/gen_cases.py writes for that width, and passes only on BENCH PASS
# with the latency that the DRU Interface Specification, section 6.2, gives
# for the width: the pixel that completes a word's window plus 13 cycles, so
# (K - 1) / 2 + 13 cycles from the pixel of the word's own column.
#
# --expect-fail is the selftest's form: the run passes only when every case
# fails in the bench with the given text among its errors.

import argparse
import json
import os
import re
import sys

import simulate

BENCH_FILES = ["tb/dru_fault_pkg.sv", "tb/sram_macro_model.sv", "tb/dru_tb.sv"]


def files_of(source):
    """The design's files in the order of the design description, then the bench."""
    design = os.path.join(source, "design.json")
    simulate.require(design)
    with open(design) as handle:
        description = json.load(handle)
    # The RTL's clock gates instantiate the kit's latch cell, which Liberty
    # gives no function for, so the checks' own model stands in
    return ([os.path.join(source, name) for name in description["files"]]
            + [os.path.join(simulate.CHECKS, "clock_gate_cells.sv")]
            + [os.path.join(source, name) for name in BENCH_FILES])


def judge(case, text, kernel_width, expect_fail):
    """Errors of one run from its log."""
    lines   = text.splitlines()
    passed  = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    bench   = [line for line in lines if line.startswith("ERROR")]
    latency = re.findall(r"^FIGURE latency_cycles (\d+)", text, re.M)
    if expect_fail is not None:
        if passed:
            return [f"{case}: BENCH PASS, where the fault must fail it"]
        if not any(expect_fail in line for line in bench):
            return [f"{case}: failed, but without '{expect_fail}' among its errors"]
        return []
    errors = []
    if not passed:
        errors.append(f"{case}: no BENCH PASS" + "".join(f"\n  {line}" for line in bench[:5]))
    expected = (kernel_width - 1) // 2 + 13
    if not latency:
        errors.append(f"{case}: no FIGURE latency_cycles")
    elif int(latency[-1]) != expected:
        errors.append(f"{case}: latency {latency[-1]} cycles, expected {expected} at K = {kernel_width}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="root of the sources, for example build/eco/src")
    parser.add_argument("--kernel-width", type=int, required=True)
    parser.add_argument("--define", action="store_true",
                        help="build with DRU_KERNEL_WIDTH set to the kernel width")
    parser.add_argument("--case", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("--expect-fail", default=None,
                        help="text of a bench error that every case must show")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    source = os.path.abspath(arguments.source)
    options = [f"+define+DRU_KERNEL_WIDTH={arguments.kernel_width}"] if arguments.define else []
    try:
        files  = files_of(source)
        binary = simulate.verilator(folder, "dru_tb", files, options)
    except simulate.RunError as error:
        print(f"ERROR: {error}")
        print("FAIL kernel_sim: the bench could not be built")
        return 1

    print(f"Sources      {source}")
    print(f"Build        {' '.join(options) or 'no define'}")
    errors = []
    for case in arguments.case:
        simulate.require(os.path.join(source, "tests", "cases", case, "stim.hex"))
        log = os.path.join(folder, f"{case}.log")
        try:
            text = simulate.run([binary, f"+case={case}"], log, arguments.timeout)
        except simulate.RunError as error:
            errors.append(f"{case}: {error}")
            continue
        latency = re.findall(r"^FIGURE latency_cycles (\d+)", text, re.M)
        first   = next((line for line in text.splitlines() if line.startswith("ERROR")), "no error")
        outcome = "BENCH PASS" if "BENCH PASS" in text.splitlines() else "BENCH FAIL"
        print(f"{case}: {outcome}, latency {latency[-1] if latency else 'none'} cycles, first error: {first}")
        errors += judge(case, text, arguments.kernel_width, arguments.expect_fail)

    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        print(f"FAIL kernel_sim: {len(errors)} errors")
        return 1
    if arguments.expect_fail is not None:
        print(f"PASS kernel_sim: every case failed with '{arguments.expect_fail}'")
    else:
        print(f"PASS kernel_sim: {len(arguments.case)} cases pass at K = {arguments.kernel_width}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
