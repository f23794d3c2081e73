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
if {[info exists placement(max_slew_ns)]} {
  set_max_transition $placement(max_slew_ns) [current_design]
}
source $kit(platform)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scale_estimates slow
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

# Thin the cells at the west end of the index sums, where the routes from
# the host buffers' channel turn north past the macro and the global route
# overflowed. The box counts from the macro's south-west and north-west
# corners.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_index_sums.* [$inst getName]]} {
    set sums_box [$inst getBBox]
  }
}
lassign $placement(corridor_box_um) left below right above
set sums_x0 [ord::dbu_to_microns [$sums_box xMin]]
set corridor [list [expr {$sums_x0 + $left}] [expr {[ord::dbu_to_microns [$sums_box yMin]] + $below}] \
  [expr {$sums_x0 + $right}] [expr {[ord::dbu_to_microns [$sums_box yMax]] + $above}]]
create_blockage -region $corridor -max_density $placement(corridor_density_pct)
puts "place: cells held to $placement(corridor_density_pct)% in $corridor"

# Keep the timing repairs of global placement off each synchronizer's
# first-stage net, because a buffer there hides the second stage from the
# scan stitching. The nets are freed again for the stitching.
set sync_nets {}
foreach inst [$block getInsts] {
  if {[regexp $placement(scan_sync_first) [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend sync_nets $net
    }
  }
}
puts "place: [llength $sync_nets] synchronizer first-stage nets held unbuffered"

# place for timing
global_placement -timing_driven -density $placement(density) -random_seed $placement(seed)

# Put the SRAM launch registers at their pins, ahead of the scan order.
# Synthesis may have buffered their nets, so take those cells off first.
source [file dirname [info script]]/sram_nets.tcl
if {[clear_sram_nets] < 0} {
  exit 1
}
set moved [place_launch_registers $macros(halo_um)]
puts "place: $moved SRAM launch registers moved to their pins"

# stitch the scan chains by the first placement
foreach net $sync_nets {
  $net setDoNotTouch 0
}
if {$scan(stitched)} {
  source [file dirname [info script]]/scan_stitch.tcl
}

# spare cells, where the part has them
if {$spare(percent) > 0} {
  source [file dirname [info script]]/spares.tcl
}

# give the launch registers' other loads a buffer of their own
set isolated [isolate_sram_nets $placement(sram_fanout_buffer)]
puts "place: $isolated SRAM launch registers drive their other loads through a buffer"

# Buffer every port that switches. buffer_ports leaves out the clocks and
# the ports under case analysis, so the rest of those get insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $placement(port_buffer)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_port
  insert_buffer -net [$net getName] -buffer_cell $placement(port_buffer) -buffer_name $name -net_name ${name}_net
  incr port_buffers
}
puts "place: $port_buffers ports buffered past buffer_ports"

# mend slew, load and fanout with a margin, keep the SRAM nets bare, legalize
estimate_parasitics -placement
repair_design -slew_margin $placement(slew_margin_pct) -cap_margin $placement(cap_margin_pct)
if {[clear_sram_nets] < 0} {
  exit 1
}
set held [hold_sram_nets]
puts "place: [dict size $held] SRAM input nets held"
detailed_placement
check_placement -verbose
if {[count_changed_sram_nets place] > 0} {
  exit 1
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
puts "place: written $build/3_place.odb"

# abstract of the placed block for the top floorplan
write_abstract_lef $build/$part(design).lef
puts "place: written $build/$part(design).lef"
