#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py : antenna ratios of a GDS by the kit's deck, counting a
#                  diode or driver only from the metal that joins it
# ============================================================================

# signoff judges antennas with check_antennas, which sees of a macro only
# what its LEF states, and the kit's antenna deck counts a driver or diode
# that only a higher metal joins. This check runs a stricter copy of the
# kit's deck, made at run time in the output folder: for each metal and via
# layer, the area on a net that a diode of more than 0.16 um2 joins through
# that layer or lower ones counts zero, and the deck's diode flag is held at
# zero, so the limits without a diode (200 for metal, 20 for vias) apply.
# Every ratio at or above its limit fails.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# (pattern, replacement, expected number of replacements) on the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"(?m)^( *)script_dir = .*$", None, 1),
]

# The cumulative metal and via checks that the deck must report, found or not
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


# The deck's property that each cumulative rule judges
RATIO = {"Ant.b_Metal1": "m1_ratio"}
RATIO.update({f"Ant.b_{layer}": f"sum_m1_{short}" for layer, short in
              [("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
               ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]})


def fail(message):
    print(f"ERROR: {message}")
    print("FAIL antenna_gds")
    sys.exit(1)


def strict_deck(out_dir):
    with open(os.path.join(DECKS, "antenna.drc")) as deck:
        text = deck.read()
    for pattern, replacement, expected in EDITS:
        if replacement is None:
            replacement = lambda match: f"{match.group(1)}script_dir = '{DECKS}'"
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's antenna deck has {count} places for /{pattern}/, expected {expected}")
    path = os.path.join(out_dir, "strict_antenna.drc")
    with open(path, "w") as deck:
        deck.write(text)
    return path


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        boxes = []
        for value in item.iter("value"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) >= 4:
                boxes.append((min(numbers[0::2]), min(numbers[1::2]),
                              max(numbers[0::2]), max(numbers[1::2])))
        items.append((category, boxes, [v.text for v in item.iter("value")]))
    return [c.strip("'") for c in categories if c], items


def main():
    parser = argparse.ArgumentParser(description="antenna ratios of a GDS by a strict copy of the kit's deck")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=14400)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    deck   = strict_deck(arguments.out)
    report = os.path.join(arguments.out, "antenna.lyrdb")
    log    = os.path.join(arguments.out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    print("Running:", " ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout ran over {arguments.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (log {log})")

    categories, items = read_report(report)
    expected = [f"Ant.b_{layer}" for layer in LAYERS] + [f"Ant.d_{via}" for via in VIAS]
    missing = [name for name in expected if name not in categories]
    if missing:
        fail(f"the report {report} has no category {', '.join(missing)}")

    counts = {}
    for category, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    print(f"{len(categories)} rules checked on {arguments.top} in {arguments.gds}")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    for category, boxes, values in items:
        where = ""
        if boxes:
            x1, y1, x2, y2 = boxes[0]
            where = f" at ({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}) um"
        ratios = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.eE+]+)", " ".join(v or "" for v in values)))
        ratio = ratios.get(RATIO.get(category, ""))
        figure = f", ratio {float(ratio):.1f}" if ratio is not None else ""
        print(f"VIOLATION {category}{where}{figure}")
    if items:
        print(f"{len(items)} antenna violations")
        print("FAIL antenna_gds")
        sys.exit(1)
    print("0 antenna violations")
    print("PASS antenna_gds")


if __name__ == "__main__":
    main()
