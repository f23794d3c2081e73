# smr_core routing

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set step $::env(CORE_ROUTE_STEP)
set_thread_count $route(threads)
set started [clock seconds]

# read the stage before and both corners
if {$step eq "global"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_1_groute.odb
}
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/sram_nets.tcl
set ::clock_tree_built 1
read_modes 1
source $kit(platform)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scale_estimates
set_dont_use $placement(dont_use)
set block [ord::get_db_block]

# the SRAM address and data pins, whose hold the early SRAM clock keeps
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^A_(ADDR|DIN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set_routing_layers -signal $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # route on the gcell grid and keep the congestion report, which is
  # written only where some edge overflows
  file delete -force $build/5_1_congestion.rpt
  global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "route: global route"

  # Repair on global routes and keep the SRAM nets bare. Then route the
  # whole design again rather than the changes alone, so that the
  # congestion report counts every edge that detailed routing will meet.
  repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct)
  repair_timing -setup -setup_margin $route(setup_margin_ns)
  repair_timing -hold -hold_margin $route(hold_margin_ns)
  set cleared [clear_sram_nets]
  hold_sram_nets
  detailed_placement
  file delete -force $build/5_1_congestion_repaired.rpt
  global_route -congestion_report_file $build/5_1_congestion_repaired.rpt -verbose
  set overflow 0
  if {[file exists $build/5_1_congestion_repaired.rpt]} {
    set report [open $build/5_1_congestion_repaired.rpt]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "route: $overflow gcell edges over capacity after repair"
  estimate_parasitics -global_routing
  report_slack "route: global route after repair"

  # diodes where the global routes break the antenna rules
  set diodes [repair_antennas $route(diode) -ratio_margin $route(antenna_margin_pct)]
  puts "route: $diodes antenna diodes after global route"
  check_placement -verbose

  set touched [count_changed_sram_nets route]
  if {$cleared < 0} {
    incr touched
  }
  foreach name [timing_scenes] {
    report_checks -path_delay min -corner $name -to $sram_inputs -format full_clock_expanded -digits 3
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # keep a failed route under another name, so that no later stage takes it
  set stem [expr {$touched > 0 ? "5_1_groute_failed" : "5_1_groute"}]
  write_db $build/$stem.odb
  write_def $build/$stem.def
  puts "route: written $build/$stem.odb after [expr {[clock seconds] - $started}] s"
  exit [expr {$touched > 0}]
}

# Place the filler cells ahead of detailed routing, where they route clean.
# Decap cells are left out, because they break the kit's rule M1.b.
filler_placement $route(fill_cells)
check_placement -verbose

# route in detail, with antenna rounds until none is left
file delete -force $build/5_route_drc.rpt
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/5_route_antenna.rpt]
set round 0
while {$antennas > 0 && $round < $route(antenna_rounds)} {
  incr round
  puts "route: $antennas antenna violations, repair round $round"
  remove_fillers
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin_pct)
  detailed_placement
  filler_placement $route(fill_cells)
  detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build/5_route_antenna.rpt]
}
# count the markers from the last route's report, which must be there
set report [open $build/5_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $markers router violations, $antennas antenna violations"

# write the routed design before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
puts "route: written $build/5_route.odb after [expr {[clock seconds] - $started}] s"

# time the extracted design at both corners
extract_routed $build/5_route.spef
read_scaled_spef $build/5_route.spef
report_slack "route: extracted"
set touched [count_changed_sram_nets route]
foreach name [timing_scenes] {
  report_checks -path_delay min -corner $name -to $sram_inputs -format full_clock_expanded -digits 3
  report_clock_skew -corner $name -digits 3
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep a failed route under another name, so that no later stage takes it.
if {$markers > 0 || $antennas > 0 || $touched > 0} {
  puts "route: failed with $markers router violations, $antennas antenna violations and $touched changed SRAM nets"
  foreach suffix {odb def v} {
    file rename -force $build/5_route.$suffix $build/5_route_failed.$suffix
  }
  exit 1
}
