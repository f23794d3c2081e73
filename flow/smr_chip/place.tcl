# Chip placement

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set_thread_count $kit(threads)
read_db $build/2_grid.odb
set block [ord::get_db_block]

# keep the block's south-west square clear of top cells
set core_box [[$block findInst u_core] getBBox]
set side [ord::microns_to_dbu $keepout(side_um)]
set keepout_box [list [$core_box xMin] [$core_box yMin] [expr {[$core_box xMin] + $side}] [expr {[$core_box yMin] + $side}]]
odb::dbBlockage_create $block {*}$keepout_box

# The block's abstract carries no antenna values of its inner gates, so the
# wire from a pad can break the antenna rule at them unseen. Put a diode
# beside every input pin of the block, just outside its edge.
set diode_master [[ord::get_db] findMaster $placement(diode)]
set distance [ord::microns_to_dbu $placement(diode_distance_um)]
set diodes 0
foreach iterm [[$block findInst u_core] getITerms] {
  set net [$iterm getNet]
  if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set to_edge [dict create \
    west [expr {$x - [$core_box xMin]}] east [expr {[$core_box xMax] - $x}] \
    south [expr {$y - [$core_box yMin]}] north [expr {[$core_box yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
  switch $edge {
    west {set x [expr {[$core_box xMin] - $distance - [$diode_master getWidth]}]}
    east {set x [expr {[$core_box xMax] + $distance}]}
    south {set y [expr {[$core_box yMin] - $distance - [$diode_master getHeight]}]}
    north {set y [expr {[$core_box yMax] + $distance}]}
  }
  set name "antenna_[$net getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "place: $diodes diodes beside the block's inputs"

# join the diodes' supply pins and make the placement legal
global_connect
detailed_placement
check_placement -verbose

# count the top's own cells, and fail on any inside the keep-out
set cells 0
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $keepout_box 0] && [$box xMin] < [lindex $keepout_box 2] \
      && [$box yMax] > [lindex $keepout_box 1] && [$box yMin] < [lindex $keepout_box 3]} {
    puts "place: ERROR [$inst getName] lies in the keep-out square"
    incr inside
  }
}
puts "place: $cells standard cells at the top, placement legal"
if {$inside > 0} {
  exit 1
}

write_db $build/3_place.odb
write_def $build/3_place.def
puts "place: written $build/3_place.odb"
