#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : netlist copies with one planted defect for selftests
# ============================================================================

import argparse
import re
import sys

import netlist

IDENTIFIER  = re.compile(r"[A-Za-z_][\w$]*")
STAGE_LIMIT = 64


# ============================================================================
# Text edits
# ============================================================================

def module_span(text, name):
    match = re.search(rf"\bmodule\s+{re.escape(name)}\b", text)
    if not match:
        raise netlist.NetlistError(f"module {name} not found")
    end = text.index("endmodule", match.end())
    return match.start(), end


def instance_span(text, instance, start, end):
    """Start and end of the connection list of an instance."""
    name = rf"(?:\\{re.escape(instance)}\s|{re.escape(instance)}\b)"
    match = re.compile(rf"\s{name}\s*\(").search(text, start, end)
    if not match:
        raise netlist.NetlistError(f"instance {instance} not found in the text")
    depth = 1
    index = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    return match.end(), index - 1


def render(module, bit):
    if bit.startswith("1'b"):
        return bit
    base = bit.split("[")[0]
    if base in module.ranges and bit.startswith(base + "[") or IDENTIFIER.fullmatch(bit):
        return bit
    return f"\\{bit} "


def connect(text, module, instance, pin, bits):
    """Replace the expression on one pin of an instance."""
    start, end = module_span(text, module.name)
    body_start, body_end = instance_span(text, instance, start, end)
    match = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, body_start, body_end)
    if not match:
        raise netlist.NetlistError(f"pin {pin} of {instance} not found in the text")
    depth = 1
    index = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    expression = render(module, bits[0]) if len(bits) == 1 else \
        "{ " + ", ".join(render(module, bit) for bit in bits) + " }"
    return text[:match.end()] + expression + text[index - 1:]


def add_lines(text, module, lines):
    """New wires and cells just after the module header."""
    start, _ = module_span(text, module.name)
    header = text.index(";", start) + 1
    return text[:header] + "\n" + "".join(f"  {line}\n" for line in lines) + text[header:]


# ============================================================================
# Defects
# ============================================================================

def find_macro(module, memory):
    for name, instance in module.instances.items():
        if instance.cell == netlist.SRAM and memory in name:
            return name
    raise netlist.NetlistError(f"no macro named {memory}")


def address_mux(text, module, connectivity, memory, index):
    """A BIST address mux in front of one A_ADDR bit."""
    macro = find_macro(module, memory)
    bits  = list(module.instances[macro].pins["A_ADDR"])
    bist  = module.instances[macro].pins["A_BIST_ADDR"]
    enable = module.instances[macro].pins["A_BIST_EN"][0]
    position = len(bits) - 1 - index
    functional = bits[position]
    bits[position] = "selftest_addr_mux"
    text = connect(text, module, macro, "A_ADDR", bits)
    text = add_lines(text, module, [
        "wire selftest_addr_mux;",
        f"sg13g2_mux2_1 selftest_mux (.A0({render(module, functional)}), .A1({render(module, bist[position])}), "
        f".S({render(module, enable)}), .X(selftest_addr_mux));",
    ])
    return text, f"sg13g2_mux2_1 on {macro} A_ADDR[{index}], selecting A_BIST_ADDR[{index}] with A_BIST_EN"


def driving_flop(connectivity, port_bit):
    net = connectivity.find(port_bit)
    for _ in range(STAGE_LIMIT):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, _, _ = drivers[0]
        kind = connectivity.kind(instance)
        if kind == "flop":
            return instance
        if kind not in ("buffer", "inverter"):
            break
        cell = connectivity.cells[connectivity.module.instances[instance].cell]
        net = connectivity.net(instance, cell.inputs[0])
    raise netlist.NetlistError(f"{port_bit} is not driven by a register")


def reset_tie(text, module, connectivity, port):
    """The reset pin of the register behind an output tied inactive."""
    flop = driving_flop(connectivity, module.bits(port)[-1])
    text = connect(text, module, flop, "RESET_B", [netlist.CONST1])
    return text, f"RESET_B of {flop}, the register of {port}, tied to 1"


def read_stuck(text, module, connectivity, memory, index, value):
    """One read-data register input stuck."""
    macro = find_macro(module, memory)
    net   = connectivity.net(macro, "A_DOUT", index)
    loads = [load for load in connectivity.loads.get(net, [])
             if load[0] != "port" and connectivity.kind(load[0]) == "flop" and load[1] == "D"]
    if not loads:
        raise netlist.NetlistError(f"{macro} A_DOUT[{index}] drives no register directly")
    flop = loads[0][0]
    text = connect(text, module, flop, "D", [netlist.CONST1 if value else netlist.CONST0])
    return text, f"D of {flop}, the read-data register of {macro} A_DOUT[{index}], tied to {value}"


def next_scan_flop(module, connectivity, net):
    """The flop whose SCD a net reaches, through buffers and inverters."""
    # Routed netlists carry hold and port buffers on the chain
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, _ in connectivity.loads.get(net, []):
            if instance == "port":
                continue
            if pin == "SCD":
                return instance
            if connectivity.kind(instance) in ("buffer", "inverter"):
                cell = connectivity.cells[module.instances[instance].cell]
                nets.append(connectivity.net(instance, cell.outputs[0]))
    return None


def scan_break(text, module, connectivity, index):
    """One scan data input tied low, in the middle of the chain of a scan_in bit."""
    net   = connectivity.find(module.bits("scan_in")[-1 - index])
    chain = []
    while len(chain) < 100000:
        flop = next_scan_flop(module, connectivity, net)
        if flop is None or flop in chain:
            break
        chain.append(flop)
        cell = connectivity.cells[module.instances[flop].cell]
        net  = connectivity.net(flop, cell.outputs[0])
    if len(chain) < 3:
        raise netlist.NetlistError(f"scan_in[{index}] reaches {len(chain)} scan flops")
    flop = chain[len(chain) // 2]
    text = connect(text, module, flop, "SCD", [netlist.CONST0])
    return text, f"SCD of {flop}, flop {len(chain) // 2} of the {len(chain)} on scan_in[{index}], tied to 0"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="netlist copy with one planted defect")
    parser.add_argument("defect", choices=["address-mux", "reset-tie", "read-stuck", "scan-break"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--memory", default="hist1")
    parser.add_argument("--bit", type=int, default=3)
    parser.add_argument("--value", type=int, default=0)
    parser.add_argument("--port", default="out0_valid")
    arguments = parser.parse_args()

    try:
        text    = open(arguments.netlist).read()
        modules = netlist.read_verilog(arguments.netlist)
        module  = modules[arguments.top]
        connectivity = netlist.Connectivity(module, netlist.read_cells(), black_boxes=True)
        if arguments.defect == "address-mux":
            text, what = address_mux(text, module, connectivity, arguments.memory, arguments.bit)
        elif arguments.defect == "reset-tie":
            text, what = reset_tie(text, module, connectivity, arguments.port)
        elif arguments.defect == "read-stuck":
            text, what = read_stuck(text, module, connectivity, arguments.memory, arguments.bit, arguments.value)
        else:
            text, what = scan_break(text, module, connectivity, arguments.bit)
    except (netlist.NetlistError, OSError, KeyError) as error:
        print(f"ERROR: no defect planted: {error}")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"Planted in {arguments.output}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
