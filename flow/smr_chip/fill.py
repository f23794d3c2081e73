#!/usr/bin/env python3
"""Chip fill and picture"""

import argparse
import json
import sys
import time

import klayout.db as db

started = time.time()


def note(text):
    print(f"finish: {text} ({time.time() - started:.0f} s)", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True, help="JSON file of the fill settings")
parser.add_argument("--source", required=True)
parser.add_argument("--target", required=True)
parser.add_argument("--picture")
parser.add_argument("--properties")
arguments = parser.parse_args()

with open(arguments.settings) as handle:
    settings = json.load(handle)
rules = settings["rules"]
fill_datatype = settings["fill_datatype"]
design = settings["design"]

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def box(coordinates):
    return db.Region(db.Box(*[um(value) for value in coordinates]))


# Metal fill may go anywhere inside the seal ring but over the block, and
# over the pads too, as the kit's own fill does. Device fill also keeps off
# the outline of every pad, filler, corner, bond pad and cell at the top.
die = box(settings["die"])
block = box(settings["block"]).sized(um(settings["clearance"]))
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_") or instance.cell.name == settings["block_cell"]:
        continue
    if instance.cell.name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
metal_room = die.sized(-um(settings["seal_margin"])) - block
device_room = metal_room - outlines.sized(um(settings["clearance"]))
die_area = die.area()
note(f"fill room {metal_room.area() * dbu * dbu / 1e6:.3f} mm2 for metal, "
     f"{device_room.area() * dbu * dbu / 1e6:.3f} mm2 for Activ and GatPoly, of {die_area * dbu * dbu / 1e6:.3f} mm2")


def box_cell(name, shapes, space):
    # a fill cell of boxes on (layer, box) pairs, and its footprint with half the space all round
    cell = layout.create_cell(name)
    outline = db.Box()
    for number, (x0, y0, x1, y1) in shapes:
        shape = db.Box(um(x0), um(y0), um(x1), um(y1))
        cell.shapes(layout.layer(number, fill_datatype)).insert(shape)
        outline += shape
    return cell, outline.enlarged(um(space / 2), um(space / 2))


def fill(name, blocking, room, keep, patterns):
    # Work tile by tile. In each tile take the room less the blocking layers,
    # and let KLayout place fill cells on a grid common to the die; smaller
    # cells then go into what is left. Cells keep half their space from the
    # tile's edge, so that neighbouring tiles agree.
    target = layout.create_cell(f"{design}_fill_{name}")
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in blocking]
    die_box = die.bbox()
    tile = um(settings["tile"])
    for left in range(die_box.left, die_box.right, tile):
        for bottom in range(die_box.bottom, die_box.top, tile):
            tile_box = db.Box(left, bottom, min(left + tile, die_box.right), min(bottom + tile, die_box.top))
            allowed = room & db.Region(tile_box)
            if allowed.is_empty():
                continue
            window = tile_box.enlarged(um(keep) + 1, um(keep) + 1)
            blocked = db.Region()
            for index in indexes:
                blocked.insert(top.begin_shapes_rec_overlapping(index, window))
            allowed -= blocked.merged().sized(um(keep))
            for cell, footprint in patterns:
                if allowed.is_empty():
                    break
                left_over = db.Region()
                origin = db.Point(die_box.left, die_box.bottom)
                target.fill_region(allowed, cell.cell_index(), footprint, origin, left_over, db.Vector(0, 0), None)
                allowed = left_over
    target.flatten(True)
    top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
    return target


# Count density hierarchically, since the block's cells repeat.
store = db.DeepShapeStore()


def density(number):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in (0, fill_datatype):
            region += db.Region(top.begin_shapes_rec(index), store)
    return 100.0 * region.merged().area() / die_area


def report(name, number, cell):
    area = db.Region(cell.begin_shapes_rec(layout.layer(number, fill_datatype))).area()
    note(f"{name} fill {area * dbu * dbu / 1e6:.3f} mm2, density {density(number):.1f}% of the die")


# Metal fill keeps off every shape on its own layer, its no-fill and slit
# marks among them, and off the kit's transistor and no-fill marks.
fill_cells = []
for name in settings["metal_layers"]:
    number, keep, sizes = rules[name]
    patterns = [box_cell(f"{design}_fill_{name}_{width}x{height}", [(number, (0, 0, width, height))], space)
                for width, height, space in sizes]
    cell = fill(name, [number] + settings["metal_blocking"], metal_room, keep, patterns)
    fill_cells.append(cell)
    report(name, number, cell)

# Activ fill carries GatPoly stripes across it with an end cap on both
# sides, as the kit's own fill pattern does, because the room left between
# Activ fill boxes takes too little GatPoly for its minimum density. Plain
# GatPoly boxes then go into what is left.
device = settings["device_fill"]
activ, poly = device["activ_layer"], device["poly_layer"]
width, height, space = device["activ"]
cap, stripe, stripe_space = device["stripes"]
count = int((height + stripe_space) // (stripe + stripe_space))
first = (height - count * stripe - (count - 1) * stripe_space) / 2
shapes = [(activ, (0, 0, width, height))]
shapes += [(poly, (-cap, first + index * (stripe + stripe_space), width + cap, first + index * (stripe + stripe_space) + stripe))
           for index in range(count)]
patterns = [box_cell(f"{design}_fill_activ_poly", shapes, space)]
poly_width, poly_height, poly_space = device["poly"]
patterns.append(box_cell(f"{design}_fill_poly", [(poly, (0, 0, poly_width, poly_height))], poly_space))
cell = fill("device", device["blocking"], device_room, device["keep"], patterns)
fill_cells.append(cell)
report("Activ", activ, cell)
report("GatPoly", poly, cell)

# no fill of the top's over the block
inside = db.Region()
for cell in fill_cells:
    for index in layout.layer_indexes():
        inside += db.Region(cell.begin_shapes_rec(index)) & box(settings["block"])
if not inside.is_empty():
    print(f"finish: ERROR {inside.count()} fill shapes over the block")
    sys.exit(1)

layout.write(arguments.target)
note(f"written {arguments.target}")

# picture of the chip without fill
if arguments.picture:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(arguments.target, True)
    view.max_hier()
    view.load_layer_props(arguments.properties)
    view.set_config("text-visible", "false")
    for layer in view.each_layer():
        if layer.source_datatype == fill_datatype:
            layer.visible = False
    view.zoom_fit()
    view.save_image(arguments.picture, settings["image_width"], settings["image_width"])
    note(f"written {arguments.picture}")
