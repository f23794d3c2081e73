#!/usr/bin/env python3
"""Synthesis cell summary"""

import re
import sys
from pathlib import Path

# the scan twin of each plain flip-flop, with both areas from the slow Liberty
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": ("sg13g2_sdfrbpq_1", 48.9888, 63.504),
    "sg13g2_dfrbpq_2": ("sg13g2_sdfrbpq_2", 50.8032, 72.576),
    "sg13g2_dfrbp_1": ("sg13g2_sdfrbp_1", 52.6176, 68.9472),
    "sg13g2_dfrbp_2": ("sg13g2_sdfrbp_2", 54.432, 72.576),
}


def read_cells(path):
    """Return {cell: (count, area)} from a cell usage report."""
    cells = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit(f"synth_summary: no cells read from {path}")
    return cells


def summarize(cells):
    figures = {"cells": 0, "buffers": 0, "flip_flops": 0, "latches": 0, "clock_gates": 0,
               "macros": 0, "cell_area_um2": 0.0, "buffer_area_um2": 0.0, "macro_area_um2": 0.0,
               "scan_area_added_um2": 0.0}
    for name, (count, area) in cells.items():
        figures["cells"] += count
        if name.startswith("RM_IHPSG13"):
            figures["macros"] += count
            figures["macro_area_um2"] += area
            continue
        figures["cell_area_um2"] += area
        if re.match(r"sg13g2_buf_\d+$", name):
            figures["buffers"] += count
            figures["buffer_area_um2"] += area
        if re.match(r"sg13g2_s?dfrbpq?_\d+$", name) or name.startswith("sg13g2_sdfbbp"):
            figures["flip_flops"] += count
        if name.startswith("sg13g2_dllrq") or name.startswith("sg13g2_dlhq"):
            figures["latches"] += count
        if name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"):
            figures["clock_gates"] += count
        if name in SCAN_TWIN:
            _, plain, scan = SCAN_TWIN[name]
            figures["scan_area_added_um2"] += count * (scan - plain)
    figures["cells_without_buffers"] = figures["cells"] - figures["buffers"]
    figures["cell_area_without_buffers_um2"] = figures["cell_area_um2"] - figures["buffer_area_um2"]
    figures["scan_cell_area_um2"] = figures["cell_area_without_buffers_um2"] + figures["scan_area_added_um2"]
    return figures


def main():
    build, top = Path(sys.argv[1]), sys.argv[2]
    figures = summarize(read_cells(build / f"{top}_cells.txt"))
    lines = []
    for key, value in figures.items():
        lines.append(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}")
    (build / f"{top}_summary.txt").write_text("\n".join(lines) + "\n")
    print(f"synth: {top}: {figures['cells']} cells, {figures['cells_without_buffers']} without buffers, "
          f"{figures['flip_flops']} flip-flops, {figures['cell_area_without_buffers_um2']:.0f} um2 of cells "
          f"without buffers, {figures['macro_area_um2']:.0f} um2 of macros")


if __name__ == "__main__":
    main()
