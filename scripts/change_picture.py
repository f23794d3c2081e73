#!/usr/bin/env python3
"""Picture of a metal-only change"""

# Generator of doc/images/smr6_core_eco1_change.png (make smr6-eco1-core-picture), from the routed
# DEFs build/smr6_core/5_2_eco.def and build/smr6_core_eco1/5_2_eco.def with the change's
# rerouted_nets.tsv and spares.tsv, the kit's technology and cell LEFs, and its layer colours.

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_changes import read_components, read_wiring, via_layers  # noqa: E402

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CHANGED_REGISTERS = ("u_regs.bus_rdata[0]", "u_regs.bus_rdata[1]", "u_regs.bus_rdata[5]",
                     "u_regs.bus_rdata[6]", "u_regs.irq")
NETS_HEADER = ["section", "net", "change", "shapes_removed", "shapes_added"]
SPARES_HEADER = ["role", "instance", "cell", "cluster"]
PAD = 10
CHARACTER = 8


def say(text):
    print(f"change-picture: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the columns {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            fail(f"cannot read line {number} of {path}: '{line[:80]}'")
        rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_technology(path):
    """Default wire widths and the rectangles of each via, in microns."""
    widths = {}
    vias = {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif keyword == "WIDTH" and layer and via is None:
                widths.setdefault(layer, float(words[1]))
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif keyword == "LAYER" and via is not None:
                layer = words[1]
            elif keyword == "RECT" and via is not None:
                vias[via].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                layer = None
    return widths, vias


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


def read_colours(path):
    with open(path) as handle:
        text = handle.read()
    colours = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(\w+)\.drawing</name>", block)
        colour = re.search(r"<fill-color>#([0-9a-fA-F]{6})</fill-color>", block)
        if name and colour:
            colours[name.group(1)] = int(colour.group(1), 16)
    return colours


def check_words(path, wanted, known):
    """Fail on any word in the wiring of the wanted nets that the picture would not understand."""
    arguments = {"SHAPE", "USE", "SOURCE", "WEIGHT", "TAPERRULE", "STYLE", "MASK", "NONDEFAULTRULE"}
    plain = {"+", "(", ")", "*", ";", "ROUTED", "FIXED", "COVER", "NEW", "RECT", "VIRTUAL", "TAPER"}
    section = None
    net = None
    routing = False
    found = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = (section, match.group(1)) if (section, match.group(1)) in wanted else None
                routing = False
                if net:
                    found.add(net)
            if net is None:
                continue
            words = line.split()
            if not routing:
                if not any(word in ("ROUTED", "FIXED", "COVER") for word in words):
                    continue
                words = words[min(words.index(word) for word in ("ROUTED", "FIXED", "COVER") if word in words):]
                routing = True
            skip = False
            for word in words:
                if skip:
                    skip = False
                elif word in arguments:
                    skip = True
                elif not (word in plain or word in known or re.fullmatch(r"-?\d+", word)):
                    fail(f"cannot read '{word}' in line {number} of {path}: '{line.strip()[:80]}'")
    return found


def cell_box(x, y, orientation, size, units):
    width, height = (round(value * units) for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def shape_boxes(shape, widths, vias, units):
    """Rectangles or paths of one parsed DEF shape, with their layers."""
    kind = shape[1]
    if kind == "wire":
        layer = shape[0][0]
        width = int(shape[2]) if shape[2] else round(widths[layer] * units)
        start, end = shape[3], shape[4]
        begin = int(start[2]) if start[2] is not None else width // 2
        finish = int(end[2]) if end[2] is not None else width // 2
        path = db.Path([db.Point(start[0], start[1]), db.Point(end[0], end[1])], width, begin, finish)
        return [(layer, path)]
    if kind == "via":
        x, y = shape[3]
        if shape[2] not in vias or not vias[shape[2]]:
            fail(f"no geometry for via {shape[2]} in the technology LEF")
        return [(layer, db.Box(x + round(left * units), y + round(bottom * units),
                               x + round(right * units), y + round(top * units)))
                for layer, (left, bottom, right, top) in vias[shape[2]]]
    if kind == "rect":
        layer = shape[0][0]
        x, y = shape[2]
        left, bottom, right, top = (int(value) for value in shape[3])
        return [(layer, db.Box(x + left, y + bottom, x + right, y + top))]
    layer = shape[0][0]
    half = round(widths[layer] * units) // 2
    x, y = shape[2][:2]
    return [(layer, db.Box(x - half, y - half, x + half, y + half))]


def main():
    parser = argparse.ArgumentParser(description="Draw the region of a metal-only change: cells, spares, registers, new and removed wires.")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="rerouted_nets.tsv of the change")
    parser.add_argument("--spares", required=True, help="spares.tsv of the change")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the vias")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs with the cell sizes")
    parser.add_argument("--layer-colours", required=True, help="the kit's .lyp layer properties")
    parser.add_argument("--title", default="", help="title line drawn above the picture")
    parser.add_argument("--detail", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="window in microns to repeat larger below the picture")
    parser.add_argument("--margin", type=float, default=20.0, help="microns around the changed wiring")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    # check inputs
    inputs = [arguments.before, arguments.after, arguments.nets, arguments.spares, arguments.tech_lef,
              arguments.layer_colours] + arguments.cell_lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input " + " ".join(missing))

    # read the change's tables
    nets = read_table(arguments.nets, NETS_HEADER)
    for row in nets:
        if row[0] not in ("NETS", "SPECIALNETS") or row[2] not in ("added", "removed", "rerouted", "rewired") \
                or not row[3].isdigit() or not row[4].isdigit():
            fail(f"cannot read row '{' '.join(row)}' of {arguments.nets}")
    spares = read_table(arguments.spares, SPARES_HEADER)
    say(f"{len(nets)} changed nets in {arguments.nets}, {len(spares)} spares in {arguments.spares}")

    # read the wiring of both layouts
    try:
        vias = via_layers([arguments.tech_lef], arguments.before)
        say(f"reading the wiring of {arguments.before}")
        before = read_wiring(arguments.before, vias)
        say(f"reading the wiring of {arguments.after}")
        after = read_wiring(arguments.after, vias)
    except SystemExit as error:
        fail(str(error).replace("def_changes: FAIL ", ""))
    say(f"{len(before)} nets before, {len(after)} after")

    # check every word of the changed wiring
    wanted = {(row[0], row[1]) for row in nets}
    widths, via_shapes = read_technology(arguments.tech_lef)
    known = set(widths) | set(vias)
    for path in (arguments.before, arguments.after):
        found = check_words(path, wanted, known)
        say(f"every word read in the wiring of {len(found)} changed nets in {path}")

    # split each changed net into removed and added shapes
    removed = []
    added = []
    for section, name, change, count_removed, count_added in nets:
        key = (section, name)
        if change != "added" and key not in before:
            fail(f"net {name} is not in {arguments.before}")
        if change != "removed" and key not in after:
            fail(f"net {name} is not in {arguments.after}")
        old = before.get(key, ((), frozenset()))[1]
        new = after.get(key, ((), frozenset()))[1]
        if len(old - new) != int(count_removed) or len(new - old) != int(count_added):
            fail(f"net {name} has {len(old - new)} shapes removed and {len(new - old)} added, "
                 f"the table {count_removed} and {count_added}")
        removed.extend(old - new)
        added.extend(new - old)
    say(f"{len(added)} shapes added and {len(removed)} removed, matching {arguments.nets}")

    # read the technology, cell sizes and colours
    missing = [layer for layer in METALS if layer not in widths]
    if missing:
        fail(f"no default width for {' '.join(missing)} in {arguments.tech_lef}")
    sizes = read_sizes(arguments.cell_lef)
    colours = read_colours(arguments.layer_colours)
    missing = [layer for layer in METALS if layer not in colours]
    if missing:
        fail(f"no drawing colour for {' '.join(missing)} in {arguments.layer_colours}")
    say(f"{len(via_shapes)} vias, {len(sizes)} cell sizes, colours of {' '.join(METALS)}")

    # build the layout
    with open(arguments.after) as handle:
        header = handle.read(4096)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    if not match:
        fail(f"no UNITS DISTANCE MICRONS in {arguments.after}")
    units = int(match.group(1))
    layout = db.Layout()
    layout.dbu = 1.0 / units
    drawing = layout.create_cell("drawing")
    names = ["cell", "spare_left", "spare_used", "removed", *METALS, "register", "window", "text"]
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(names)}

    # draw the wires
    region = db.Box()
    for shape in removed:
        for layer, item in shape_boxes(shape, widths, via_shapes, units):
            if layer in METALS:
                drawing.shapes(layers["removed"]).insert(item)
                region += item.bbox()
    for shape in added:
        for layer, item in shape_boxes(shape, widths, via_shapes, units):
            if layer in METALS:
                drawing.shapes(layers[layer]).insert(item)
                region += item.bbox()
            elif not layer.startswith("Via"):
                fail(f"the change adds a shape on {layer}, which this picture does not draw")
    if region.empty():
        fail("no changed wiring to draw")
    margin = round(arguments.margin * units)
    region = region.enlarged(margin, margin)
    say(f"changed wiring within ({region.left / units:.1f}, {region.bottom / units:.1f}) to "
        f"({region.right / units:.1f}, {region.top / units:.1f}) um with the margin")

    # sort the cells of the region
    try:
        cells = read_components(arguments.after)
    except SystemExit as error:
        fail(str(error).replace("def_changes: FAIL ", ""))
    used = {row[1]: row for row in spares if row[0] != "left"}
    left = {row[1]: row for row in spares if row[0] == "left"}
    for instance, row in list(used.items()) + list(left.items()):
        if instance not in cells:
            fail(f"spare {instance} of {arguments.spares} is not in {arguments.after}")
        if cells[instance][0] != row[2]:
            say(f"note {arguments.spares} gives {row[2]} for {instance}, the DEF {cells[instance][0]}")
    registers = {}
    outlined = set(CHANGED_REGISTERS) | {instance for instance, row in used.items() if row[0].startswith("register ")}
    counts = {"cell": 0, "spare_used": 0, "spare_left": 0}
    obstacles = []
    for instance, (master, _status, x, y, orientation) in cells.items():
        plain = instance.replace("\\", "").split("$")[0]
        if plain in outlined:
            if plain in registers:
                fail(f"two cells in {arguments.after} are named {plain}")
            registers[plain] = (master, int(x), int(y), orientation)
        if master.startswith("sg13g2_fill_"):
            continue
        if master not in sizes:
            fail(f"no size for {master} of {instance} in the cell LEFs")
        box = cell_box(int(x), int(y), orientation, sizes[master], units)
        if not box.overlaps(region):
            continue
        kind = "spare_used" if instance in used else "spare_left" if instance in left else "cell"
        drawing.shapes(layers[kind]).insert(box & region)
        if kind != "cell":
            obstacles.append(box)
        counts[kind] += 1
    missing = sorted(outlined - set(registers))
    if missing:
        fail(f"registers not found in {arguments.after}: {' '.join(missing)}")
    say(f"{counts['cell']} cells, {counts['spare_used']} used spares and {counts['spare_left']} spares left in the picture "
        f"({len(used)} used and {len(left)} left in {arguments.spares})")
    if counts["spare_used"] != len(used):
        fail(f"only {counts['spare_used']} of the {len(used)} used spares lie in the picture")

    # outline the changed registers
    boxes = {}
    for name, (master, x, y, orientation) in sorted(registers.items()):
        boxes[name] = cell_box(x, y, orientation, sizes[master], units)
        drawing.shapes(layers["register"]).insert(boxes[name])
        say(f"register {name} ({master}) at ({x / units:.2f}, {y / units:.2f}) um")

    # lay out the picture, one pixel in layout units
    pixel = region.width() / (arguments.width - 2 * PAD)
    picture = layout.create_cell("picture")
    picture.insert(db.CellInstArray(drawing.cell_index(), db.Trans()))

    def write(string, x, y):
        picture.shapes(layers["text"]).insert(db.Text(string, round(x), round(y - 5 * pixel)))

    def key(layer, label, x, y):
        picture.shapes(layers[layer]).insert(db.Box(round(x), round(y - 5 * pixel), round(x + 16 * pixel), round(y + 5 * pixel)))
        write(label, x + 22 * pixel, y)
        return x + (22 + CHARACTER * len(label) + 18) * pixel

    def scale_bar(length, y):
        size = round(length * units * magnification)
        picture.shapes(layers["text"]).insert(db.Box(round(region.right - size), round(y - 2 * pixel), region.right, round(y + 2 * pixel)))
        write(f"{length} um", region.right - size - (CHARACTER * (len(str(length)) + 3) + 8) * pixel, y)

    title = f"{arguments.title}: {len(nets)} nets changed, {len(added)} shapes added and {len(removed)} removed"
    write(title.lstrip(": "), region.left, region.top + 16 * pixel)
    magnification = 1.0
    scale_bar(50, region.top + 16 * pixel)
    labels = [(name.replace("u_regs.", ""), box) for name, box in boxes.items()]
    bottom = region.bottom

    # add a magnified copy of the densest part
    if arguments.detail:
        window = db.Box(*(round(value * units) for value in arguments.detail)) & region
        if window.empty():
            fail("the detail window lies outside the picture")
        detail = layout.create_cell("detail")
        for name in names:
            if name != "text":
                detail.shapes(layers[name]).insert(db.Region(drawing.begin_shapes_rec(layers[name])) & db.Region(window))
        picture.shapes(layers["window"]).insert(window)
        magnification = region.width() / window.width()
        header = bottom - 20 * pixel
        write(f"detail of ({window.left / units:.0f}, {window.bottom / units:.0f}) to ({window.right / units:.0f}, "
              f"{window.top / units:.0f}) um, {magnification:.1f} times larger", region.left, header)
        scale_bar(10, header)
        bottom = round(header - 14 * pixel - window.height() * magnification)
        placement = db.ICplxTrans(magnification, 0, False, 0, 0)
        placement = db.ICplxTrans(db.Vector(region.left, bottom) - (placement * window.p1)) * placement
        picture.insert(db.CellInstArray(detail.cell_index(), placement))
        picture.shapes(layers["window"]).insert(db.Box(region.left, bottom, region.right, round(header - 14 * pixel)))
        inside = [(label, box) for label, box in labels if window.contains(box.center())]
        labels = [item for item in labels if item not in inside] + [(label, placement * box) for label, box in inside]
        obstacles += [placement * (box & window) for box in obstacles if box.overlaps(window)]
        say(f"detail of {window.width() / units:.0f} x {window.height() / units:.0f} um, {magnification:.1f} times larger")

    # name the registers where the label clears the others
    taken = [box.enlarged(round(2 * pixel), round(2 * pixel)) for _label, box in labels] + obstacles
    for label, box in labels:
        width = round(CHARACTER * len(label) * pixel)
        gap = round(4 * pixel)
        centre = box.center().y
        middle_left = box.center().x - width // 2
        candidates = [(box.right + gap, centre + round(step * 8 * pixel)) for step in (0, 1, -1)]
        candidates += [(middle_left, box.top + round(9 * pixel)), (middle_left, box.bottom - round(9 * pixel))]
        candidates += [(box.left - gap - width, centre + round(step * 8 * pixel)) for step in (0, 1, -1)]
        candidates += [(box.right + gap, centre + round(step * 8 * pixel)) for step in (2, -2, 3, -3)]
        # take the place inside the picture that overlaps the fewest others, the first of equals
        scores = []
        for order, (start, middle) in enumerate(candidates):
            place = db.Box(start, middle - round(7 * pixel), start + width, middle + round(7 * pixel))
            outside = start < region.left or place.right > region.right
            scores.append((outside, sum(place.overlaps(other) for other in taken), order, place, middle))
        _outside, _overlaps, _order, place, middle = min(scores, key=lambda score: score[:3])
        taken.append(place)
        picture.shapes(layers["text"]).insert(db.Text(label, place.left, round(middle - 5 * pixel)))

    # add the legend
    flops = sum(1 for row in used.values() if row[0].startswith("register "))
    gates = len(used) - flops
    row = bottom - 16 * pixel
    x = region.left
    write("new and changed wires:", x, row)
    x += (CHARACTER * 23 + 8) * pixel
    for layer in METALS:
        x = key(layer, layer, x, row)
    key("removed", "removed wires", x + 12 * pixel, row)
    row -= 22 * pixel
    x = region.left
    x = key("spare_used", f"spares used ({gates} gates, {flops} flip-flops)", x, row)
    x = key("spare_left", f"spares left ({counts['spare_left']})", x, row)
    x = key("register", "changed registers", x, row)
    x = key("cell", "other cells", x, row)
    holders = [f"{name} holds {used[name][0].split()[-1].replace('u_regs.', '')}" for name in sorted(registers) if name in used]
    if holders:
        row -= 22 * pixel
        write(", ".join(holders), region.left, row)
    frame = db.Box(round(region.left - PAD * pixel), round(row - 16 * pixel),
                   round(region.right + PAD * pixel), round(region.top + 30 * pixel))

    # show the layers, last on top
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.active_cellview().cell = picture
    view.clear_layers()
    looks = {
        "cell": (0x2c2c2c, 0, 1),
        "spare_left": (0x20b0b0, 0, 2),
        "spare_used": (0xff40ff, 0, 2),
        "removed": (0x8c8c8c, 0, 1),
        "register": (0xff9900, 1, 2),
        "window": (0xb0b0b0, 1, 1),
        "text": (0xffffff, 0, 1),
    }
    for name in names:
        colour, pattern, width = looks.get(name, (colours.get(name), 0, 2))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)
    say(f"wrote {arguments.out}, {arguments.width} x {height} pixels, "
        f"{frame.width() / units:.0f} x {frame.height() / units:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
