#!/usr/bin/env python3
"""Core and die sides of the core partition"""

import argparse
import math
import os
import re
from pathlib import Path

UTILIZATION = 0.53
# core ring, I/O cell, bond pad and the gap to the seal ring, on each side
DIE_MARGIN_UM = 60 + 180 + 70 + 70


def tcl_setting(text, name):
    """The value of 'set NAME VALUE' in a settings file, braces taken off."""
    match = re.search(r"^set " + re.escape(name) + r" (.*)$", text, re.M)
    if not match:
        raise SystemExit(f"floorplan_size: no setting {name}")
    return match.group(1).strip().strip("{}").split()


def cell_areas(liberty):
    areas = {}
    cell = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def spare_area(settings, logic_cells):
    """Cells and area of the spares that the part's settings ask for."""
    text = Path(settings).read_text()
    liberty = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    areas = cell_areas(liberty)
    percent = float(tcl_setting(text, "spare(percent)")[0])
    mix = tcl_setting(text, "spare(cluster)")
    mix = [(mix[index], int(mix[index + 1])) for index in range(0, len(mix), 2)]
    units = len(tcl_setting(text, "spare(units)")) // 2
    tie = tcl_setting(text, "spare(tie)")[0]
    fanout = int(tcl_setting(text, "spare(tie_fanout)")[0])
    flop = tcl_setting(text, "spare(flop)")[0]
    flops = units * int(tcl_setting(text, "spare(flops_per_unit)")[0])
    cluster_cells = sum(count for _, count in mix)
    # two inputs a gate, three for a multiplexer
    cluster_inputs = sum(count * (3 if "mux" in master else 1 if re.search(r"inv|buf", master) else 2) for master, count in mix)
    clusters = max(1, round(logic_cells * percent / 100 / cluster_cells))
    ties = clusters * math.ceil(cluster_inputs / fanout) + flops
    gates = clusters * cluster_cells
    area = clusters * sum(areas[master] * count for master, count in mix) + ties * areas[tie] + flops * areas[flop]
    return gates, flops, ties, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--top", default="smr_core")
    parser.add_argument("--spares", help="the part's settings, whose spare cells count in the area")
    args = parser.parse_args()

    figures = {}
    for line in (Path(args.build) / f"{args.top}_summary.txt").read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    placed_area = figures["scan_cell_area_um2"] + figures["macro_area_um2"]
    spares_note = ""
    if args.spares:
        gates, flops, ties, area = spare_area(args.spares, figures["cells_without_buffers"])
        placed_area += area
        spares_note = f", {area:.0f} um2 of spares ({gates} gates, {flops} flip-flops, {ties} ties)"
    core_side = math.ceil(math.sqrt(placed_area / UTILIZATION))
    die_side = core_side + 2 * DIE_MARGIN_UM
    print("# Core and die sides")
    print(f"# Written by scripts/floorplan_size.py from {int(figures['flip_flops'])} flip-flops taken as scan "
          f"flip-flops, {figures['scan_cell_area_um2']:.0f} um2 of cells and {figures['macro_area_um2']:.0f} um2 "
          f"of macros{spares_note} at {UTILIZATION:.0%}.")
    print(f"set core_side_um {core_side}")
    print(f"set die_side_um {die_side}")


if __name__ == "__main__":
    main()
