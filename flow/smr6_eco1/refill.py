# smr6_core release 1.3 fill

import ast
import sys
import time

import pya

# Take the fill of one layer from the released GDS of release 1.2 and drop
# the boxes that the changed wires come too near, so that fill changes only
# where a new wire needs room. Fill is never added.
rules = ast.literal_eval(rules)
limits = ast.literal_eval(limits)
name = layer_name
fill_datatype = int(fill_datatype)
die = [float(value) for value in die.split()]
window_um = float(window_um)
started = time.time()


def note(text):
    print(f"refill: {text} ({time.time() - started:.0f} s)", flush=True)


layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


number, keep, sizes = rules[name]
drawn = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == number and info.datatype not in (fill_datatype, 25):
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("RM_IHPSG13*")
        drawn.insert(shapes)
drawn.merge()

# the released fill cell of this layer
released_layout = pya.Layout()
released_layout.read(released)
holder_name = f"{cell_prefix}_fill_{name}"
released_holder = released_layout.cell(holder_name)
if released_holder is None:
    print(f"refill: ERROR no cell {holder_name} in {released}")
    sys.exit(1)
out = pya.Layout()
out.dbu = dbu
holder = out.create_cell(holder_name)
holder.copy_tree(released_holder)

# drop every fill box nearer to a drawn shape than the fill's keep distance
fill_index = out.layer(number, fill_datatype)
blocked = drawn.sized(um(keep) - 1)
boxes = pya.Region()
boxes.merged_semantics = False
placed = []
for instance in holder.each_inst():
    box = instance.bbox_per_layer(fill_index)
    if not box.empty():
        boxes.insert(box)
        placed.append((instance, box))
for shape in holder.shapes(fill_index).each():
    boxes.insert(shape.bbox)
    placed.append((shape, shape.bbox))
near = boxes.interacting(blocked)
near.merged_semantics = False
dropped_boxes = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in near.each())}
dropped = 0
for item, box in placed:
    if (box.left, box.bottom, box.right, box.top) in dropped_boxes:
        if isinstance(item, pya.Instance):
            item.delete()
        else:
            holder.shapes(fill_index).erase(item)
        dropped += 1
note(f"{name}: {dropped} fill boxes dropped beside the changed wires, {len(placed) - dropped} kept")

# density of the layer with the fill that is left
fill_region = pya.Region(holder.begin_shapes_rec(fill_index))
shapes = (drawn + fill_region).merged()
die_box = pya.Box(*[um(value) for value in die])
window = um(window_um)
step = window // 2
xs = sorted(set(range(die_box.left, die_box.right - window, step)) | {max(die_box.left, die_box.right - window)})
ys = sorted(set(range(die_box.bottom, die_box.top - window, step)) | {max(die_box.bottom, die_box.top - window)})


# the SRAMs count at the mean density of their own shapes, over their outline
store = pya.DeepShapeStore()
means = {}
sram_boxes = []
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("RM_IHPSG13"):
        continue
    if cell.name not in means:
        region = pya.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype != 25:
                region += pya.Region(cell.begin_shapes_rec(index), store)
        means[cell.name] = region.merged().area() / cell.bbox().area()
    sram_boxes.append((instance.bbox(), means[cell.name]))


def share(frame):
    area = (shapes & pya.Region(frame)).area()
    for sram_box, mean in sram_boxes:
        overlap = sram_box & frame
        if not overlap.empty():
            area += mean * overlap.area()
    return area / frame.area()


total = share(die_box)
windows = [share(pya.Box(x, y, min(x + window, die_box.right), min(y + window, die_box.top))) for x in xs for y in ys]
low, high, window_low, window_high = limits[name]
meets = low <= total <= high and min(windows) >= window_low and max(windows) <= window_high
note(f"{name} density {100 * total:.1f}% ({100 * low:.0f} to {100 * high:.0f}%), "
     f"{100 * min(windows):.1f} to {100 * max(windows):.1f}% in {window_um:g} um windows: {'meets' if meets else 'MISSES'}")
out.write(target)
sys.exit(0 if meets else 1)
