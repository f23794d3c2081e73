# smr_core floorplan

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set_thread_count $kit(threads)

# read the kit and the netlist
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
foreach macro $kit(macros) {
  read_lef $kit(sram)/lef/$macro.lef
}
read_liberty $kit(platform)/lib/sg13g2_stdcell_$kit(corner).lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$kit(corner).lib
}
read_verilog $::env(CORE_NETLIST)
link_design $part(design)
puts "floorplan: [llength [get_cells *]] cells read from $::env(CORE_NETLIST)"

# remove the synthesis buffers where the part asks for it
if {$floorplan(remove_buffers)} {
  set cells_before [llength [get_cells *]]
  remove_buffers
  puts "floorplan: [expr {$cells_before - [llength [get_cells *]]}] synthesis buffers removed"
}

# size the core from the first synthesis
if {[file exists $::env(CORE_SIZE)]} {
  source $::env(CORE_SIZE)
  puts "floorplan: core side $core_side_um um from $::env(CORE_SIZE)"
} else {
  set core_side_um $floorplan(default_core_side_um)
  puts "floorplan: no size file, core side $core_side_um um by default"
}

# snap the side to whole rows and whole sites
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit(site)] ne "NULL"} {
    set site [$lib findSite $kit(site)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_units [expr {round($site_width * 100)}]
set row_units [expr {round($row_height * 100)}]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set margin $floorplan(die_margin_um)
if {$floorplan(snap) eq "common"} {
  set step [expr {$site_units * $row_units / [gcd $site_units $row_units] / 100.0}]
  set core_side [expr {round($core_side_um / $step) * $step}]
  set core_height $core_side
  puts [format "floorplan: core %.2f um square (steps of %.2f um), die %.2f um" $core_side $step [expr {$core_side + 2 * $margin}]]
} else {
  set core_side [expr {round($core_side_um / $site_width) * $site_width}]
  set core_height [expr {round($core_side_um / $row_height) * $row_height}]
  puts [format "floorplan: core %.2f by %.2f um (whole sites and rows), die %.2f by %.2f um" $core_side $core_height \
    [expr {$core_side + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
}
set die_side [expr {$core_side + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_side $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_height}]]

# Start the rows at the margin. initialize_floorplan puts the first row a
# whole number of rows above the die's edge, which here is a track above the
# margin, and the core then loses its top row.
set block [ord::get_db_block]
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set first_orient [[lindex $rows 0] getOrient]
set second_orient [[lindex $rows 1] getOrient]
foreach row $rows {
  odb::dbRow_destroy $row
}
set margin_units [ord::microns_to_dbu $margin]
set site_count [expr {round($core_side / $site_width)}]
set row_count [expr {round($core_height / $row_height)}]
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 ? $second_orient : $first_orient}]
  odb::dbRow_create $block ROW_$index $site $margin_units \
    [expr {$margin_units + $index * [ord::microns_to_dbu $row_height]}] $orient HORIZONTAL $site_count [$site getWidth]
}
$block setCoreArea [odb::Rect $margin_units $margin_units \
  [expr {$margin_units + [ord::microns_to_dbu $core_side]}] [expr {$margin_units + [ord::microns_to_dbu $core_height]}]]
set core [$block getCoreArea]
puts [format "floorplan: %d rows of %d sites, core from %.2f %.2f to %.2f %.2f" $row_count $site_count \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# routing tracks on the cells' grid
foreach layer $floorplan(track_layers) {
  make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_pitch_x) -y_offset 0 -y_pitch $floorplan(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

set script_dir [file dirname [info script]]
source $script_dir/macros.tcl
source $script_dir/keepout.tcl
source $script_dir/pins.tcl

# scan flip-flops go in before the grid is built
source $script_dir/scan_swap.tcl

# report the starting utilization against the target
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$area / ($core_side * $core_height)}]
puts [format "floorplan: starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]
if {abs($utilization - $floorplan(utilization)) > $floorplan(utilization_tolerance)} {
  puts "floorplan: the core is sized off the target, so the size file is missing or out of date"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: written $build/1_floorplan.odb"
