# smr_core macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# find a wrapper's macro by its instance name
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\\W" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "macros: ERROR [llength $found] macros match $wrapper"
    exit 1
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# snap a position to the sites and rows of the core
proc snap_x {x} {
  global core_x0 site_width
  expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}
proc snap_y_down {y} {
  global core_y0 row_height
  expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}
proc snap_y_up {y} {
  global core_y0 row_height
  expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}
}

proc fix_macro {inst x y orient} {
  global macros
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [ord::microns_to_dbu $macros(halo_um)]
  odb::dbBox_create $inst -$halo -$halo $halo $halo
  set box [$inst getBBox]
  puts [format "macros: %-36s %-3s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Place the histories on the north edge, pins down over the engines: as one
# centred row with fixed gaps, or each centred over its engine column, the
# columns sharing the core's width equally.
if {$macros(north_centring) eq "columns"} {
  set column_width [expr {($core_x1 - $core_x0) / [llength $macros(north)]}]
  set column 0
  foreach wrapper $macros(north) {
    set inst [find_macro $wrapper]
    lassign [macro_size $inst] width height
    set x [snap_x [expr {$core_x0 + ($column + 0.5) * $column_width - $width / 2.0}]]
    fix_macro $inst $x [snap_y_down [expr {$core_y1 - $height}]] R0
    incr column
  }
} else {
  set north_width [expr {($macros(north_spacing_um)) * ([llength $macros(north)] - 1)}]
  foreach wrapper $macros(north) {
    set north_width [expr {$north_width + [lindex [macro_size [find_macro $wrapper]] 0]}]
  }
  set x [snap_x [expr {($core_x0 + $core_x1 - $north_width) / 2.0}]]
  foreach wrapper $macros(north) {
    set inst [find_macro $wrapper]
    lassign [macro_size $inst] width height
    fix_macro $inst $x [snap_y_down [expr {$core_y1 - $height}]] R0
    set x [snap_x [expr {$x + $width + $macros(north_spacing_um)}]]
  }
}

# place the state macro beside the keep-out, pins up
set loop_state [find_macro u_loop_state]
lassign [macro_size $loop_state] loop_state_width loop_state_height
set loop_state_x [snap_x [expr {$core_x0 + $keepout(side_um) + $macros(keepout_to_loop_state_um)}]]
fix_macro $loop_state $loop_state_x $core_y0 MX

# place host buffer 0 in the south-east corner, pins up
set host_buffer0 [find_macro u_host_buffer0]
lassign [macro_size $host_buffer0] buffer_width buffer_height
set host_buffer0_x [expr {$core_x1 - $buffer_width}]
fix_macro $host_buffer0 $host_buffer0_x $core_y0 MX

# keep the clock entry gap between the two south macros
set clock_gap_x0 [expr {$loop_state_x + $loop_state_width}]
set clock_gap_x1 $host_buffer0_x
set clock_gap [expr {$clock_gap_x1 - $clock_gap_x0}]
puts [format "macros: clock entry gap %.2f um from x %.2f to %.2f" $clock_gap $clock_gap_x0 $clock_gap_x1]
if {$clock_gap < $macros(clock_gap_min_um)} {
  puts "macros: ERROR clock entry gap below $macros(clock_gap_min_um) um"
  exit 1
}

# stack buffer 1 over the shared channel, pins down
set host_buffer1 [find_macro u_host_buffer1]
set host_buffer1_y [snap_y_up [expr {$core_y0 + $buffer_height + $macros(host_buffer_channel_um)}]]
fix_macro $host_buffer1 $host_buffer0_x $host_buffer1_y R0

# Put the index sums back to back on buffer 1, pins up, a little above it.
# Abutted, the Metal4 supply pins of the two macros meet at the shared edge
# and the router reports VDD to VSS shorts there, and the NWells of the two
# macros must stand 1.8 um apart (NW.b1), which a one-row step misses.
set index_sums [find_macro u_index_sums]
lassign [macro_size $index_sums] sums_width sums_height
fix_macro $index_sums [expr {$core_x1 - $sums_width}] [expr {$host_buffer1_y + $buffer_height + $macros(index_sums_gap_um)}] MX

# Block signal routing in the die margin beside each macro that lies on the
# core's edge. That strip holds only a few tracks, and routes that went round
# the macros through it overflowed.
set die [$block getDieArea]
set near [ord::microns_to_dbu $macros(halo_um)]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set boxes {}
  if {[$box xMin] - [$core xMin] < $near} {
    lappend boxes [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$core xMax] - [$box xMax] < $near} {
    lappend boxes [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  if {[$box yMin] - [$core yMin] < $near} {
    lappend boxes [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < $near} {
    lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach strip $boxes {
    foreach layer_name $macros(margin_blocked_layers) {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$strip
    }
    incr strips
  }
}
puts "macros: routing blocked in $strips strips of die margin beside macros"

# cut the rows under the macros and their halos
cut_rows -halo_width_x $macros(halo_um) -halo_width_y $macros(halo_um)
