# smr_core fill and picture

import ast
import sys
import time

import pya

# Run once for each group of layers (group), writing that group's fill to
# its own GDS, or once with group empty to join the fill to the layout, copy
# the pin shapes and draw the picture.
rules = ast.literal_eval(rules)
limits = ast.literal_eval(limits)
group = group.split()
fills = fills.split()
metal_layers = metal_layers.split()
device_layers = device_layers.split()
over_macros = over_macros.split()
keepout_layers = keepout_layers.split()
fill_datatype = int(fill_datatype)
clearance = float(clearance)
pin_datatype, drawing_datatype = (int(value) for value in pin_datatypes.split())
keepout = [float(value) for value in keepout.split()]
die = [float(value) for value in die.split()]
window_um = float(window_um)
# fill cells take the level's name, so two parts' GDS can share one library
cell_prefix = globals().get("cell_prefix", "smr_core")
# "apart": each fill pass drops its boxes that lie nearer than the layer's
# least box space to another fill box, and the next pass fills what is left;
# "as_released": the passes of releases 1.0 and 1.1, whose GDS stays as it was
# released. Both count the fill spacings under that space after the last pass.
fill_spacing = globals().get("fill_spacing", "as_released")
if fill_spacing not in ("apart", "as_released"):
    print(f"finish: ERROR unknown fill spacing {fill_spacing}")
    sys.exit(1)
started = time.time()

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def box(coordinates):
    return pya.Region(pya.Box(*[um(value) for value in coordinates]))


def note(text):
    print(f"finish: {text} ({time.time() - started:.0f} s)", flush=True)


# outlines of every cell and SRAM
outlines = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
outlines.merge()
die_region = box(die)
die_box = die_region.bbox()
die_area = die_region.area()
keepout_region = box(keepout)


def layer_indexes(numbers):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer in numbers and layout.get_info(index).datatype != 25]


def layer_shapes(numbers, with_macros):
    # the shapes of some layers, flat, with or without the SRAMs' own
    region = pya.Region()
    for index in layer_indexes(numbers):
        shapes = top.begin_shapes_rec(index)
        if not with_macros:
            shapes.unselect_cells("RM_IHPSG13*")
        region.insert(shapes)
    region.merge()
    return region


def fill(name, room, blocking):
    # Fill the room with klayout's fill_region: the largest box first, then
    # each smaller one in what the larger left. Every box keeps its space from
    # the blocking shapes and from the boxes around it.
    number, keep, sizes = rules[name]
    holder = layout.create_cell(f"{cell_prefix}_fill_{name}")
    blocked = layer_shapes(blocking, name in over_macros)
    if name in device_layers:
        blocked += outlines
    allowed = room - blocked.sized(um(keep))
    note(f"{name} room for fill {allowed.area() * dbu * dbu / 1e6:.3f} mm2")
    least_space = um(min(space for _, _, space in sizes))
    fill_layer = layout.layer(number, fill_datatype)
    kept = pya.Region()
    dropped = 0
    for width, height, space in sizes:
        if allowed.is_empty():
            break
        cell = layout.create_cell(f"{cell_prefix}_fill_{name}_{width:g}x{height:g}")
        cell.shapes(fill_layer).insert(pya.Box(0, 0, um(width), um(height)))
        remaining = pya.Region()
        if fill_spacing == "as_released":
            holder.fill_region(allowed, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                               pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                               None, remaining, pya.Vector(um(space), um(space)), None)
            allowed = remaining
            continue
        # klayout fills each polygon of the room on a raster of its own, so
        # boxes of one pass in two neighbouring polygons can come nearer than
        # the space. Fill a scratch cell, keep the boxes that keep the space
        # from every box kept so far, and give the rest of the room, less the
        # space around the kept boxes, to the next pass.
        scratch = layout.create_cell(f"{cell_prefix}_fill_{name}_scratch")
        scratch.fill_region(allowed, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                            pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                            None, remaining, pya.Vector(um(space), um(space)), None)
        placed = []
        for instance in scratch.each_inst():
            for trans in instance.cell_inst.each_trans():
                placed.append(pya.Box(0, 0, um(width), um(height)).transformed(trans))
        layout.delete_cell(scratch.cell_index())
        boxes = pya.Region()
        for placed_box in placed:
            boxes.insert(placed_box)
        near = (kept + boxes).space_check(least_space).extents(1)
        bad = pya.Region()
        if not near.is_empty():
            raw = pya.Region()
            raw.merged_semantics = False
            for placed_box in placed:
                raw.insert(placed_box)
            bad = raw.interacting(near)
        bad_boxes = {(b.left, b.bottom, b.right, b.top) for b in (polygon.bbox() for polygon in bad.each())}
        for placed_box in placed:
            if (placed_box.left, placed_box.bottom, placed_box.right, placed_box.top) in bad_boxes:
                dropped += 1
                continue
            holder.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(pya.Vector(placed_box.left, placed_box.bottom))))
            kept.insert(placed_box)
        allowed = allowed - kept.sized(um(space))
    fill_region = pya.Region(holder.begin_shapes_rec(fill_layer))
    near = fill_region.space_check(least_space).count()
    note(f"{name} fill spacings under {least_space * dbu:g} um: {near}"
         + (f" after {dropped} boxes were dropped" if fill_spacing == "apart" else " (as released)"))
    if fill_spacing == "apart" and near:
        print(f"finish: ERROR {name} fill keeps {near} spacings under {least_space * dbu:g} um")
        sys.exit(1)
    area = fill_region.area()
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    return area


def macro_densities(number):
    # the mean density of each SRAM's own shapes on a layer, by hierarchy
    store = pya.DeepShapeStore()
    densities = {}
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("RM_IHPSG13") or cell.name in densities:
            continue
        region = pya.Region()
        for index in layer_indexes([number]):
            region += pya.Region(cell.begin_shapes_rec(index), store)
        densities[cell.name] = region.merged().area() / cell.bbox().area()
    return densities


def density_range(number):
    # Density over the die, and least and most over windows of the kit's size
    # stepped by half. The SRAMs count at their own mean density, spread over
    # their outline.
    shapes = layer_shapes([number], False)
    densities = macro_densities(number)
    sram_boxes = [(instance.bbox(), densities[instance.cell.name]) for instance in top.each_inst()
                  if instance.cell.name in densities]

    def share(frame):
        area = (shapes & pya.Region(frame)).area()
        for sram_box, mean in sram_boxes:
            overlap = sram_box & frame
            if not overlap.empty():
                area += mean * overlap.area()
        return area / frame.area()

    window = um(window_um)
    step = window // 2
    xs = sorted(set(range(die_box.left, die_box.right - window, step)) | {max(die_box.left, die_box.right - window)})
    ys = sorted(set(range(die_box.bottom, die_box.top - window, step)) | {max(die_box.bottom, die_box.top - window)})
    windows = [share(pya.Box(x, y, min(x + window, die_box.right), min(y + window, die_box.top))) for x in xs for y in ys]
    return share(die_box), min(windows), max(windows)


die_region_clear = die_region.sized(-um(clearance))


def write_group(path, holders):
    # write the fill cells of this group alone
    out = pya.Layout()
    out.dbu = dbu
    for holder in holders:
        out.create_cell(holder.name).copy_tree(holder)
    out.write(path)


if group:
    # Metal fill keeps clear of every shape on its layer, off the keep-out
    # square on the layers that must stay empty there, and off the SRAMs but
    # on the layers that may cross them. The specification keeps the square
    # free of cells, SRAMs and signal wires only. Activ and GatPoly fill stay
    # outside the cells and SRAMs, so that no device layer lies over a cell,
    # and GatPoly keeps off the Activ fill too.
    holders = []
    failures = 0
    for name in group:
        if name in device_layers:
            room = die_region_clear - macros.sized(um(clearance))
            blocking = [rules[other][0] for other in device_layers]
        else:
            room = die_region_clear
            if name in keepout_layers:
                room -= keepout_region.sized(um(clearance))
            if name not in over_macros:
                room -= macros.sized(um(clearance))
            blocking = [rules[name][0]]
        area = fill(name, room, blocking)
        holders.append(layout.cell(f"{cell_prefix}_fill_{name}"))
        number = rules[name][0]
        total, least, most = density_range(number)
        low, high, window_low, window_high = limits[name]
        meets = low <= total <= high and least >= window_low and most <= window_high
        failures += not meets
        note(f"{name} fill {area * dbu * dbu / 1e6:.3f} mm2, density {100 * total:.1f}% ({100 * low:.0f} to {100 * high:.0f}%), "
             f"{100 * least:.1f} to {100 * most:.1f}% in {window_um:g} um windows ({100 * window_low:.0f} to {100 * window_high:.0f}%): "
             f"{'meets' if meets else 'MISSES'}")
    write_group(target, holders)
    sys.exit(1 if failures else 0)

# copy the partition's own pin shapes onto the drawing layer where missing
added = 0
for name in metal_layers:
    number = rules[name][0]
    pins = pya.Region(top.shapes(layout.layer(number, pin_datatype)))
    drawn = pya.Region(top.shapes(layout.layer(number, drawing_datatype)))
    missing = pins - drawn
    if not missing.is_empty():
        top.shapes(layout.layer(number, drawing_datatype)).insert(missing)
        added += missing.count()
note(f"{added} pin shapes copied onto the drawing layers")

# join the fill of every group
for path in fills:
    layout.read(path)
for name in metal_layers + device_layers:
    holder = layout.cell(f"{cell_prefix}_fill_{name}")
    if holder is None:
        print(f"finish: ERROR no fill of {name}")
        sys.exit(1)
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

# no fill in the keep-out square on the layers that must stay empty there
inside = pya.Region()
for name in keepout_layers:
    inside += pya.Region(top.begin_shapes_rec(layout.layer(rules[name][0], fill_datatype))) & keepout_region
if not inside.is_empty():
    print(f"finish: ERROR {inside.count()} fill shapes in the keep-out square")
    sys.exit(1)

layout.write(target)
note(f"written {target}")

# picture of the routed core without fill
view = pya.LayoutView()
view.load_layout(target, True)
view.max_hier()
view.load_layer_props(properties)
for layer in view.each_layer():
    if layer.source_datatype == fill_datatype:
        layer.visible = False
view.zoom_fit()
view.save_image(picture, int(width), int(width))
note(f"written {picture}")
