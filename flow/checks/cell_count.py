#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell counts from a Yosys synthesis report
# ============================================================================

import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
FLOPS   = re.compile(r"^sg13g2_s?df")
TIES    = re.compile(r"^sg13g2_tie")


def read_cells(path):
    cells = {}
    listing = False
    for line in open(path):
        if re.match(r"^\s+\d+\s+\S+\s+cells\s*$", line):
            listing = True
            cells = {}
            continue
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", line)
        if listing and match:
            cells[match.group(2)] = int(match.group(1))
        elif listing:
            listing = False
    return cells


def main():
    cells  = read_cells(sys.argv[1])
    total  = sum(cells.values())
    macros = sum(n for name, n in cells.items() if not name.startswith("sg13g2_"))
    buffer = sum(n for name, n in cells.items() if BUFFERS.match(name))
    flops  = sum(n for name, n in cells.items() if FLOPS.match(name))
    ties   = sum(n for name, n in cells.items() if TIES.match(name))
    logic  = total - macros - buffer - flops - ties
    print(f"cells total           {total:8d}")
    print(f"  macros and blocks   {macros:8d}")
    print(f"  flops               {flops:8d}")
    print(f"  buffers             {buffer:8d}")
    print(f"  ties                {ties:8d}")
    print(f"  logic               {logic:8d}")
    print(f"cells without buffers {total - buffer:8d}")


if __name__ == "__main__":
    main()
