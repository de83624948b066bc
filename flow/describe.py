#!/usr/bin/env python3
# ============================================================================
# describe.py : design descriptions of the assembled source tree
# ============================================================================

"""Writes copies of the unit's and the lane's design descriptions of the
source tree, with paths from the project's root, to signoff/ in the tree
for the sign-off configurations. With --period, a speed grade's period is
set first, and both benches run the unit's runs at that period."""

import argparse
import copy
import json
import os


def load(path):
    with open(path) as handle:
        return json.load(handle)


def save(design, path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def graded(design, runs, period):
    design = copy.deepcopy(design)
    for clock in design["clocks"]:
        clock["period_ns"] = period
        clock["target_ns"] = period
    design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in runs]
    return design


def rooted(design, prefix):
    design = copy.deepcopy(design)

    def moved(paths):
        return [f"{prefix}/{entry}" for entry in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = f"{prefix}/{design['model']}"
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree")
    parser.add_argument("prefix")
    parser.add_argument("--period", type=float)
    args = parser.parse_args()

    prefix    = args.prefix.rstrip("/")
    unit_path = os.path.join(args.tree, "design.json")
    lane_path = os.path.join(args.tree, "designs", "dru_lane.json")
    unit      = load(unit_path)
    lane      = load(lane_path)

    # A grade runs the unit's runs, those of the patched description
    if args.period:
        runs = unit["bench"]["plusargs"]
        unit = graded(unit, runs, args.period)
        lane = graded(lane, runs, args.period)
        save(unit, unit_path)
        save(lane, lane_path)

    save(rooted(unit, prefix), os.path.join(args.tree, "signoff", "dru.json"))
    save(rooted(lane, prefix), os.path.join(args.tree, "signoff", "dru_lane.json"))


if __name__ == "__main__":
    main()
