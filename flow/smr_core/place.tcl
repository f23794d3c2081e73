# smr_core placement

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set_thread_count $kit(threads)

# read the grid and the timing views
read_db $build/2_grid.odb
read_liberty $kit(platform)/lib/sg13g2_stdcell_$kit(corner).lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$kit(corner).lib
}
read_sdc [lindex $::env(CORE_SDC) 0]
source $kit(platform)/setRC.tcl
set_dont_use $placement(dont_use)
set block [ord::get_db_block]
source [file dirname [info script]]/columns.tcl

# Hold each engine inside the column under its history. Other cells may
# enter a column, and the density target keeps it below the limit.
foreach band [expr {$placement(engine_regions) ? {0 1 2} : {}}] {
  lassign [column_box $band] x0 y0 x1 y1
  set region [odb::dbRegion_create $block engine_column_$band]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region engine_$band]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp [format $placement(engine_pattern) $band] [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    puts "place: ERROR no instance of engine $band matches $placement(engine_pattern)"
    exit 1
  }
  puts [format "place: engine %d, %d cells held in %.1f %.1f %.1f %.1f" $band $members $x0 $y0 $x1 $y1]
}

# place for timing
global_placement -timing_driven -density $placement(density) -random_seed $placement(seed)

# stitch the scan chains by the first placement
if {$scan(stitched)} {
  source [file dirname [info script]]/scan_stitch.tcl
}

# mend slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
puts "place: written $build/3_place.odb"

# abstract of the placed block for the top floorplan
write_abstract_lef $build/smr_core.lef
puts "place: written $build/smr_core.lef"
