# smr6_core release 1.3 timing on the sign-off's parasitics

source [file dirname [info script]]/settings.tcl
set build $::env(SMR6E_CORE_BUILD)
set corner_name $::env(SMR6E_CORNER)
set_thread_count $::env(THREADS)

# read the changed core, every mode and one corner's parasitics
read_db $build/5_2_eco.odb
set corner(modes) {func shift capture}
source [file dirname [info script]]/../smr_core/modes.tcl
set ::clock_tree_built 1
read_modes 1
read_spef -corner $corner_name $::env(SMR6E_SPEF)

# worst slack of each mode at this corner, and the changed registers' paths
set scenes [lmap scene [timing_scenes] {expr {[string match "*$corner_name" $scene] ? $scene : [continue]}}]
foreach scene $scenes {
  puts [format "timing: sign-off parasitics, %s setup WNS %.3f ns, hold WNS %.3f ns" $scene \
    [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]]
}
foreach register {u_regs.irq* u_regs.bus_rdata* spare_regs_flop_0 spare_spi_flop_0} {
  report_checks -path_delay [expr {$corner_name eq "slow" ? "max" : "min"}] -corner $corner_name -to [get_pins -quiet $register/D] -digits 3
}
