# Chip hand-off views

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set mode $::env(CHIP_MODE)
set views $build/views
set_thread_count $kit(threads)
file mkdir $views

# the routed top, with the pads and the block at the slow corner
read_db $build/4_route.odb
read_liberty $kit(platform)/lib/sg13g2_stdcell_$kit(corner).lib
read_liberty $kit(platform)/lib/sg13g2_io_$kit(io_corner).lib
read_liberty $::env(CORE_LIB_SLOW)
read_sdc $::env(CHIP_SDC)
source $kit(platform)/setRC.tcl

# The port nets join the die's terminal, the bond pad and the pad by their
# overlapping pins and have no wire, which the extractor takes for opens.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules -allow_connection_faults
puts "views: $mode constraints from $::env(CHIP_SDC), slow corner"

# slack of the pad nets, with the block timed by its own view
report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 3 > $views/timing_$mode.rpt
puts [format "views: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_sdc -no_timestamp $views/$part(design)_$mode.sdc
puts "views: written $views/$part(design)_$mode.sdc"

# the netlist and parasitics are written once, from the func session
if {$mode ne "func"} {
  exit 0
}
write_verilog $views/$part(design).v
write_spef $views/$part(design).spef
puts "views: written $views/$part(design).v and $views/$part(design).spef"
