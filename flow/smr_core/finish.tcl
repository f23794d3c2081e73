# smr_core GDS, fill and picture

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set work $build/finish
file mkdir $work
set started [clock seconds]

# take the core and the keep-out square from the routed design
read_db $build/5_route.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set keepout_box [list $core_x0 $core_y0 [expr {$core_x0 + $keepout(side_um)}] [expr {$core_y0 + $keepout(side_um)}]]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Give KLayout a run-time copy of the kit's technology that names every LEF,
# because the copy it reads finds none beside the DEF and would drop the vias.
set lefs [list $kit(platform)/lef/sg13g2_tech.lef $kit(platform)/lef/sg13g2_stdcell.lef]
set gds_files [list $kit(platform)/gds/sg13g2_stdcell.gds]
foreach macro $kit(macros) {
  lappend lefs $kit(sram)/lef/$macro.lef
  lappend gds_files $kit(sram)/gds/$macro.gds
}
set file [open $kit(platform)/sg13g2.lyt]
set technology [read $file]
close $file
set technology [string map [list \
  "<lef-files></lef-files>" "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" \
  "<map-file>sg13g2.map</map-file>" "<map-file>$kit(platform)/sg13g2.map</map-file>"] $technology]
set file [open $work/sg13g2.lyt w]
puts -nonewline $file $technology
close $file

# merge the routed DEF with the cells' and SRAMs' GDS
puts "finish: merging $build/5_route.def with [llength $gds_files] GDS files"
exec env GDS_ALLOW_EMPTY=$finish(empty_cells) klayout -zz \
  -rd design_name=smr_core -rd in_def=$build/5_route.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$work/merged.gds -rd tech_file=$work/sg13g2.lyt \
  -rd layer_map=$kit(platform)/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: merged into $work/merged.gds"

# pin copies, fill and picture, in a KLayout script of this stage
set rules {}
foreach layer [concat $finish(metal_layers) $finish(device_layers)] {
  set boxes {}
  foreach size [lrange $finish(fill_$layer) 2 end] {
    lappend boxes "([join $size {, }])"
  }
  lappend rules "'$layer': ([lindex $finish(fill_$layer) 0], [lindex $finish(fill_$layer) 1], \[[join $boxes {, }]\])"
}
set script [string map [list \
  @RULES@ "{[join $rules {, }]}" \
  @METAL@ "'[join $finish(metal_layers) {', '}]'" \
  @DEVICE@ "'[join $finish(device_layers) {', '}]'" \
  @FILL_DATATYPE@ $finish(fill_datatype) \
  @CLEARANCE@ $finish(cell_clearance_um) \
  @PIN_DATATYPES@ "([join $finish(pin_datatypes) {, }])" \
  @KEEPOUT@ "([join $keepout_box {, }])" \
  @DIE@ "([join $die_box {, }])" \
  @TILE@ $finish(tile_um) \
  @WIDTH@ $finish(image_width)] {
import sys
import time
import pya

rules = @RULES@
metal_layers = [@METAL@]
device_layers = [@DEVICE@]
fill_datatype = @FILL_DATATYPE@
clearance = @CLEARANCE@
pin_datatype, drawing_datatype = @PIN_DATATYPES@
keepout = @KEEPOUT@
die = @DIE@
tile_um = @TILE@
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

# outlines of every cell and SRAM, and the room that fill may take
outlines = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
outlines.merge()
room = box(die).sized(-um(clearance)) - box(keepout).sized(um(clearance)) - macros.sized(um(clearance))
die_area = box(die).area()
note(f"fill room {room.area() * dbu * dbu / 1e6:.3f} mm2")


def fill(name, blocking, outlines=None):
    # Work tile by tile. In each tile lay boxes on a grid that is common to
    # the die, and keep those that lie wholly inside the room, clear of the
    # blocking layers; smaller boxes then go into what is left. Boxes keep half
    # their space from the tile's edge, so that neighbouring tiles agree.
    number, keep, sizes = rules[name]
    cell = layout.create_cell(f"smr_core_fill_{name}")
    target_shapes = cell.shapes(layout.layer(number, fill_datatype))
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer in blocking and layout.get_info(index).datatype != 25]
    existing_area = 0
    fill_area = 0
    die_box = box(die).bbox()
    margin = max(space for width, height, space in sizes)
    for left in range(die_box.left, die_box.right, tile):
        for bottom in range(die_box.bottom, die_box.top, tile):
            tile_box = pya.Box(left, bottom, min(left + tile, die_box.right), min(bottom + tile, die_box.top))
            window = tile_box.enlarged(um(keep) + 1, um(keep) + 1)
            own = pya.Region()
            blocked = pya.Region()
            for index in indexes:
                if layout.get_info(index).layer == number:
                    own.insert(top.begin_shapes_rec_overlapping(index, window))
                else:
                    blocked.insert(top.begin_shapes_rec_overlapping(index, window))
            own.merge()
            existing_area += (own & pya.Region(tile_box)).area()
            blocked = (blocked + own).merged()
            if outlines is not None:
                blocked += outlines & pya.Region(window)
            allowed = (room & pya.Region(tile_box.enlarged(-um(margin / 2), -um(margin / 2)))) - blocked.sized(um(keep))
            if allowed.is_empty():
                continue
            placed = pya.Region()
            for width, height, space in sizes:
                step_x = um(width + space)
                step_y = um(height + space)
                grid = pya.Region()
                for x in range(die_box.left + -(-(left - die_box.left) // step_x) * step_x, tile_box.right, step_x):
                    for y in range(die_box.bottom + -(-(bottom - die_box.bottom) // step_y) * step_y, tile_box.top, step_y):
                        grid.insert(pya.Box(x, y, x + um(width), y + um(height)))
                placed += grid.inside(allowed - placed.sized(um(space)))
            target_shapes.insert(placed)
            fill_area += placed.area()
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    return existing_area, fill_area


tile = um(tile_um)

# metal fill, clear of every shape on its layer
for name in metal_layers:
    existing_area, fill_area = fill(name, [rules[name][0]])
    density = 100.0 * (existing_area + fill_area) / die_area
    note(f"{name} fill {fill_area * dbu * dbu / 1e6:.3f} mm2, density {density:.1f}%")

# Activ and GatPoly fill only outside the cells and SRAMs, so that no device
# layer lies over a cell; GatPoly also keeps off the Activ fill, which is in
# its blocking layer by then
device_numbers = [rules[name][0] for name in device_layers]
for name in device_layers:
    existing_area, fill_area = fill(name, device_numbers, outlines.sized(um(clearance)))
    density = 100.0 * (existing_area + fill_area) / die_area
    note(f"{name} fill {fill_area * dbu * dbu / 1e6:.3f} mm2 outside the cells, density {density:.1f}%")

# nothing in the keep-out square but supply straps
inside = pya.Region()
for name in metal_layers + device_layers:
    inside += pya.Region(top.begin_shapes_rec(layout.layer(rules[name][0], fill_datatype))) & box(keepout)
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
view.save_image(picture, @WIDTH@, @WIDTH@)
note(f"written {picture}")
}]
set file [open $work/finish.py w]
puts -nonewline $file $script
close $file
exec klayout -zz -rd source=$work/merged.gds -rd target=$build/smr_core.gds \
  -rd properties=$kit(platform)/sg13g2.lyp -rd picture=$build/smr_core.png \
  -r $work/finish.py >@ stdout 2>@ stderr
puts "finish: written $build/smr_core.gds after [expr {[clock seconds] - $started}] s"
