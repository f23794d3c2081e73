#!/usr/bin/env python3
"""Picture of the changed core with its spare cells and scan_out gates."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"spare-picture: {text}", flush=True)


def read_def(path):
    units = 1000
    die = None
    cells = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise SystemExit("spare-picture: FAIL no DIEAREA in " + path)
    die = [int(value) for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the changed core")
    parser.add_argument("--lef", nargs="+", default=[], help="the SRAMs' LEF files, for their sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    units, die, cells = read_def(arguments.def_path)
    sizes = {}
    for path in arguments.lef:
        with open(path) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", text, re.S):
            sizes[master] = (float(width), float(height))
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("smr_core")
    layers = {name: layout.layer(number, 0) for name, number in (("die", 1), ("macro", 2), ("spare", 3), ("gate", 4))}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # mark each macro, spare and scan_out gate
    spares = gates = macros = 0
    mark = 8 * units
    for name, master, x, y in cells:
        if master in sizes:
            width, height = sizes[master]
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
            macros += 1
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(db.Box(x - mark // 2, y - mark // 2, x + mark // 2, y + mark // 2))
            spares += 1
        elif name.startswith("scan_out_gate"):
            top.shapes(layers["gate"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
            gates += 1
    say(f"{macros} SRAMs, {spares} spare cells and ties, {gates} scan_out gates and their enable buffer")
    if macros == 0 or spares == 0 or gates == 0:
        say("FAIL no SRAM, spare cell or scan_out gate found")
        return 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0xd0c000, "spare": 0xff2020, "gate": 0x20a0ff}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name != "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.out, arguments.width, arguments.width)
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
