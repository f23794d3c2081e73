#!/usr/bin/env python3
"""Cells, flip-flops and area of each unit of a synthesized core"""

import argparse
import re
import sys
from pathlib import Path

# units by the leading part of a cell's name
UNITS = [
    ("engine L1", r"g_band\[0\]\.u_engine\."),
    ("engine L2", r"g_band\[1\]\.u_engine\."),
    ("engine L5", r"g_band\[2\]\.u_engine\."),
    ("sample FIFOs", r"g_band\[\d\]\.u_fifo\."),
    ("loop engine", r"u_loop_engine\."),
    ("index engine", r"u_index_engine\."),
    ("host writer", r"u_host_writer\."),
    ("SPI slave", r"u_spi_slave\."),
    ("registers", r"u_regs\."),
    ("MBIST", r"u_mbist\.|u_\w+\.u_collar\."),
    ("SRAM wrappers", r"u_(history_l\d|host_buffer\d|loop_state|index_sums)\."),
    ("clocks and resets", r"u_clock_reset\."),
]


def read_liberty(paths):
    """Return {cell: area} and {cell: output pins} from Liberty files."""
    areas = {}
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?output", line)
            if match and cell and pin:
                outputs[cell].add(pin)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas, outputs


def read_netlist(path):
    """Return a list of (cell, name, {pin: net}) for every instance."""
    instances = []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        instances.append((cell, name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    print(f"unit-split: {len(areas)} cell areas read, {len(instances)} instances", file=sys.stderr)
    unknown = sorted({cell for cell, _, _ in instances if cell not in areas})
    if unknown:
        sys.exit(f"unit-split: no area for {unknown}")

    # registers and macros take the unit of their name
    patterns = [(name, re.compile(r"\\?(" + pattern + ")")) for name, pattern in UNITS]
    unit_of = {}
    for index, (cell, name, _) in enumerate(instances):
        for unit_name, pattern in patterns:
            if pattern.match(name):
                unit_of[index] = unit_name
                break

    # A gate takes the unit of the nearest named cell that it feeds, found
    # backwards from the named cells one level of gates at a time.
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = index
    frontier = list(unit_of)
    while frontier:
        following = []
        for index in frontier:
            cell, name, pins = instances[index]
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    continue
                source = driver.get(net)
                if source is not None and source not in unit_of:
                    unit_of[source] = unit_of[index]
                    following.append(source)
        frontier = following

    figures = {name: [0, 0, 0.0] for name, _ in UNITS}
    figures["other"] = [0, 0, 0.0]
    for index, (cell, name, _) in enumerate(instances):
        unit = unit_of.get(index, "other")
        figures[unit][0] += 1
        if re.match(r"sg13g2_s?dfrbpq?_\d", cell):
            figures[unit][1] += 1
        figures[unit][2] += areas[cell]
    total = [sum(values[i] for values in figures.values()) for i in range(3)]
    print(f"| unit | cells | flip-flops | area (um2) |")
    print(f"|---|---|---|---|")
    for name, (cells, flops, area) in figures.items():
        print(f"| {name} | {cells} | {flops} | {area:.0f} |")
    print(f"| total | {total[0]} | {total[1]} | {total[2]:.0f} |")


if __name__ == "__main__":
    main()
