#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset run of the assembled netlists in Icarus
# ============================================================================

import argparse
import os
import re
import sys

import simulate

KIT     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM    = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MODELS  = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
           f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
           f"{KIT}/sg13g2_sram/verilog/{SRAM}.v",
           f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Icarus cannot time the kit's conditional edge paths, which carry no delay
KNOWN_WARNING = "sorry: ifnone with an edge-sensitive path is not supported"


def main():
    parser = argparse.ArgumentParser(description="four-state reset run of the assembled netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "reset_x.vvp")
    if os.path.exists(program):
        os.remove(program)

    try:
        simulate.require(arguments.top_netlist, arguments.lane_netlist, *MODELS)
        compiled = simulate.run(
            ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", program,
             os.path.join(simulate.CHECKS, "reset_x_tb.sv"), *MODELS,
             os.path.abspath(arguments.top_netlist), os.path.abspath(arguments.lane_netlist)],
            os.path.join(folder, "compile.log"), arguments.timeout)
        others = [line for line in compiled.splitlines()[1:] if line.strip() and KNOWN_WARNING not in line]
        if others:
            raise simulate.RunError("Icarus reported: " + "; ".join(others[:5]))
        text = simulate.run(["vvp", "-n", program], os.path.join(folder, "run.log"), arguments.timeout)
    except simulate.RunError as error:
        print(f"ERROR: {error}")
        print("FAIL reset_x: the four-state run could not be made")
        return 1

    print(f"Top netlist  {arguments.top_netlist}")
    print(f"Lane netlist {arguments.lane_netlist}")
    print(f"Kit models compiled in Icarus: {', '.join(os.path.basename(model) for model in MODELS)}")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    summary = re.search(r"^RESET_X samples (\d+) errors (\d+)", text, re.M)
    if not summary:
        print("FAIL reset_x: the harness did not finish")
        return 1
    samples, count = int(summary.group(1)), int(summary.group(2))
    if count or errors or samples == 0:
        print(f"FAIL reset_x: {count} unknown or non-zero outputs in {samples} samples")
        return 1
    print(f"PASS reset_x: out{{s}}_valid, out{{s}}_packet and out{{s}}_data known in all {samples} samples "
          f"and low until release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
