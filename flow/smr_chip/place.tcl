# smr_chip placement

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set_thread_count $kit(threads)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set_dont_use $chip(dont_use)

# The top holds no standard cells of its own yet, so placement only checks
# that the pads, fillers and the core block are legal.
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
if {$cells > 0} {
  detailed_placement
}
check_placement -verbose
puts "chip: $cells standard cells at the top, placement legal"

write_db $build/2_place.odb
write_def $build/2_place.def
puts "chip: written $build/2_place.odb"
