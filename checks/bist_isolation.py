#!/usr/bin/env python3
# ============================================================================
# bist_isolation.py : functional memory pins straight to their registers
# ============================================================================

import argparse
import sys

import netlist

INPUT_PINS  = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
OUTPUT_PIN  = "A_DOUT"
MEMORIES    = ["hist0", "hist1", "hist2", "hist3", "row_store"]
STAGE_LIMIT = 64

# Ties that the RTL makes on functional pins, as (pin, msb, lsb, value). The
# histogram masks are all ones. The row store leaves bits 63:53 unused, and
# its fill state (bits 52:40) is written on every row store write.
TIES = {
    "hist":      [("A_BM", 63, 0, 1)],
    "row_store": [("A_BM", 63, 53, 0), ("A_BM", 52, 40, 1), ("A_DIN", 63, 53, 0)],
}


def allowed_tie(memory, pin, index):
    group = "row_store" if memory == "row_store" else "hist"
    for tie_pin, msb, lsb, value in TIES[group]:
        if tie_pin == pin and lsb <= index <= msb:
            return value
    return None


# ============================================================================
# Tracing
# ============================================================================

def trace_driver(connectivity, net):
    """The source of a net through buffers and inverters."""
    stages   = 0
    inverted = 0
    while stages <= STAGE_LIMIT:
        if net in (netlist.CONST0, netlist.CONST1):
            return {"kind": "tie", "value": int(net == netlist.CONST1) ^ inverted, "stages": stages}
        if net == netlist.CONSTX:
            return {"kind": "other", "what": "an unknown constant", "stages": stages}
        drivers = connectivity.drivers.get(net, [])
        if not drivers:
            return {"kind": "other", "what": f"no driver on net {net}", "stages": stages}
        if len(drivers) > 1:
            return {"kind": "other", "what": f"{len(drivers)} drivers on net {net}", "stages": stages}
        instance, pin, _ = drivers[0]
        kind = connectivity.kind(instance)
        if kind == "port":
            return {"kind": "other", "what": f"input port {pin}", "stages": stages}
        cell = connectivity.module.instances[instance].cell
        if kind in ("tie0", "tie1"):
            return {"kind": "tie", "value": int(kind == "tie1") ^ inverted, "stages": stages}
        if kind == "flop":
            return {"kind": "flop", "instance": instance, "pin": pin, "stages": stages}
        if kind in ("buffer", "inverter"):
            input_pin = connectivity.cells[cell].inputs[0]
            net = connectivity.net(instance, input_pin)
            stages += 1
            inverted ^= kind == "inverter"
            continue
        return {"kind": "other", "what": f"{cell} {instance}", "stages": stages}
    return {"kind": "other", "what": f"more than {STAGE_LIMIT} buffers", "stages": stages}


def trace_loads(connectivity, net, inverters_allowed, depth=0):
    """Leaf loads of a net through buffers, as (instance, pin, cell, kind)."""
    leaves = []
    for instance, pin, _ in connectivity.loads.get(net, []):
        kind = connectivity.kind(instance)
        if kind == "port":
            leaves.append(("port", pin, "", "port"))
            continue
        cell = connectivity.module.instances[instance].cell
        through = kind == "buffer" or (inverters_allowed and kind == "inverter")
        if through and depth < STAGE_LIMIT:
            output = connectivity.net(instance, connectivity.cells[cell].outputs[0])
            leaves.extend(trace_loads(connectivity, output, inverters_allowed, depth + 1))
        else:
            leaves.append((instance, pin, cell, kind))
    return leaves


# ============================================================================
# Check
# ============================================================================

def find_macros(module):
    macros = {}
    for name, instance in module.instances.items():
        if instance.cell != netlist.SRAM:
            continue
        found = [memory for memory in MEMORIES if memory in name]
        if len(found) != 1:
            raise netlist.NetlistError(f"macro {name} names none or several of {', '.join(MEMORIES)}")
        if found[0] in macros:
            raise netlist.NetlistError(f"macros {macros[found[0]]} and {name} both name {found[0]}")
        macros[found[0]] = name
    missing = [memory for memory in MEMORIES if memory not in macros]
    if missing:
        raise netlist.NetlistError(f"no macro found for {', '.join(missing)}")
    return macros


def check_macro(connectivity, memory, macro, errors):
    instance = connectivity.module.instances[macro]
    counts   = {"bits": 0, "flops": set(), "buffers": 0, "ties": 0, "dout": 0, "dout_flops": set()}

    # Pins into the macro
    for pin in INPUT_PINS:
        bits = instance.pins.get(pin, [])
        if not bits:
            errors.append(f"{macro} {pin} is not connected")
            continue
        for index in range(len(bits)):
            source = trace_driver(connectivity, connectivity.net(macro, pin, index))
            counts["bits"] += 1
            counts["buffers"] += source["stages"]
            where = f"{macro} {pin}[{index}]"
            if source["kind"] == "flop":
                counts["flops"].add(source["instance"])
                bist = [leaf for leaf in trace_loads(connectivity, connectivity.net(source["instance"], source["pin"]), True)
                        if leaf[2] == netlist.SRAM and leaf[1].startswith("A_BIST_")]
                if bist:
                    errors.append(f"{where}: register {source['instance']} also drives {bist[0][0]} {bist[0][1]}")
            elif source["kind"] == "tie":
                expected = allowed_tie(memory, pin, index)
                counts["ties"] += 1
                if expected is None:
                    errors.append(f"{where}: tied to {source['value']}, which the RTL does not do")
                elif expected != source["value"]:
                    errors.append(f"{where}: tied to {source['value']}, expected {expected}")
            else:
                errors.append(f"{where}: driven by {source['what']} after {source['stages']} buffers, not by a register")

    # Read data out of the macro
    bits = instance.pins.get(OUTPUT_PIN, [])
    if len(bits) != 64:
        errors.append(f"{macro} {OUTPUT_PIN} has {len(bits)} bits connected, expected 64")
    for index in range(len(bits)):
        where  = f"{macro} {OUTPUT_PIN}[{index}]"
        leaves = trace_loads(connectivity, connectivity.net(macro, OUTPUT_PIN, index), False)
        if not leaves:
            errors.append(f"{where}: drives no register")
        for leaf_instance, leaf_pin, cell, kind in leaves:
            if kind == "flop" and leaf_pin == "D":
                counts["dout_flops"].add(leaf_instance)
            else:
                errors.append(f"{where}: drives {cell} {leaf_instance} pin {leaf_pin}, not a register D input")
        counts["dout"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="BIST isolation of the functional memory pins")
    parser.add_argument("netlist", help="lane netlist, flat")
    parser.add_argument("--top", default="dru_lane", help="module to check")
    arguments = parser.parse_args()

    errors = []
    try:
        cells   = netlist.read_cells()
        modules = netlist.read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"module {arguments.top} not in {arguments.netlist}")
        module       = modules[arguments.top]
        connectivity = netlist.Connectivity(module, cells)
        macros       = find_macros(module)
    except (netlist.NetlistError, OSError) as error:
        print(f"ERROR: {error}")
        print("FAIL bist_isolation: the netlist could not be read")
        return 1

    print(f"Netlist {arguments.netlist}, module {arguments.top}, {len(module.instances)} instances")
    print()
    print(f"{'Memory':<10} {'Macro':<24} {'In bits':>7} {'Registers':>9} {'Buffers':>7} {'Ties':>5} "
          f"{'Out bits':>8} {'Read regs':>9}")
    for memory in MEMORIES:
        counts = check_macro(connectivity, memory, macros[memory], errors)
        print(f"{memory:<10} {macros[memory]:<24} {counts['bits']:>7} {len(counts['flops']):>9} "
              f"{counts['buffers']:>7} {counts['ties']:>5} {counts['dout']:>8} {len(counts['dout_flops']):>9}")
    print()

    for error in errors[:40]:
        print(f"ERROR: {error}")
    if len(errors) > 40:
        print(f"{len(errors) - 40} more errors not printed")
    if errors:
        print(f"FAIL bist_isolation: {len(errors)} functional memory pin bits not isolated from BIST")
        return 1
    print(f"PASS bist_isolation: every functional pin of the {len(MEMORIES)} macros connects straight to its registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
