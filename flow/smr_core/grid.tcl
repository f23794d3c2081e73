# smr_core power grid

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set_thread_count $kit(threads)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

# connect every supply pin, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 stripes, which are the block's supply pins. Metal5
# straps run over the SRAMs only: over the rows they lie parallel to the
# rails, join nothing there, and block the rails' via stacks, which pdngen
# cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins $grid(stripe_layer)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width_um) -followpins
add_pdn_stripe -grid core -layer $grid(stripe_layer) -width $grid(stripe_width_um) \
  -pitch $grid(stripe_pitch_um) -offset $grid(stripe_offset_um) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $grid(stripe_layer)]

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer $grid(strap_layer) -width $grid(macro_strap_width_um) \
  -pitch $grid(macro_strap_pitch_um) -offset $grid(macro_strap_offset_um)
add_pdn_connect -grid sram -layers [list Metal4 $grid(strap_layer)]
add_pdn_connect -grid sram -layers [list $grid(strap_layer) $grid(stripe_layer)]

pdngen

# fail on any supply pin left off its net or off the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/grid_$net.rpt} message]} {
    puts "grid: ERROR $net is not connected: $message"
    incr unconnected
  } else {
    puts "grid: $net connected"
  }
}
if {$unconnected > 0} {
  exit 1
}

write_db $build/2_grid.odb
write_def $build/2_grid.def
puts "grid: written $build/2_grid.odb"
