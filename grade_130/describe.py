#!/usr/bin/env python3
# ============================================================================
# describe.py : design descriptions of the 130 MHz grade
# ============================================================================

"""Sets the grade's period in the unit's and the lane's design descriptions
of the source tree, and gives both benches release 1.1's runs with the
grade's period. A copy of each, with paths from the project's root, is
written to signoff/ in the tree for the sign-off configurations."""

import copy
import json
import os
import sys

PERIOD_NS = 7.692


def load(path):
    with open(path) as handle:
        return json.load(handle)


def save(design, path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def graded(design, runs):
    design = copy.deepcopy(design)
    for clock in design["clocks"]:
        clock["period_ns"] = PERIOD_NS
        clock["target_ns"] = PERIOD_NS
    design["bench"]["plusargs"] = [f"{run} +period_ns={PERIOD_NS}" for run in runs]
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
    tree, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    unit_path = os.path.join(tree, "design.json")
    lane_path = os.path.join(tree, "designs", "dru_lane.json")

    # Release 1.1's runs are those of the patched unit description
    unit = load(unit_path)
    runs = unit["bench"]["plusargs"]
    unit = graded(unit, runs)
    lane = graded(load(lane_path), runs)

    save(unit, unit_path)
    save(lane, lane_path)
    save(rooted(unit, prefix), os.path.join(tree, "signoff", "dru.json"))
    save(rooted(lane, prefix), os.path.join(tree, "signoff", "dru_lane.json"))


if __name__ == "__main__":
    main()
