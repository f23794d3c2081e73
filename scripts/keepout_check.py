#!/usr/bin/env python3
"""Keep-out check of both levels"""

import argparse
import os
import re
import sys

from check_floorplan import KEEPOUT_UM, SIGNAL_LAYERS, read_settings
from def_shapes import overlaps, read_def, read_lef, transform

NAME = "keepout-check"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def covered(square, rects):
    # true when the union of rects covers the square, tested cell by cell between their edges
    inside = [r for r in rects if overlaps(r, square)]
    xs = sorted({square[0], square[2]} | {min(max(v, square[0]), square[2]) for r in inside for v in (r[0], r[2])})
    ys = sorted({square[1], square[3]} | {min(max(v, square[1]), square[3]) for r in inside for v in (r[1], r[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-6 or y1 - y0 < 1e-6:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in inside):
                return False
    return True


class Mutation:
    # one bad edit of the DEF as it is read: a cell or a wire moved into the square
    def __init__(self, kind, corner=None):
        self.kind = kind
        self.done = None
        self.dbu = None
        self.corner = corner
        self.fixed = corner is not None

    def __call__(self, section, text):
        if section == "HEADER":
            if text.startswith("UNITS"):
                self.dbu = float(re.search(r"MICRONS\s+(\d+)", text).group(1))
            elif text.startswith("ROW") and not self.fixed:
                x, y = (float(v) / self.dbu for v in text.split()[3:5])
                self.corner = (x, y) if self.corner is None else (min(self.corner[0], x), min(self.corner[1], y))
            return text
        if self.done or self.corner is None:
            return text
        x = int((self.corner[0] + KEEPOUT_UM / 2) * self.dbu)
        y = int((self.corner[1] + KEEPOUT_UM / 2) * self.dbu)
        if self.kind == "cell" and section == "COMPONENTS" and re.search(r"^- \S+ sg13g2_(?!fill|decap)\w+ \+ (PLACED|FIXED)", text):
            self.done = text.split()[1]
            return re.sub(r"(\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+", rf"\g<1>{x} {y}", text, count=1)
        if self.kind == "wire" and section == "NETS" and "+ ROUTED" in text and "USE POWER" not in text and "USE GROUND" not in text:
            self.done = text.split()[1]
            segment = f" NEW Metal2 ( {x} {y} ) ( {x + int(10 * self.dbu)} {y} )"
            return re.sub(r"\s*;\s*$", segment + " ;", text)
        return text


def core_square(design):
    # the core area starts at the lowest and leftmost row
    if design["rows"] is None:
        fail(f"no rows in {design['path']}, so the core area is unknown")
    x, y = design["rows"]
    return (x, y, x + KEEPOUT_UM, y + KEEPOUT_UM)


def chip_square(design, lef, instance, local):
    component = design["components"].get(instance)
    if component is None or component["origin"] is None:
        fail(f"no placed instance {instance} in {design['path']}")
    width, height = lef["sizes"][component["master"]]
    return transform(local, component["origin"], component["orient"], width, height)


def judge(design, square, skip, label):
    # count instances, signal wires and signal pins that meet the square
    failures = []
    unsized = [n for n, c in design["components"].items() if c["box"] is None]
    if unsized:
        failures.append(f"{len(unsized)} {label} instances unplaced or without a LEF size, such as {unsized[0]}")
    inside = [n for n, c in design["components"].items() if n != skip and c["box"] and overlaps(c["box"], square)]
    say(f"{label}: {len(design['components'])} instances, {len(inside)} in the square" + (f", such as {inside[0]} ({design['components'][inside[0]]['master']})" if inside else ""))
    if inside:
        failures.append(f"{len(inside)} {label} instances in the square")
    wires = design["wires"]
    say(f"{label}: {design['routed_nets']} of {design['nets']} nets routed, {design['signal_wires']} signal wire and via pieces, "
        f"{len(wires)} in the square" + (f", such as {wires[0][1]} of net {wires[0][0]}" if wires else "")
        + f"; {design['supply_wires']} supply pieces not judged")
    if wires:
        failures.append(f"{len(wires)} {label} signal wire pieces in the square")
    pins = [p for p in design["pins"] if p[1] not in ("POWER", "GROUND")]
    unplaced = [p for p in pins if p[3] is None]
    in_square = [p for p in pins if p[3] is not None and overlaps(p[3], square)]
    say(f"{label}: {len(pins)} signal pin shapes, {len(in_square)} in the square, {len(unplaced)} unplaced")
    if in_square or unplaced:
        failures.append(f"{len(in_square)} {label} pin shapes in the square, {len(unplaced)} unplaced")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds both levels to the south-west keep-out of the core.")
    parser.add_argument("--settings", required=True, help="layout settings of the core, for the kit")
    parser.add_argument("--core-def", required=True, help="routed DEF of the core")
    parser.add_argument("--core-lef", required=True, help="abstract of the core, which must obstruct the square")
    parser.add_argument("--core-cell", default="smr_core", help="the core's cell name in its abstract")
    parser.add_argument("--chip-def", help="routed DEF of the chip")
    parser.add_argument("--chip-lefs", nargs="*", default=[], help="LEF files of the top's pads and bond pads")
    parser.add_argument("--instance", default="u_core", help="instance of the core in the chip")
    parser.add_argument("--break", dest="broken", choices=["cell", "wire", "chip-cell", "chip-wire"],
                        help="move one cell or one wire of the core DEF, or of the chip DEF, into the square, which must fail")
    arguments = parser.parse_args()

    for path in [arguments.settings, arguments.core_def, arguments.core_lef] + ([arguments.chip_def] if arguments.chip_def else []) + arguments.chip_lefs:
        if not os.path.exists(path):
            fail(f"no file {path}")
    settings = read_settings(arguments.settings)
    platform = settings["kit(platform)"]
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{settings['kit(sram)']}/lef/{m}.lef" for m in settings["kit(macros)"].split()]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"no kit file {path}")
    lef = read_lef(lefs + [arguments.core_lef] + arguments.chip_lefs)
    failures = []

    # routed core
    mutation = Mutation(arguments.broken) if arguments.broken in ("cell", "wire") else None
    say(f"reading {arguments.core_def}")
    core = read_def(arguments.core_def, lef, region=core_square, mutate=mutation)
    square = core_square(core)
    say(f"core: square {square[0]:.2f} {square[1]:.2f} to {square[2]:.2f} {square[3]:.2f} um, at the lowest row")
    if mutation:
        if not mutation.done:
            fail(f"the bad input could not be made: no {arguments.broken} to move")
        say(f"bad input: {arguments.broken} of {mutation.done} moved into the square")
    if core["routed_nets"] == 0:
        failures.append("the core DEF has no routed net")
    failures += judge(core, square, None, "core")

    # abstract of the core, in the block's own frame
    die = core["die"]
    size = lef["sizes"].get(arguments.core_cell)
    if size is None or abs(size[0] - (die[2] - die[0])) > 0.01 or abs(size[1] - (die[3] - die[1])) > 0.01:
        failures.append(f"abstract size {size} is not the core DEF's die, so it comes from another layout")
    local = (square[0] - die[0], square[1] - die[1], square[2] - die[0], square[3] - die[1])
    obstructions = lef["obstructions"].get(arguments.core_cell, {})
    for layer in SIGNAL_LAYERS:
        ok = covered(local, obstructions.get(layer, []))
        say(f"abstract: {layer} obstruction {'covers' if ok else 'does not cover'} the square, from {arguments.core_lef}")
        if not ok:
            failures.append(f"abstract has no {layer} obstruction over the square")

    # the top, in chip coordinates
    if arguments.chip_def:
        say(f"reading {arguments.chip_def}")
        mutation = None
        if arguments.broken in ("chip-cell", "chip-wire"):
            # find the square first, then read the chip again with the fault in it
            square = chip_square(read_def(arguments.chip_def, lef, region=(0.0, 0.0, 0.0, 0.0)), lef, arguments.instance, local)
            mutation = Mutation(arguments.broken[5:], square[:2])
        chip = read_def(arguments.chip_def, lef, region=lambda design: chip_square(design, lef, arguments.instance, local), mutate=mutation)
        if mutation:
            if not mutation.done:
                fail(f"the bad input could not be made: no {arguments.broken} to move")
            say(f"bad input: {arguments.broken} of {mutation.done} moved into the square")
        square = chip_square(chip, lef, arguments.instance, local)
        say(f"chip: square {square[0]:.2f} {square[1]:.2f} to {square[2]:.2f} {square[3]:.2f} um, at the origin of {arguments.instance}")
        if chip["routed_nets"] == 0:
            failures.append("the chip DEF has no routed net")
        failures += judge(chip, square, arguments.instance, "chip")
    else:
        failures.append("no chip DEF given")

    if failures:
        say(f"FAIL {'; '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
