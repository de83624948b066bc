#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift run through the 20 scan chains of the netlists
# ============================================================================

import argparse
import os
import re
import sys

import netlist
import simulate

CHAINS     = 20
LANES      = 4
MIN_WINDOW = 128


def owner(chain):
    if chain < 4:
        return f"top chain {chain}"
    return f"u_lane{(chain - 4) // 4} chain {(chain - 4) % 4}"


def count_flops(top_path, lane_path):
    """Flops of the assembled unit, and how many of them are scan flops."""
    cells = netlist.read_cells()
    top   = netlist.read_verilog(top_path).get("dru")
    lane  = netlist.read_verilog(lane_path).get("dru_lane")
    if top is None or lane is None:
        raise netlist.NetlistError("module dru or dru_lane missing from the netlists")
    lanes = [instance for instance in top.instances.values() if instance.cell == "dru_lane"]
    if len(lanes) != LANES:
        raise netlist.NetlistError(f"the top holds {len(lanes)} lane instances, expected {LANES}")
    counts = {}
    for name, module in (("top", top), ("lane", lane)):
        flops = [instance for instance in module.instances.values()
                 if instance.cell in cells and cells[instance.cell].kind == "flop"]
        scan  = [instance for instance in flops if "SCD" in cells[instance.cell].inputs]
        counts[name] = (len(flops), len(scan))
    return counts


def chain_length(inputs, outputs):
    """The lag at which scan_out repeats scan_in, and whether it is inverted."""
    cycles   = len(inputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for lag in range(1, cycles - MIN_WINDOW):
        if outputs[lag:] == inputs[:cycles - lag]:
            return lag, False
        if outputs[lag:] == inverted[:cycles - lag]:
            return lag, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description="shift run through every scan chain of the netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    missing = [path for path in (arguments.top_netlist, arguments.lane_netlist) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"ERROR: netlist {path} not found")
        print("FAIL scan_shift: the chains are stitched only in the final netlists, which are not there yet")
        return 1

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    try:
        counts = count_flops(arguments.top_netlist, arguments.lane_netlist)
        total  = counts["top"][0] + LANES * counts["lane"][0]
        cycles = total + 2 * MIN_WINDOW
        files  = [os.path.join(simulate.ROOT, "tb/dru_fault_pkg.sv"),
                  os.path.join(simulate.ROOT, "tb/sram_macro_model.sv"),
                  simulate.cell_models(folder),
                  os.path.join(simulate.CHECKS, "clock_gate_cells.sv"),
                  os.path.abspath(arguments.top_netlist),
                  os.path.abspath(arguments.lane_netlist),
                  os.path.join(simulate.CHECKS, "scan_shift_tb.sv")]
        binary = simulate.verilator(folder, "scan_shift_tb", files, [])
        text   = simulate.run([binary, f"+cycles={cycles}"], os.path.join(folder, "run.log"), arguments.timeout)
    except (simulate.RunError, netlist.NetlistError) as error:
        print(f"ERROR: {error}")
        print("FAIL scan_shift: the shift run could not be made")
        return 1

    samples = re.findall(r"^SHIFT \d+ ([0-9a-fA-F]+) ([0-9a-fA-F]+)$", text, re.M)
    if len(samples) != cycles or f"SHIFT done {cycles}" not in text:
        print(f"ERROR: {len(samples)} of {cycles} shift cycles logged")
        print("FAIL scan_shift: the shift run did not finish")
        return 1

    print(f"Top netlist  {arguments.top_netlist}")
    print(f"Lane netlist {arguments.lane_netlist}")
    print(f"Flops: top {counts['top'][0]} ({counts['top'][1]} scan), each lane {counts['lane'][0]} "
          f"({counts['lane'][1]} scan), {total} in all; {cycles} shift cycles")
    print()

    errors  = []
    lengths = {}
    print(f"{'Chain':>5}  {'Owner':<20} {'Length':>6}  Pattern")
    for chain in range(CHAINS):
        outputs = "".join(str(int(out, 16) >> chain & 1) for out, _ in samples)
        inputs  = "".join(str(int(into, 16) >> chain & 1) for _, into in samples)
        length, inverted = chain_length(inputs, outputs)
        if length is None:
            errors.append(f"chain {chain} ({owner(chain)}): scan_out never repeats the scan_in pattern")
            print(f"{chain:>5}  {owner(chain):<20} {'none':>6}  not found")
            continue
        lengths[chain] = length
        print(f"{chain:>5}  {owner(chain):<20} {length:>6}  {'inverted' if inverted else 'matched'}")
    print()

    # Every flop must be on exactly one chain
    for level, chains, instances in (("top", range(0, 4), 1), ("lane", range(4, CHAINS), LANES)):
        found = [lengths[chain] for chain in chains if chain in lengths]
        if found:
            mean = sum(found) / len(found)
            spread = max(abs(length - mean) / mean for length in found) if mean else 0.0
            print(f"{level:<5} mean chain length {mean:8.1f}, largest deviation {100 * spread:5.1f}%")
        expected = counts[level][0] * instances
        if len(found) == len(chains) and sum(found) != expected:
            errors.append(f"{level} chains hold {sum(found)} flops, the netlist has {expected}")
    print()

    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        print(f"FAIL scan_shift: {len(errors)} errors")
        return 1
    print(f"PASS scan_shift: the pattern passes all {CHAINS} chains, {sum(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
