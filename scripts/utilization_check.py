#!/usr/bin/env python3
"""Core utilization check"""

import argparse
import fnmatch
import math
import os
import re
import sys

from check_floorplan import UTILIZATION, read_settings
from def_shapes import read_def, read_lef

NAME = "utilization-check"
PHYSICAL_CELLS = r"^sg13g2_(fill|decap)_|tap"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def site_step(lef_path, site):
    # the smallest side that is whole rows and whole sites, as the floorplan snaps it
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"^SITE\s+{re.escape(site)}\b(.*?)^END\s+{re.escape(site)}", text, re.S | re.M)
    if not match:
        fail(f"no site {site} in {lef_path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(1))
    width, height = (round(float(v) * 100) for v in size.groups())
    return width * height // math.gcd(width, height) / 100.0


def site_size(lef_path, site):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"^SITE\s+{re.escape(site)}\b(.*?)^END\s+{re.escape(site)}", text, re.S | re.M)
    if not match:
        fail(f"no site {site} in {lef_path}")
    width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(1)).groups()
    return float(width), float(height)


def cell_area(design, lef, names=None):
    logic, physical, macros = 0.0, 0.0, 0.0
    for name, component in design["components"].items():
        if names is not None and name not in names:
            continue
        master = component["master"]
        if master not in lef["sizes"]:
            fail(f"no LEF size for {master} in {design['path']}")
        width, height = lef["sizes"][master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        elif re.search(PHYSICAL_CELLS, master):
            physical += width * height
        else:
            logic += width * height
    return logic, physical, macros


def main():
    parser = argparse.ArgumentParser(description="Holds the core's starting utilization to the target and reports it after placement and routing.")
    parser.add_argument("--settings", required=True, help="layout settings of the core")
    parser.add_argument("--size", required=True, help="core and die sides written from the first synthesis")
    parser.add_argument("--floorplan", required=True, help="DEF of the netlist that enters placement, with its scan flip-flops")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--routed", required=True, help="DEF after routing")
    parser.add_argument("--spares", help="name pattern of the spare cells, which count from the placed DEF when the floorplan lacks them")
    parser.add_argument("--break", dest="broken", choices=["smaller-core"], help="take a core side 10%% under the size file's, which must fail")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.size, arguments.floorplan, arguments.placed, arguments.routed):
        if not os.path.exists(path):
            fail(f"no file {path}")
    settings = read_settings(arguments.settings)
    platform = settings["kit(platform)"]
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{settings['kit(sram)']}/lef/{m}.lef" for m in settings["kit(macros)"].split()]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"no kit file {path}")
    lef = read_lef(lefs)

    # core side of the settings
    with open(arguments.size) as handle:
        match = re.search(r"^set core_side_um\s+(\S+)", handle.read(), re.M)
    if not match:
        fail(f"no core_side_um in {arguments.size}")
    side = float(match.group(1))
    if arguments.broken:
        side *= 0.9
        say(f"bad input: core side taken 10% under {arguments.size}, {side:.2f} um")
    margin = float(settings["floorplan(die_margin_um)"])
    tolerance = float(settings["floorplan(utilization_tolerance)"])
    snap = settings.get("floorplan(snap)", "common")
    if snap == "common":
        step = site_step(lefs[1], settings["kit(site)"])
        core_side = core_height = round(side / step) * step
        say(f"core {core_side:.2f} um square ({side:.2f} um snapped to {step:.2f} um), die margin {margin:.2f} um, from {arguments.size} and {arguments.settings}")
    else:
        # whole sites across and whole rows up, as the floorplan snaps each
        site_width, row_height = site_size(lefs[1], settings["kit(site)"])
        core_side = round(side / site_width) * site_width
        core_height = round(side / row_height) * row_height
        say(f"core {core_side:.2f} by {core_height:.2f} um ({side:.2f} um snapped to sites and rows), die margin {margin:.2f} um, "
            f"from {arguments.size} and {arguments.settings}")
    if os.environ.get("PART_SETTINGS"):
        say(f"part settings {os.environ['PART_SETTINGS']} read after {arguments.settings}")
    failures = []

    # each stage's cells over the core
    figures = {}
    designs = {}
    for label, path in (("starting", arguments.floorplan), ("placed", arguments.placed), ("routed", arguments.routed)):
        design = designs[label] = read_def(path, lef, region=(0.0, 0.0, 0.0, 0.0))
        die = design["die"]
        die_side = die[2] - die[0]
        die_height = die[3] - die[1]
        if core_height == core_side:
            if abs(die_side - (core_side + 2 * margin)) > 0.01 or abs(die_height - die_side) > 0.01:
                failures.append(f"{label} die {die_side:.2f} um is not the settings' {core_side + 2 * margin:.2f} um")
        elif abs(die_side - (core_side + 2 * margin)) > 0.01 or abs(die_height - (core_height + 2 * margin)) > 0.01:
            failures.append(f"{label} die {die_side:.2f} by {die_height:.2f} um is not the settings' "
                            f"{core_side + 2 * margin:.2f} by {core_height + 2 * margin:.2f} um")
        logic, physical, macros = cell_area(design, lef)
        value = (logic + macros) / (core_side * core_height)
        figures[label] = value
        say(f"{label}: {logic:.0f} um2 of cells and {macros:.0f} um2 of macros, {100 * value:.1f}% of the core "
            f"({physical:.0f} um2 of fill and decap not counted), from {path}")

    # Count the spare cells at the start too. Those that the floorplan lacks
    # are taken from the placed DEF, where they are first placed.
    if arguments.spares:
        start = designs["starting"]["components"]
        spares = {name for name in designs["placed"]["components"] if fnmatch.fnmatchcase(name, arguments.spares)}
        added = spares - set(start)
        logic, _, _ = cell_area(designs["placed"], lef, added)
        figures["starting"] += logic / (core_side * core_height)
        say(f"starting: {len(spares)} spare cells named {arguments.spares}, {len(spares) - len(added)} in the floorplan and "
            f"{len(added)} ({logic:.0f} um2) added from {arguments.placed}")
        if not spares:
            failures.append(f"no spare cells named {arguments.spares} in {arguments.placed}")

    # the target holds on the netlist that enters placement
    value = figures["starting"]
    ok = abs(value - UTILIZATION) <= tolerance
    say(f"starting utilization {100 * value:.1f}% against {100 * UTILIZATION:.0f}% within {100 * tolerance:.0f} points: {'met' if ok else 'missed'}")
    if not ok:
        failures.append(f"starting utilization {100 * value:.1f}% is outside {100 * (UTILIZATION - tolerance):.0f}% to {100 * (UTILIZATION + tolerance):.0f}%")
    say(f"final routed utilization {100 * figures['routed']:.1f}%, placed {100 * figures['placed']:.1f}%")

    if failures:
        say(f"FAIL {'; '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
