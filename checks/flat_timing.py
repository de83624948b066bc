#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat STA of both levels, every mode and corner
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES   = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
SCRIPT  = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
TIMEOUT = 3600

PASS_CODE  = 0
FAIL_CODE  = 1
ERROR_CODE = 2

COLUMNS = (
    ("setup_wns",   "setup WNS"),
    ("setup_tns",   "setup TNS"),
    ("hold_wns",    "hold WNS"),
    ("hold_tns",    "hold THS"),
    ("cross_setup", "cross setup"),
    ("cross_hold",  "cross hold"),
    ("into_setup",  "in setup"),
    ("into_hold",   "in hold"),
    ("out_setup",   "out setup"),
    ("out_hold",    "out hold"),
    ("bist_setup",  "BIST in st"),
    ("bist_hold",   "BIST in hd"),
    ("bist_pin_setup",  "BIST pin st"),
    ("bist_pin_hold",   "BIST pin hd"),
    ("bist_gate_setup", "BIST gate st"),
    ("bist_gate_hold",  "BIST gate hd"),
)
SLACKS = ("setup_wns", "hold_wns", "cross_setup", "cross_hold", "bist_setup", "bist_hold",
          "bist_pin_setup", "bist_pin_hold", "bist_gate_setup", "bist_gate_hold")


class CheckError(Exception):
    pass


def liberty_files(corner):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram     = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    macro    = "RM_IHPSG13_1P_512x64_c2_bm_bist"
    names = {
        "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", f"{macro}_slow_1p08V_125C.lib"),
        "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", f"{macro}_fast_1p32V_m55C.lib"),
    }[corner]
    return [os.path.join(platform, names[0]), os.path.join(sram, names[1])]


# ----------------------------------------------------------------------------
# Inputs of each session
# ----------------------------------------------------------------------------

def parasitics(args, level, corner):
    """The SPEF of one level at one corner, and a note when it is an estimate."""
    by_corner = getattr(args, f"{level}_spef_{corner}")
    if by_corner:
        return by_corner, None
    flow = getattr(args, f"{level}_spef")
    if flow:
        return flow, f"{level}: the flow's SPEF, not extracted for the {corner} corner"
    return "", f"{level}: no parasitics"


def sessions(args):
    sdc_override = dict(item.split("=", 1) for item in args.sdc)
    plan = []
    for mode in args.modes:
        for corner in args.corners:
            lane_spef, lane_note = parasitics(args, "lane", corner)
            top_spef,  top_note  = parasitics(args, "top", corner)
            if not lane_spef:
                raise CheckError(f"no lane SPEF for the {corner} corner")
            plan.append({
                "mode":     mode,
                "corner":   corner,
                "sdc":      sdc_override.get(mode, os.path.join(args.constraints, f"dru_{mode}.sdc")),
                "liberty":  liberty_files(corner),
                "lane_spef": lane_spef,
                "top_spef": top_spef,
                "notes":    [note for note in (lane_note, top_note) if note],
                "reports":  os.path.join(args.out, f"{mode}_{corner}"),
            })
    return plan


def missing_files(args, plan):
    needed = {args.lane_netlist, args.top_netlist}
    for session in plan:
        needed.update([session["sdc"], session["lane_spef"], *session["liberty"]])
        if session["top_spef"]:
            needed.add(session["top_spef"])
    return sorted(path for path in needed if not os.path.isfile(path))


# ----------------------------------------------------------------------------
# Antenna diodes in the SPEF
# ----------------------------------------------------------------------------

DIODE_CELL = "sg13g2_antennanp"
DIODE_NODE = 900000000


def bridge_diodes(path, copy):
    """Write a copy of a SPEF whose antenna diode pins are internal nodes of
    their nets, and return the number of diodes."""
    # The final netlists leave the diodes out, and read_spef drops every
    # resistor on an unknown pin, which cuts the RC tree behind each diode
    nodes = {}
    net   = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*I ") and DIODE_CELL in line:
                nodes[line.split()[1]] = f"{net}:{DIODE_NODE + len(nodes) + 1}"

    with open(path) as spef, open(copy, "w") as output:
        for line in spef:
            if line.startswith("*I ") and DIODE_CELL in line:
                continue
            if ":" in line:
                words = line.split()
                if any(word in nodes for word in words):
                    line = " ".join(nodes.get(word, word) for word in words) + "\n"
            output.write(line)
    return len(nodes)


# ----------------------------------------------------------------------------
# One SPEF across both levels
# ----------------------------------------------------------------------------

LANE_CELL  = "dru_lane"
JOIN_NODE  = 800000000
LANE_NODE  = 100000000


def capacitance_unit(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    raise CheckError(f"{path}: unknown capacitance unit {words[2]}")
                return float(words[1]) * scale
            if line.startswith("*D_NET"):
                break
    raise CheckError(f"{path}: no *C_UNIT line")


def read_nets(path):
    """Header, name map and the nets of a SPEF, each net as its lines."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                nets.append([line.split()])
                continue
            if section == "header":
                header.append(line)
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
            elif section == "nets":
                words = line.split()
                if words and words[0] != "*END":
                    nets[-1].append(words)
    return header, names, ports, nets


def net_parts(net):
    """The *CONN, *CAP and *RES lines of one net."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    part  = None
    for words in net[1:]:
        if words[0] in parts:
            part = words[0]
        elif part:
            parts[part].append(words)
    return parts


def stitch(lane_path, top_path, copy):
    """Write one SPEF of the top with every lane instance inside it. Each net
    that crosses a lane pin becomes one net under the top's name, joined at
    a node where the pin was, and the capacitance unit becomes 1 pF."""
    # A net that crosses the boundary is one net of the flat netlist, and the
    # timer reads only the part under its top-level name. Read level by level,
    # the lane side of every port net and the top side of every lane pin drop
    # out of the delay calculation.
    lane_unit = capacitance_unit(lane_path)
    top_unit  = capacitance_unit(top_path)
    _, lane_names, _, lane_nets = read_nets(lane_path)
    top_header, top_names, top_ports, top_nets = read_nets(top_path)

    def expand(names, token):
        if not token.startswith("*"):
            return token, None
        name, _, pin = token.partition(":")
        return names.get(name, name), (pin if _ else None)

    # Lane port nets, by port
    lane_net_ids = {net[0][1] for net in lane_nets}
    port_net     = {}
    for index, net in enumerate(lane_nets):
        for words in net_parts(net)["*CONN"]:
            if words[0] == "*P":
                port_net[words[1]] = index

    # Lane pins on top nets
    lanes = set()
    joins = {}
    for net in top_nets:
        top_name = expand(top_names, net[0][1])[0]
        for words in net_parts(net)["*CONN"]:
            if words[0] == "*I" and words[-1] == LANE_CELL:
                instance, pin = expand(top_names, words[1])
                lanes.add(instance)
                if (instance, pin) in joins:
                    raise CheckError(f"{top_path}: lane pin {instance}/{pin} on two nets")
                joins[(instance, pin)] = (top_name, f"{top_name}:{JOIN_NODE + len(joins) + 1}")
    if not lanes:
        raise CheckError(f"{top_path}: no {LANE_CELL} instance on any net")

    # The top name of each lane port net, per instance
    def merged_name(instance, index):
        for words in net_parts(lane_nets[index])["*CONN"]:
            if words[0] == "*P" and (instance, words[1]) in joins:
                return joins[(instance, words[1])][0]
        return None

    def lane_node(instance, number, token, owners):
        if token.startswith("*"):
            name, pin = expand(lane_names, token)
            if token.partition(":")[0] in lane_net_ids and pin is not None:
                owner = owners.get(token.partition(":")[0])
                if owner:
                    return f"{owner}:{LANE_NODE * (number + 1) + int(pin)}"
                return f"{instance}/{name}:{pin}"
            if pin is None:
                return f"{instance}/{name}"
            return f"{instance}/{name}:{pin}"
        if (instance, token) in joins:
            return joins[(instance, token)][1]
        if token not in port_net:
            raise CheckError(f"{lane_path}: node {token} is neither a port nor mapped")
        name = expand(lane_names, lane_nets[port_net[token]][0][1])[0]
        return f"{instance}/{name}:{JOIN_NODE}"

    def lane_lines(instance, number, net, owners):
        parts = net_parts(net)
        conns = [["*I", lane_node(instance, number, words[1], owners)] + words[2:]
                 for words in parts["*CONN"] if words[0] == "*I"]
        caps  = [[lane_node(instance, number, word, owners) for word in words[1:-1]]
                 + [float(words[-1]) * lane_unit] for words in parts["*CAP"]]
        ress  = [[lane_node(instance, number, word, owners) for word in words[1:-1]] + [words[-1]]
                 for words in parts["*RES"]]
        return conns, caps, ress

    def top_node(token):
        name, pin = expand(top_names, token)
        if pin is not None and (name, pin) in joins:
            return joins[(name, pin)][1]
        if not token.startswith("*"):
            return token
        return f"{name}:{pin}" if pin is not None else name

    def write_net(output, name, conns, caps, ress):
        total = sum(cap[-1] for cap in caps if len(cap) == 2)
        output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for words in conns:
            output.write(" ".join(words) + "\n")
        output.write("*CAP\n")
        for index, words in enumerate(caps, 1):
            output.write(f"{index} " + " ".join(words[:-1]) + f" {words[-1]:.6g}\n")
        output.write("*RES\n")
        for index, words in enumerate(ress, 1):
            output.write(f"{index} " + " ".join(words) + "\n")
        output.write("*END\n\n")

    lanes   = sorted(lanes)
    owners  = {}
    for number, instance in enumerate(lanes):
        owners[instance] = {}
        for index in set(port_net.values()):
            name = merged_name(instance, index)
            if name:
                owners[instance][lane_nets[index][0][1]] = name

    joined = 0
    with open(copy, "w") as output:
        for line in top_header:
            output.write("*C_UNIT 1 PF\n" if line.startswith("*C_UNIT") else line)
        output.write("*PORTS\n" + "".join(top_ports) + "\n")

        # Top nets, with the lane side of each boundary net
        for net in top_nets:
            name  = expand(top_names, net[0][1])[0]
            parts = net_parts(net)
            conns, caps, ress = [], [], []
            lane_sides = []
            for words in parts["*CONN"]:
                if words[0] == "*I" and words[-1] == LANE_CELL:
                    instance, pin = expand(top_names, words[1])
                    if pin in port_net:
                        lane_sides.append((instance, port_net[pin]))
                    joined += 1
                    continue
                node = top_node(words[1])
                conns.append([words[0], node] + words[2:])
            caps = [[top_node(word) for word in words[1:-1]] + [float(words[-1]) * top_unit]
                    for words in parts["*CAP"]]
            ress = [[top_node(word) for word in words[1:-1]] + [words[-1]] for words in parts["*RES"]]
            for instance, index in sorted(set(lane_sides)):
                number = lanes.index(instance)
                more = lane_lines(instance, number, lane_nets[index], owners[instance])
                conns += more[0]
                caps  += more[1]
                ress  += more[2]
            write_net(output, name, conns, caps, ress)

        # Lane nets inside each instance
        for number, instance in enumerate(lanes):
            for net in lane_nets:
                if net[0][1] in owners[instance]:
                    continue
                name = f"{instance}/{expand(lane_names, net[0][1])[0]}"
                write_net(output, name, *lane_lines(instance, number, net, owners[instance]))
    return lanes, joined


def bridge_all(args, plan):
    """Replace each session's SPEF by its copy with the diodes bridged."""
    folder = os.path.join(args.out, "parasitics")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for session in plan:
        session["diodes"] = {}
        for key in ("lane_spef", "top_spef"):
            source = session[key]
            if not source:
                continue
            if source not in copies:
                copy = os.path.join(folder, f"{len(copies)}_{os.path.basename(source)}")
                copies[source] = (copy, bridge_diodes(source, copy))
            session[key], session["diodes"][key] = copies[source]
            session[f"{key}_source"] = source

    # One SPEF of both levels for each pair, where the top has its own
    stitched = {}
    for session in plan:
        session["spef"] = ""
        if not session["top_spef"]:
            continue
        pair = (session["lane_spef"], session["top_spef"])
        if pair not in stitched:
            copy = os.path.join(folder, f"flat_{len(stitched)}.spef")
            stitched[pair] = (copy, *stitch(*pair, copy))
        session["spef"], session["lanes"], session["joined"] = stitched[pair]


# ----------------------------------------------------------------------------
# One STA session
# ----------------------------------------------------------------------------

def run_session(args, session):
    os.makedirs(session["reports"], exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE":         session["mode"],
        "FLAT_SDC":          os.path.abspath(session["sdc"]),
        "FLAT_LIBERTY":      " ".join(session["liberty"]),
        "FLAT_LANE_NETLIST": os.path.abspath(args.lane_netlist),
        "FLAT_TOP_NETLIST":  os.path.abspath(args.top_netlist),
        "FLAT_LANE_SPEF":    os.path.abspath(session["lane_spef"]),
        "FLAT_TOP_SPEF":     os.path.abspath(session["top_spef"]) if session["top_spef"] else "",
        "FLAT_SPEF":         os.path.abspath(session["spef"]) if session["spef"] else "",
        "FLAT_REPORTS":      os.path.abspath(session["reports"]),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    log_path = os.path.join(session["reports"], "session.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        raise CheckError(f"{session['mode']} {session['corner']}: sta exited with {status}, see {log_path}")
    if f"flat_timing: {session['mode']} done" not in text:
        raise CheckError(f"{session['mode']} {session['corner']}: sta stopped early, see {log_path}")
    errors = re.findall(r"^Error.*$", text, re.MULTILINE)
    if errors:
        raise CheckError(f"{session['mode']} {session['corner']}: {errors[0]}")
    return parse_reports(session)


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def read_report(session, name):
    path = os.path.join(session["reports"], name)
    if not os.path.isfile(path):
        raise CheckError(f"{session['mode']} {session['corner']}: {name} was not written")
    with open(path) as report:
        return report.read()


def number(session, text, pattern, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckError(f"{session['mode']} {session['corner']}: {what} not found in the report")
    return float(match.group(1))


def path_slacks(session, name):
    text   = read_report(session, name)
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)",
                                                   text, re.MULTILINE)]
    starts = len(re.findall(r"^Startpoint:", text, re.MULTILINE))
    if not slacks or len(slacks) != starts:
        raise CheckError(f"{session['mode']} {session['corner']}: {name} holds {starts} paths "
                         f"and {len(slacks)} slacks")
    return min(slacks), len(slacks)


ELECTRICAL = ("max slew", "max capacitance", "max fanout")


def electrical_violators(session, text):
    """Violators of the electrical report, by section."""
    counts = dict.fromkeys(ELECTRICAL, 0)
    kind   = None
    for line in text.splitlines():
        heading = re.match(r"^((?:max|min) (\w+))\s*$", line)
        if heading:
            kind = heading.group(1)
            if heading.group(2) not in ("slew", "capacitance", "fanout"):
                raise CheckError(f"{session['mode']} {session['corner']}: electrical.rpt has an "
                                 f"unknown section '{kind}'")
            counts.setdefault(kind, 0)
        elif "(VIOLATED)" in line:
            if kind is None:
                raise CheckError(f"{session['mode']} {session['corner']}: electrical.rpt has a "
                                 f"violator before any section heading")
            counts[kind] += 1
    return counts


def boundary_electrical(session, text):
    """Worst slack of each limit over the nets across the lane pins, and the
    count of violators among them."""
    worst = {}
    count = 0
    kind  = None
    for line in text.splitlines():
        heading = re.match(r"^((?:max|min) (\w+))\s*$", line)
        if heading:
            kind = heading.group(1)
            continue
        match = re.search(r"(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$", line)
        if not match:
            continue
        if kind is None:
            raise CheckError(f"{session['mode']} {session['corner']}: boundary_electrical.rpt has a "
                             f"check before any section heading")
        slack = float(match.group(1))
        worst[kind] = min(worst.get(kind, slack), slack)
        count += match.group(2) == "VIOLATED"
    for kind in ("max slew", "max capacitance"):
        if kind not in worst:
            raise CheckError(f"{session['mode']} {session['corner']}: boundary_electrical.rpt "
                             f"holds no {kind} check")
    return worst, count


def parse_reports(session):
    summary = read_report(session, "summary.rpt")
    figures = {
        "setup_wns": number(session, summary, r"^worst slack max (\S+)", "worst setup slack"),
        "hold_wns":  number(session, summary, r"^worst slack min (\S+)", "worst hold slack"),
        "setup_tns": number(session, summary, r"^tns max (\S+)", "setup TNS"),
        "hold_tns":  number(session, summary, r"^tns min (\S+)", "hold TNS"),
    }
    figures["cross_setup"], figures["cross_setup_paths"] = path_slacks(session, "cross_setup.rpt")
    figures["cross_hold"],  figures["cross_hold_paths"]  = path_slacks(session, "cross_hold.rpt")
    for name in ("into_setup", "into_hold", "out_setup", "out_hold", "bist_setup", "bist_hold",
                 "bist_pin_setup", "bist_pin_hold"):
        figures[name], figures[name + "_paths"] = path_slacks(session, name + ".rpt")
    # The memory clock gates are closed in shift, which the session checks
    # before it leaves out the last hop of the BIST group
    for name in ("bist_gate_setup", "bist_gate_hold"):
        if session["mode"] == "shift":
            figures[name], figures[name + "_paths"] = None, 0
        else:
            figures[name], figures[name + "_paths"] = path_slacks(session, name + ".rpt")
    figures["arrivals"] = re.findall(r"^clock arrival (.*)$", summary, re.MULTILINE)
    if len(figures["arrivals"]) != 3:
        raise CheckError(f"{session['mode']} {session['corner']}: clock arrival lines missing")
    for name in ("setup.rpt", "hold.rpt"):
        path_slacks(session, name)

    bist = re.search(r"^(bist_enable: .*)$", summary, re.MULTILINE)
    if not bist:
        raise CheckError(f"{session['mode']} {session['corner']}: BIST enable line missing")
    reference = re.search(r"^port reference: clk,(\S+)", summary, re.MULTILINE)

    # A missing line means the annotation is unknown, never that it is complete
    annotation = read_report(session, "annotation.rpt")
    drivers    = {}
    for key, phrase in (("unannotated", "unannotated drivers"),
                        ("partial",     "partially unannotated drivers")):
        match = re.search(rf"^Found (\d+) {phrase}", annotation, re.MULTILINE)
        if not match:
            raise CheckError(f"{session['mode']} {session['corner']}: no 'Found N {phrase}' line "
                             f"in annotation.rpt, so the SPEF annotation is unknown")
        drivers[key] = int(match.group(1))
    electrical = electrical_violators(session, read_report(session, "electrical.rpt"))
    boundary, boundary_violators = boundary_electrical(session, read_report(session, "boundary_electrical.rpt"))

    figures.update({
        "mode":        session["mode"],
        "corner":      session["corner"],
        "sdc":         session["sdc"],
        "lane_spef":   session.get("lane_spef_source", session["lane_spef"]),
        "top_spef":    session.get("top_spef_source", session["top_spef"]),
        "diodes":      session.get("diodes", {}),
        "joined":      session.get("joined", 0),
        "notes":       session["notes"],
        "bist":        bist.group(1),
        "reference":   reference.group(1) if reference else "ideal clock",
        "unannotated": drivers["unannotated"],
        "partial":     drivers["partial"],
        "electrical":  sum(electrical.values()),
        "violators":   electrical,
        "boundary":    boundary,
        "boundary_violators": boundary_violators,
    })
    return figures


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def table(results):
    header = f"{'mode':<6} {'corner':<6}" + "".join(f" {title:>12}" for _, title in COLUMNS)
    lines  = [header, "-" * len(header)]
    for figures in results:
        lines.append(f"{figures['mode']:<6} {figures['corner']:<6}"
                     + "".join(f" {'-':>12}" if figures[key] is None else f" {figures[key]:>12.3f}"
                               for key, _ in COLUMNS))
    return lines


def write_summary(args, results, failures):
    lines = ["Flat timing of dru with four dru_lane netlists, slacks in ns", ""]
    lines += table(results)
    lines += ["", f"lane netlist: {args.lane_netlist}", f"top netlist:  {args.top_netlist}"]
    lines += [f"ESTIMATE, {note}" for note in args.estimate]
    for figures in results:
        tag = f"{figures['mode']} {figures['corner']}"
        lines.append(f"{tag}: lane SPEF {figures['lane_spef']}, top SPEF {figures['top_spef'] or 'none'}")
        lines.append(f"{tag}: antenna diodes bridged, lane {figures['diodes'].get('lane_spef', 0)}, "
                     f"top {figures['diodes'].get('top_spef', 0)}")
        lines.append(f"{tag}: one SPEF of both levels, {figures['joined']} lane pins joined "
                     f"to their top nets" if figures["joined"] else
                     f"{tag}: ESTIMATE, lane and top SPEF read level by level, "
                     f"so nets across the lane pins are partly annotated")
        lines.append(f"{tag}: {figures['bist']}, ports against {figures['reference']}")
        for arrival in figures["arrivals"]:
            lines.append(f"{tag}: clock arrival at the {arrival}")
        lines.append(f"{tag}: {figures['unannotated']} unannotated and {figures['partial']} partly "
                     f"annotated drivers (not judged here)")
        violators = ", ".join(f"{kind} {count}" for kind, count in figures["violators"].items())
        lines.append(f"{tag}: violators of {violators}")
        margins = ", ".join(f"{kind} {slack:.3f}" for kind, slack in sorted(figures["boundary"].items()))
        lines.append(f"{tag}: nets across the lane pins, worst slack of {margins}, "
                     f"{figures['boundary_violators']} violators")
        for note in figures["notes"]:
            lines.append(f"{tag}: ESTIMATE, {note}")
    lines.append("")
    for failure in failures:
        lines.append(failure)
    lines.append("FAIL flat_timing" if failures else "PASS flat_timing")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(text)
    with open(os.path.join(args.out, "summary.json"), "w") as summary:
        json.dump(results, summary, indent=1)
    print(text, end="")


def run(args):
    os.makedirs(args.out, exist_ok=True)
    plan    = sessions(args)
    missing = missing_files(args, plan)
    for path in missing:
        print(f"ERROR: missing file {path}")
    if missing:
        print("FAIL flat_timing: input files missing, no session started")
        return ERROR_CODE

    bridge_all(args, plan)
    results = {}
    errors  = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run_session, args, session): session for session in plan}
        for job in concurrent.futures.as_completed(jobs):
            session = jobs[job]
            try:
                results[(session["mode"], session["corner"])] = job.result()
            except CheckError as error:
                errors.append(f"ERROR: {error}")
    if errors:
        for error in errors:
            print(error)
        print(f"FAIL flat_timing: {len(errors)} of {len(plan)} sessions failed")
        return ERROR_CODE

    ordered  = [results[(session["mode"], session["corner"])] for session in plan]
    failures = []
    for figures in ordered:
        if figures["joined"] and figures["partial"]:
            failures.append(f"ERROR: {figures['mode']} {figures['corner']} {figures['partial']} drivers "
                            f"partly annotated in the SPEF of both levels")
        if figures["electrical"] or figures["boundary_violators"]:
            failures.append(f"ERROR: {figures['mode']} {figures['corner']} {figures['electrical']} slew, "
                            f"capacitance and fanout violators, {figures['boundary_violators']} of them "
                            f"on nets across the lane pins")
        for key in SLACKS:
            if figures[key] is not None and figures[key] < 0:
                title = dict(COLUMNS)[key]
                failures.append(f"ERROR: {figures['mode']} {figures['corner']} {title} {figures[key]:.3f} ns")
    write_summary(args, ordered, failures)
    return FAIL_CODE if failures else PASS_CODE


# ----------------------------------------------------------------------------
# Comparison of two runs, for the selftest
# ----------------------------------------------------------------------------

def compare(args):
    def load(folder):
        with open(os.path.join(folder, "summary.json")) as summary:
            return {(figures["mode"], figures["corner"]): figures for figures in json.load(summary)}

    reference = load(args.reference)
    changed   = load(args.changed)
    status    = PASS_CODE
    for key, figures in changed.items():
        if key not in reference:
            print(f"ERROR: {' '.join(key)} missing from the reference run")
            status = FAIL_CODE
            continue
        shift = reference[key]["setup_wns"] - figures["setup_wns"]
        hold  = reference[key]["hold_wns"] - figures["hold_wns"]
        print(f"{' '.join(key)}: setup WNS moved by {shift:.3f} ns, hold WNS by {hold:.3f} ns")
        if abs(shift - args.setup_shift) > 0.002 or abs(hold) > 0.002:
            print(f"ERROR: {' '.join(key)}: expected a setup shift of {args.setup_shift:.3f} ns "
                  f"and no hold change")
            status = FAIL_CODE
    if not changed:
        print("ERROR: the changed run holds no session")
        status = FAIL_CODE
    return status


def main():
    parser  = argparse.ArgumentParser(description=__doc__)
    command = parser.add_subparsers(dest="command", required=True)

    flat = command.add_parser("run")
    flat.add_argument("--lane-netlist", required=True)
    flat.add_argument("--top-netlist", required=True)
    for level in ("lane", "top"):
        flat.add_argument(f"--{level}-spef", default="")
        for corner in CORNERS:
            flat.add_argument(f"--{level}-spef-{corner}", default="")
    flat.add_argument("--constraints", default="constraints")
    flat.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    flat.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    flat.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    flat.add_argument("--estimate", action="append", default=[], metavar="NOTE")
    flat.add_argument("--jobs", type=int, default=4)
    flat.add_argument("--out", required=True)

    check = command.add_parser("compare")
    check.add_argument("reference")
    check.add_argument("changed")
    check.add_argument("--setup-shift", type=float, required=True)

    args = parser.parse_args()
    try:
        return run(args) if args.command == "run" else compare(args)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("FAIL flat_timing")
        return ERROR_CODE


if __name__ == "__main__":
    sys.exit(main())
