# smr6_core release 1.3 checks of the spliced route

source [file dirname [info script]]/settings.tcl
set build $::env(SMR6E_CORE_BUILD)
set_thread_count $::env(THREADS)
set started [clock seconds]

# read the changed core
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
foreach macro $kit(macros) {
  read_lef $kit(sram)/lef/$macro.lef
}
read_def $build/5_2_eco.def
set block [ord::get_db_block]

set antennas [check_antennas -report_file $build/5_2_eco_antenna.rpt]
puts "check: $antennas antenna violations"

# write the database and netlist of the spliced DEF, before extraction
write_db $build/5_2_eco.odb
write_verilog $build/5_2_eco.v

# time every mode at both corners on the own extraction
set corner(modes) {func shift capture}
source [file dirname [info script]]/../smr_core/modes.tcl
source [file dirname [info script]]/../smr_core/sram_nets.tcl
set ::clock_tree_built 1
read_modes 1
source $kit(platform)/setRC.tcl
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
report_slack "check: own extraction"
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "check: $misses slew, load and fanout misses"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach register {u_regs.irq* u_regs.bus_rdata* spare_regs_flop_0 spare_spi_flop_0} {
  report_checks -path_delay max -to [get_pins -quiet $register/D] -format full_clock_expanded -digits 3
  report_checks -path_delay min -to [get_pins -quiet $register/D] -corner fast -digits 3
}
puts "check: written $build/5_2_eco.odb after [expr {[clock seconds] - $started}] s"
if {$antennas > 0 || $misses > 0} {
  puts "check: failed with $antennas antenna violations and $misses limit misses"
  foreach suffix {odb def v spef} {
    file rename -force $build/5_2_eco.$suffix $build/5_2_eco_failed.$suffix
  }
  exit 1
}
