# Chip floorplan

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/pads.tcl
set build $::env(CHIP_BUILD)
set_thread_count $kit(threads)

# read the kit, the pads and the core abstract
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
read_lef $kit(platform)/lef/sg13g2_io.lef
read_lef $kit(platform)/lef/$pads(bondpad).lef
read_lef $::env(CORE_LEF)
read_liberty $kit(platform)/lib/sg13g2_stdcell_$kit(corner).lib
read_liberty $kit(platform)/lib/sg13g2_io_$kit(io_corner).lib
read_verilog $::env(CHIP_NETLIST)
link_design $part(design)
set_dont_use $chip(dont_use)
set block [ord::get_db_block]

# size the die around the core block
set core_master [[$block findInst u_core] getMaster]
set core_width [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]
set core_side [expr {max($core_width, $core_height)}]
set pad_ring [expr {$chip(seal_ring_um) + $chip(bondpad_um) + $chip(pad_length_um)}]
if {[file exists $::env(CORE_SIZE)]} {
  source $::env(CORE_SIZE)
  set die_side $die_side_um
  puts "chip: die side $die_side um from $::env(CORE_SIZE)"
} else {
  set die_side [expr {$core_side + 2 * ($chip(ring_um) + $pad_ring)}]
  puts "chip: no size file, die side $die_side um from the core block"
}

# Round the die up to a whole number of pad sites on the x track pitch.
# The pad rows snap to the 1 um site, and a die edge between sites put the
# ring's east side at the die's edge. Then put the block's origin on both
# track grids, so that its pins lie on tracks. A block snapped to sites and
# rows apart is not quite square, so it is centred each way on its own.
set die_side [expr {int(ceil(double($die_side) / $chip(die_step_um) - 1e-6)) * $chip(die_step_um)}]
set core_x0 [expr {round(($die_side - $core_width) / 2.0 / $chip(origin_step_um)) * $chip(origin_step_um)}]
set core_y0 [expr {round(($die_side - $core_height) / 2.0 / $chip(origin_step_um)) * $chip(origin_step_um)}]
set ring_room [expr {$ring(pad_offset_um) + 2 * $ring(width_um) + $ring(spacing_um)}]
set inner [expr {$die_side - $pad_ring}]
set gaps [dict create west [expr {$core_x0 - $pad_ring}] south [expr {$core_y0 - $pad_ring}] \
  east [expr {$inner - $core_x0 - $core_width}] north [expr {$inner - $core_y0 - $core_height}]]
dict for {side gap} $gaps {
  if {$gap < $ring_room} {
    puts [format "chip: ERROR %.2f um between the %s pads and the core block, less than the ring's %.2f um" $gap $side $ring_room]
    exit 1
  }
}
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $pad_ring $pad_ring $inner $inner]

# lay the routing tracks on the cells' grid from the die's origin
foreach layer $chip(track_layers) {
  make_tracks $layer -x_offset 0 -x_pitch $chip(track_pitch_x) -y_offset 0 -y_pitch $chip(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# place the core block in the middle
place_macro -macro_name u_core -location [list $core_x0 $core_y0] -orientation R0 -exact
[$block findInst u_core] setPlacementStatus FIRM
cut_rows
puts [format "chip: die %.2f um, u_core %.2f by %.2f um at %.2f %.2f" $die_side $core_width $core_height $core_x0 $core_y0]
puts [format "chip: %.2f um from the pad ring to the block on the west, %.2f south, %.2f east, %.2f north" \
  [dict get $gaps west] [dict get $gaps south] [dict get $gaps east] [dict get $gaps north]]

# make the pad rows inside the seal ring and bond pads
make_fake_io_site -name pad_site -width 1 -height $chip(pad_length_um)
make_fake_io_site -name pad_corner_site -width $chip(pad_length_um) -height $chip(pad_length_um)
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset [expr {$chip(seal_ring_um) + $chip(bondpad_um)}]

# place the pads, corners and fillers
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row $pads($side)
  puts "chip: [llength $pads($side)] pads on the $side side"
}
place_corners $pads(corner)
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pads(fillers)
}

# join the supply pins of pads, corners and fillers before the ring's
# abutted signals are traced
add_global_connection -net VDD -pin_pattern {^(VDD|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond $pads(bondpad) -offset $pads(bondpad_offset) u_pad_*

# Put each port on its bond pad alone. A second pin on the pad cell below
# it would give the port two pins, which the router's checker refuses.
place_io_terminals IO_BOND_*/pad
remove_io_rows

# no two pads may abut, so a filler stands between supply pads
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_boxes [$inst getBBox]
  }
}
set abutting 0
foreach first $pad_boxes {
  foreach second $pad_boxes {
    if {$first ne $second && [$first xMax] == [$second xMin] && [$first yMin] == [$second yMin]} {
      incr abutting
    }
    if {$first ne $second && [$first yMax] == [$second yMin] && [$first xMin] == [$second xMin]} {
      incr abutting
    }
  }
}
if {$abutting > 0} {
  puts "chip: ERROR $abutting pairs of pads abut without a filler"
  exit 1
}
puts "chip: [llength $pad_boxes] pads placed, none abutting"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "chip: written $build/1_floorplan.odb"
