# smr_core pin placement

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {[llength $matched] == 0} {
      puts "pins: ERROR no port matches $pattern"
      exit 1
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# place a row of pins centred on one point of an edge
proc place_row {names edge centre} {
  global pins die_x0 die_y0 die_x1 die_y1 floorplan
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pins(pitch_um) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pins(pitch_um)}]
    switch $edge {
      west  { set layer $pins(horizontal_layer); set location [list $die_x0 [snap_track $along $floorplan(track_pitch_y)]] }
      east  { set layer $pins(horizontal_layer); set location [list $die_x1 [snap_track $along $floorplan(track_pitch_y)]] }
      south { set layer $pins(vertical_layer);   set location [list [snap_track $along $floorplan(track_pitch_x)] $die_y0] }
      north { set layer $pins(vertical_layer);   set location [list [snap_track $along $floorplan(track_pitch_x)] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-5s %2d pins centred at %.2f um" $edge $count $centre]
}

proc snap_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# sample clock in the middle of its data pins, west edge middle
set sample_data [port_names {smp_l1_* smp_l2_* smp_l5_*}]
set half [expr {[llength $sample_data] / 2}]
set west_names [concat [lrange $sample_data 0 [expr {$half - 1}]] [port_names smp_clk] [lrange $sample_data $half end]]
place_row $west_names west [expr {($core_y0 + $core_y1) / 2.0}]

# host pins on the east edge just above the index sums
lassign [box_of [find_macro u_index_sums]] sums_x0 sums_y0 sums_x1 sums_y1
set east_names {}
foreach pattern {spi_sck spi_cs_n spi_mosi spi_miso spi_miso_oe irq pps} {
  lappend east_names {*}[port_names $pattern]
}
place_row $east_names east [expr {$sums_y1 + $macros(halo_um) + $pins(clearance_um) + $pins(east_span_um) / 2.0}]

# test pins in the two gaps between the histories
lassign [box_of [find_macro [lindex $macros(north) 0]]] l1_x0 l1_y0 l1_x1 l1_y1
lassign [box_of [find_macro [lindex $macros(north) 1]]] l2_x0 l2_y0 l2_x1 l2_y1
lassign [box_of [find_macro [lindex $macros(north) 2]]] l5_x0 l5_y0 l5_x1 l5_y1
set test_inputs [concat [port_names {test_mode scan_en}] [port_names scan_in*] [port_names test_spare]]
set test_outputs [concat [port_names scan_out*] [port_names {bist_done bist_fail}]]
place_row $test_inputs north [expr {($l1_x1 + $l2_x0) / 2.0}]
place_row $test_outputs north [expr {($l2_x1 + $l5_x0) / 2.0}]

# clock and reset in the gap between the state macro and host buffer 0
place_row [port_names {clk_core rst_n}] south [expr {($clock_gap_x0 + $clock_gap_x1) / 2.0}]

# every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    puts "pins: ERROR port [$bterm getName] was not placed"
    exit 1
  }
}
