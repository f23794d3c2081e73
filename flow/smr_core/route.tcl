# smr_core routing

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set step $::env(CORE_ROUTE_STEP)
set sdc [lindex $::env(CORE_SDC) 0]
set_thread_count $route(threads)
set started [clock seconds]

# read the stage before and both corners
if {$step eq "global"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_1_groute.odb
}
define_corners slow fast
foreach name {slow fast} {
  lassign $corner($name) cell_corner sram_corner
  read_liberty -corner $name $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $kit(macros) {
    read_liberty -corner $name $kit(sram)/lib/${macro}_$sram_corner.lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit(platform)/setRC.tcl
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

# slack at both corners, and the count of held SRAM nets that changed
proc report_slack {label} {
  foreach name {slow fast} {
    puts [format "route: %s, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $name \
      [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
  }
}
proc count_touched_sram_nets {} {
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      if {![$net isDoNotTouch]} {
        puts "route: ERROR [$net getName] into [$inst getName] is no longer held"
        incr touched
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match *dfrbp* [[[$other getInst] getMaster] getName]]} {
          puts "route: ERROR [$net getName] into [$inst getName] is driven by [[$other getInst] getName]"
          incr touched
        }
      }
    }
  }
  return $touched
}

set_routing_layers -signal $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # route on the gcell grid and keep the congestion report
  global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "global route"

  # repair on global routes and route the changes again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route(setup_margin_ns)
  repair_timing -hold -hold_margin $route(hold_margin_ns)
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_slack "global route after repair"

  # diodes where the global routes break the antenna rules
  set diodes [repair_antennas $route(diode) -ratio_margin $route(antenna_margin_pct)]
  puts "route: $diodes antenna diodes after global route"
  check_placement -verbose

  set touched [count_touched_sram_nets]
  report_checks -path_delay min -corner slow -to $sram_inputs -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner fast -to $sram_inputs -format full_clock_expanded -digits 3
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
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_slack "extracted"
set touched [count_touched_sram_nets]
report_checks -path_delay min -corner slow -to $sram_inputs -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -to $sram_inputs -format full_clock_expanded -digits 3
foreach name {slow fast} {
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
