#!/usr/bin/env python3
"""Core and die sides of smr_core"""

import math
import sys
from pathlib import Path

UTILIZATION = 0.53
# core ring, I/O cell, bond pad and the gap to the seal ring, on each side
DIE_MARGIN_UM = 60 + 180 + 70 + 70


def main():
    build = Path(sys.argv[1])
    figures = {}
    for line in (build / "smr_core_summary.txt").read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    placed_area = figures["scan_cell_area_um2"] + figures["macro_area_um2"]
    core_side = math.ceil(math.sqrt(placed_area / UTILIZATION))
    die_side = core_side + 2 * DIE_MARGIN_UM
    print("# Core and die sides")
    print(f"# Written by scripts/floorplan_size.py from {int(figures['flip_flops'])} flip-flops taken as scan "
          f"flip-flops, {figures['scan_cell_area_um2']:.0f} um2 of cells and {figures['macro_area_um2']:.0f} um2 "
          f"of macros at {UTILIZATION:.0%}.")
    print(f"set core_side_um {core_side}")
    print(f"set die_side_um {die_side}")


if __name__ == "__main__":
    main()
