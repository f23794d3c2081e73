# smr6_core release 1.3 route of the changed nets

source [file dirname [info script]]/settings.tcl
set build $::env(SMR6E_CORE_BUILD)
set_thread_count $::env(THREADS)
set started [clock seconds]

# read release 1.2 with every unchanged net held as special wiring
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
foreach macro $kit(macros) {
  read_lef $kit(sram)/lef/$macro.lef
}
read_def $build/5_1_hold.def

# Route the changed nets alone. The edit is made again here, so that nets
# that only gain a pin keep their wires and take a new branch.
set_routing_layers -signal $change(signal_layers)
foreach {layer adjustment} $change(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental
source $build/edit.tcl
dict for {name how} $edit_changed {
  set net [[ord::get_db_block] findNet $name]
  if {$how eq "lost" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Guide the nets that only gain a pin over their old wires as well, so that
# the router keeps those wires and adds a branch.
proc hold_guide {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech_layer [[$block getDataBase] getTech]
  set tech_layer [$tech_layer findLayer $layer]
  odb::dbGuide_create [$block findNet $name] $tech_layer $tech_layer [odb::Rect r $x1 $y1 $x2 $y2] 0
}
source $build/5_1_guides.tcl
file delete -force $build/5_1_route_drc.rpt
detailed_route -output_drc $build/5_1_route_drc.rpt -verbose 1

# Count the markers on the changed nets. The held nets' special wires stand
# in for their wires a little wider at some ends and patches, so markers
# between held nets alone are no faults of the real layout.
set report [open $build/5_1_route_drc.rpt]
set markers 0
set held_markers 0
foreach entry [lrange [regexp -all -inline -line {^violation type:.*$|^\s*srcs:.*$} [read $report]] 0 end] {
  if {[string match "violation type:*" $entry]} {
    continue
  }
  set changed 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      set changed 1
    }
  }
  if {$changed || ![string match "*net:*" $entry]} {
    incr markers
    puts "route: marker on a changed net: [string trim $entry]"
  } else {
    incr held_markers
  }
}
close $report
write_def $build/5_1_routed.def
puts "route: $markers router violations on the changed nets, $held_markers between held nets alone, written $build/5_1_routed.def after [expr {[clock seconds] - $started}] s"
if {$markers > 0} {
  exit 1
}
