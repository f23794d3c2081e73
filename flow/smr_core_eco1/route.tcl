# smr_core release 1.1 route of the changes

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cells.tcl
set build $::env(ECO1_CORE_BUILD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $route(threads)}]
set started [clock seconds]

# read the edited core and every mode
read_db $build/5_1_edit.odb
set corner(modes) [lmap mode $edit(modes) {expr {$mode in $::env(CORE_MODES) ? $mode : [continue]}}]
source [file dirname [info script]]/../smr_core/modes.tcl
source [file dirname [info script]]/../smr_core/sram_nets.tcl
set ::clock_tree_built 1
read_modes 1
source $kit(platform)/setRC.tcl
set_dont_use $placement(dont_use)
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers)
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# route the changed nets in detail
file delete -force $build/5_2_eco_drc.rpt
detailed_route -output_drc $build/5_2_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/5_2_eco_antenna.rpt]

# Mend what antennas are left with diodes on free sites, and route again.
set added {}
set round 0
while {$antennas > 0 && $round < $eco_route(antenna_rounds)} {
  incr round
  puts "eco: $antennas antenna violations, repair round $round"
  read_free_rows
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin_pct) -diode_only
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set name eco1_antenna_[dict size $added]
      $inst rename $name
      dict set added $name antenna
      set box [$inst getBBox]
      place_on_free_sites $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  legalize_new_cells $added
  filler_placement -prefix $eco_route(fill_prefix)antenna_${round}_ $route(fill_cells)
  detailed_route -output_drc $build/5_2_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build/5_2_eco_antenna.rpt]
}

# count the markers from the last route's report, which must be there
set report [open $build/5_2_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $markers router violations, $antennas antenna violations, [dict size $added] antenna diodes"

# Fail if the route added, moved or removed a cell other than the diodes.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    continue
  }
  if {![dict exists $names_before $name]} {
    puts "eco: ERROR the route added $name"
    incr changed
  } elseif {[dict get $names_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "eco: ERROR the route moved or changed $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $names_before] + [dict size $added]} {
  puts "eco: ERROR the route removed cells"
  incr changed
}
set file [open $build/route_changes.tsv w]
puts $file "change\tkind\tinstance\tcell"
dict for {name kind} $added {
  puts $file "added\t$kind\t$name\t[[[$block findInst $name] getMaster] getName]"
}
close $file

# write the design before extraction, which drops the router's patches
write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def
write_verilog $build/5_2_eco.v
puts "eco: written $build/5_2_eco.odb after [expr {[clock seconds] - $started}] s"

# time every mode at both corners on the new extraction
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
report_slack "eco: extracted"
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $misses slew, load and fanout misses"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name [timing_scenes] {
  report_checks -path_delay min -corner $name -group_path_count 3 -format full_clock_expanded -digits 3
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
foreach name [timing_scenes] {
  report_checks -path_delay min_max -corner $name -through [get_pins scan_out_gate_*/X] -format full_clock_expanded -digits 3
}
set touched [count_changed_sram_nets eco]

# keep a failed route under another name, so that no later stage takes it
if {$markers > 0 || $antennas > 0 || $touched > 0 || $misses > 0 || $changed > 0} {
  puts "eco: failed with $markers router violations, $antennas antenna violations, $touched changed SRAM nets, $misses limit misses and $changed changed cells"
  foreach suffix {odb def v spef} {
    file rename -force $build/5_2_eco.$suffix $build/5_2_eco_failed.$suffix
  }
  exit 1
}
