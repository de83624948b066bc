#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py : memory BIST runs of the testbench on the netlists
# ============================================================================

import argparse
import os
import re
import sys

import netlist
import simulate

BIST_LIMIT = 6000
BIST_MARCH = 5120
LANES      = 4
MEMORIES   = ["hist0", "hist1", "hist2", "hist3", "row_store"]
BENCH_FILES = ["dru_fault_pkg.sv", "sram_macro_model.sv", "dru_tb.sv"]

# Each run with the macros whose fail bit the BIST packets must carry
RUNS = [
    ("bist",       ["+case=bist"], set()),
    ("bist_fault", ["+case=bist_fault", "+fault_lane=2", "+fault_memory=1",
                    "+fault_bit=37", "+fault_value=1"], {11}),
]


# ============================================================================
# Instance names that the fault model relies on
# ============================================================================

def check_names(top_path, lane_path):
    """The SRAM model finds its lane and memory from substrings of its path."""
    problems = []
    top  = netlist.read_verilog(top_path).get("dru")
    lane = netlist.read_verilog(lane_path).get("dru_lane")
    if top is None or lane is None:
        raise netlist.NetlistError("module dru or dru_lane missing from the netlists")
    lanes = sorted(name for name, instance in top.instances.items() if instance.cell == "dru_lane")
    print(f"Lane instances: {' '.join(lanes)}")
    for number in range(LANES):
        matches = [name for name in lanes if f"u_lane{number}" in name]
        if len(matches) != 1:
            problems.append(f"{len(matches)} lane instances contain u_lane{number}")
    macros = sorted(name for name, instance in lane.instances.items() if instance.cell == netlist.SRAM)
    print(f"Macro instances: {' '.join(macros)}")
    for memory in MEMORIES:
        matches = [name for name in macros if memory in name]
        if len(matches) != 1:
            problems.append(f"{len(matches)} macro instances contain {memory}")
    return problems


# ============================================================================
# Runs
# ============================================================================

def judge(name, text, expected):
    """Errors of one run from its log."""
    errors = []
    lines  = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        bench = [line for line in lines if line.startswith("ERROR")][:5]
        errors.append(f"{name}: no BENCH PASS" + "".join(f"\n  {line}" for line in bench))

    cycles = re.findall(r"^FIGURE bist_cycles (\d+)", text, re.M)
    if not cycles:
        errors.append(f"{name}: no FIGURE bist_cycles")
    elif not BIST_MARCH < int(cycles[-1]) <= BIST_LIMIT:
        errors.append(f"{name}: bist_cycles {cycles[-1]}, expected over {BIST_MARCH} and at most {BIST_LIMIT}")

    packets = re.findall(r"^BIST_PACKET any_fail (\d) dropped (\d) fails ([0-9a-fA-F]+)", text, re.M)
    if not packets:
        errors.append(f"{name}: no BIST packet seen on out0")
    for index, (any_fail, _, fails) in enumerate(packets):
        failing = {bit for bit in range(20) if int(fails, 16) >> bit & 1}
        if failing != expected:
            errors.append(f"{name}: packet {index} fails {sorted(failing)}, expected {sorted(expected)}")
        if int(any_fail) != bool(failing):
            errors.append(f"{name}: packet {index} any_fail {any_fail} with fails {fails}")
    return cycles[-1] if cycles else "none", packets, errors


def print_results(name, packets):
    for index, (any_fail, dropped, fails) in enumerate(packets):
        bits = int(fails, 16)
        print(f"{name}, BIST packet {index}: any fail {any_fail}, pixels dropped {dropped}")
        print("  Lane  " + "  ".join(f"{memory:<9}" for memory in MEMORIES))
        for lane in range(LANES):
            results = ["fail" if bits >> (5 * lane + memory) & 1 else "pass" for memory in range(5)]
            print(f"  {lane:>4}  " + "  ".join(f"{result:<9}" for result in results))


def main():
    parser = argparse.ArgumentParser(description="BIST runs of the testbench on the assembled netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--period-ns", default="8.474", help="the bench's clock period")
    parser.add_argument("--bench", default=os.path.join(simulate.ROOT, "tb"),
                        help="testbench folder, for example the patched copy's of an ECO")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    errors = []
    try:
        simulate.require(arguments.top_netlist, arguments.lane_netlist)
        errors += check_names(arguments.top_netlist, arguments.lane_netlist)
        # The bench reads the design's package for its sizes
        bench = os.path.abspath(arguments.bench)
        package = os.path.join(os.path.dirname(bench), "rtl/common/dru_pkg.sv")
        simulate.require(package, *(os.path.join(bench, name) for name in BENCH_FILES))
        files = [package,
                 os.path.join(bench, "dru_fault_pkg.sv"),
                 os.path.join(bench, "sram_macro_model.sv"),
                 simulate.cell_models(folder),
                 os.path.join(simulate.CHECKS, "clock_gate_cells.sv"),
                 os.path.abspath(arguments.top_netlist),
                 os.path.abspath(arguments.lane_netlist),
                 os.path.join(simulate.CHECKS, "bist_monitor.sv"),
                 os.path.join(bench, "dru_tb.sv")]
        binary = simulate.verilator(folder, "dru_tb", files, [])
    except (simulate.RunError, netlist.NetlistError) as error:
        print(f"ERROR: {error}")
        print("FAIL bist_netlist: the netlist bench could not be built")
        return 1

    print(f"Top netlist  {arguments.top_netlist}")
    print(f"Lane netlist {arguments.lane_netlist}")
    print(f"Testbench    {arguments.bench}")
    print(f"Period       {arguments.period_ns} ns")
    print()
    summary = []
    for name, plusargs, expected in RUNS:
        log = os.path.join(folder, f"{name}.log")
        try:
            text = simulate.run([binary, *plusargs, f"+period_ns={arguments.period_ns}"], log,
                                arguments.timeout)
        except simulate.RunError as error:
            errors.append(f"{name}: {error}")
            summary.append((name, "not run", "none"))
            continue
        cycles, packets, run_errors = judge(name, text, expected)
        print_results(name, packets)
        errors += run_errors
        summary.append((name, "BENCH PASS" if "BENCH PASS" in text.splitlines() else "BENCH FAIL", cycles))

    print()
    print(f"{'Run':<11} {'Bench':<10} {'bist_cycles':>11}")
    for name, bench, cycles in summary:
        print(f"{name:<11} {bench:<10} {cycles:>11}")
    print()
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        print(f"FAIL bist_netlist: {len(errors)} errors")
        return 1
    print(f"PASS bist_netlist: both BIST runs pass on the netlists, "
          f"bist_cycles {' and '.join(cycles for _, _, cycles in summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
