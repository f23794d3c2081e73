# smr_core placement report

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set mode $::env(CORE_MODE)
set_thread_count $kit(threads)
set failures 0

read_db $build/3_place.odb
read_liberty $kit(platform)/lib/sg13g2_stdcell_$kit(corner).lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$kit(corner).lib
}
set block [ord::get_db_block]
source [file dirname [info script]]/columns.tcl

# read the constraints and fail on any that match nothing
sta::redirect_string_begin
read_sdc $::env(CORE_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    puts "report: ERROR constraint in $::env(CORE_SDC): $line"
    incr failures
  }
}
puts "report: $mode constraints read from $::env(CORE_SDC)"

source $kit(platform)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scale_estimates slow
estimate_parasitics -placement

# utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "report: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# density of every engine column, from the placed cells that overlap it
foreach band {0 1 2} {
  lassign [column_box $band] x0 y0 x1 y1
  set inside 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x1, [ord::dbu_to_microns [$box xMax]]) - max($x0, [ord::dbu_to_microns [$box xMin]])}]
    set dy [expr {min($y1, [ord::dbu_to_microns [$box yMax]]) - max($y0, [ord::dbu_to_microns [$box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set inside [expr {$inside + $dx * $dy}]
    }
  }
  set density [expr {$inside / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "report: engine column %d density %.1f%% (limit %.0f%%)" $band [expr {100 * $density}] [expr {100 * $placement(column_density_max)}]]
  if {$density >= $placement(column_density_max)} {
    puts "report: ERROR engine column $band is over its density limit"
    incr failures
  }
}

# macros inside the core, on the grid, fixed and apart
set grid_dbu [ord::microns_to_dbu $macros(grid_um)]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "report: ERROR macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    puts "report: ERROR macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "report: ERROR macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "report: ERROR macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend placed_macros $inst
}
puts "report: [llength $placed_macros] macros checked"

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "report: ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}

# endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set unconstrained_count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s*\S+} $line] && ![regexp {unconstrained endpoints} $line]} {
    incr unconstrained_count
  }
}
puts "report: $unconstrained_count unconstrained endpoints in $mode"
if {$unconstrained_count > 0} {
  puts $unconstrained
  incr failures
}

# setup at the slow corner with ideal clocks
puts [format "report: %s setup WNS %.3f ns TNS %.3f ns" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

# the worst functional path of each watched group, from its start cells to
# its end cells
foreach {label from to} [expr {$mode eq "func" ? $placement(watched_paths) : {}}] {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "report: ERROR no $label path from $from to $to"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "report: %s %s path slack %.3f ns, from %s to %s" $mode $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_cells $from] -to [get_cells $to] -path_delay max -format full -fields {slew cap fanout} -digits 3
}

if {$failures > 0} {
  puts "report: $failures failures in $mode"
  exit 1
}
puts "report: $mode clean"
