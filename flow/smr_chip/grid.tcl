# Chip core ring and top grid

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set_thread_count $kit(threads)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

# join the block's and the pads' supply pins
add_global_connection -net VDD -pin_pattern {^(VDD|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take off the rows that lie under the ring's north and south sides, where
# their rails would run along the ring and join nothing.
set pad_ring [expr {$chip(seal_ring_um) + $chip(bondpad_um) + $chip(pad_length_um)}]
set ring_outer [ord::microns_to_dbu [expr {$pad_ring + $ring(pad_offset_um)}]]
set ring_inner [ord::microns_to_dbu [expr {$pad_ring + $ring(pad_offset_um) + 2 * $ring(width_um) + $ring(spacing_um)}]]
set die [$block getDieArea]
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $ring_inner || [$box yMax] > [$die yMax] - $ring_inner} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
puts "grid: $rows_removed rows under the ring taken off"

# End the other rows at the ring's outer edge. Rails out to the core area's
# edge came 0.16 um from the pads' Metal1, closer than the kit allows.
set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$x0 < [$die xMin] + $ring_outer} {
    set x0 [expr {$x0 + int(ceil(double([$die xMin] + $ring_outer - $x0) / $site_width)) * $site_width}]
  }
  if {$x1 > [$die xMax] - $ring_outer} {
    set x1 [expr {$x1 - int(ceil(double($x1 - [$die xMax] + $ring_outer) / $site_width)) * $site_width}]
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} {
    continue
  }
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $site_width}] $site_width
  incr rows_cut
}
puts "grid: $rows_cut rows ended at the ring's outer edge"

# The ring is wired to the core supply pins of every pad, the 12 core
# supply pads among them. The TopMetal2 stripes cross the block towards the
# ring's TopMetal1 sides. Where a pad's strap of the other net lies in the
# way, pdngen stops a stripe at the block, which still feeds it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers $ring(layers) -widths $ring(width_um) -spacings $ring(spacing_um) \
  -pad_offsets $ring(pad_offset_um) -connect_to_pads -add_connect
add_pdn_stripe -grid top -layer $grid(stripe_layer) -width $grid(stripe_width_um) \
  -pitch $grid(stripe_pitch_um) -offset $grid(stripe_offset_um) -extend_to_core_ring

# Metal1 rails along the rows around the block feed the antenna diodes
# that placement puts there, and join the ring where they cross it.
add_pdn_stripe -grid top -layer Metal1 -width $grid(rail_width_um) -followpins -extend_to_core_ring
add_pdn_connect -grid top -layers [list Metal1 [lindex $ring(layers) 0]]

# The block brings its own grid, whose TopMetal1 stripes are its supply
# pins, so its macro grid has vias to the stripes above and nothing else.
define_pdn_grid -name block -macro -instances u_core -voltage_domains CORE
add_pdn_connect -grid block -layers [list $grid(block_pin_layer) $grid(stripe_layer)]

pdngen

# count the vias that join the stripes to the block's pins
set block_box [[$block findInst u_core] getBBox]
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] >= [$block_box xMin] && [$wire xMax] <= [$block_box xMax] \
          && [$wire yMin] >= [$block_box yMin] && [$wire yMax] <= [$block_box yMax]} {
        incr vias
      }
    }
  }
  puts "grid: $net has $vias vias onto the block's pins"
  if {$vias == 0} {
    puts "grid: ERROR $net does not reach the block"
    exit 1
  }
}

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
