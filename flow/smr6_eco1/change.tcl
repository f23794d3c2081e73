# smr6_core release 1.3 change on spare cells

source [file dirname [info script]]/settings.tcl
set start $::env(SMR6E_START)
set build $::env(SMR6E_CORE_BUILD)
set_thread_count $::env(THREADS)
set started [clock seconds]

# read the routed core of release 1.2
read_db $start/5_2_eco.odb
set block [ord::get_db_block]

# rewire the spares and take the wires off every net that lost a pin
set_routing_layers -signal $change(signal_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $build/edit.tcl
set destroyed 0
dict for {name how} $edit_changed {
  set net [$block findNet $name]
  if {$how eq "lost" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "change: [dict size $edit_changed] nets changed, $destroyed of them lost a pin and their wires"
global_route -end_incremental

# write the edited core and the changed nets for the route
write_def $build/5_1_edit.def
set file [open $build/changed_nets.tsv w]
puts $file "net\tchange"
dict for {name how} $edit_changed {
  puts $file "$name\t$how"
}
close $file
puts "change: written $build/5_1_edit.def after [expr {[clock seconds] - $started}] s"
