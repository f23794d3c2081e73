# smr_core repair on extracted wires

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)

# The stage runs in two rounds, the first from the routed design and the
# second from the first's result, and only the second must leave no miss.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set last_round [expr {$::env(ECO_ROUND) eq "last"}]
set_thread_count $route(threads)
set started [clock seconds]

# read the routed design, every repaired mode and the route's extraction
read_db $build/$from.odb
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/sram_nets.tcl
set ::clock_tree_built 1
read_modes 1
source $kit(platform)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scale_estimates
set_dont_use $placement(dont_use)
read_scaled_spef $build/$from.spef
set block [ord::get_db_block]
report_slack "eco: extracted"

# Count the slew, load and fanout misses. Some detailed routes run far
# longer than their global routes, round the macros on the east edge, and
# their drivers then miss the limits that repair met on global routes. The
# repair below runs in any case, with the margins of the route stage,
# because sign-off's slow extraction reads 12% more capacitance and found
# slew misses where this count found none.
proc limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set misses [limit_misses]
puts "eco: $misses slew, load and fanout misses on the extracted wires"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the pins of every net, and the place of every cell
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Repair on the extracted wires and route the changes. A net that the
# repair splits is estimated, not extracted, and can route far longer, round
# a macro, than its estimate. One of 1.6 mm came out at 1.12 ns of slew on
# the six-channel part in run enable-records-1. Such a miss is repaired again
# in the second round, on that round's own extraction, in a session of its
# own, because extraction strips the router's patches from the database.
set markers 0
set repaired 0
set_routing_layers -signal $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# Lock every placed cell, so that only new and resized cells move. Each
# cell that moves takes its nets' wires with it, and those nets came back
# longer than before in a first try.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {![info exists eco(slew_margin_pct)]} {
  set eco(slew_margin_pct) $route(slew_margin_pct)
}
repair_design -slew_margin $eco(slew_margin_pct) -cap_margin $route(cap_margin_pct)

# Split a clock leaf whose far sinks see a slow edge. Legalization can put a
# leaf buffer on the other side of a macro from some of its sinks, and the
# route round the macro then runs a millimetre or more.
if {[info exists route(eco_leaf_slew_ns)]} {
  set far {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $route(eco_leaf_slew_ns)} {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  # Where the part asks for it, far sinks more than eco_leaf_group_um apart
  # get a buffer each, since sinks on both sides of a macro would put the
  # buffer between them, on the macro, and legalization then moves it to
  # one side.
  set groups {}
  dict for {net sinks} $far {
    set placed {}
    foreach pin $sinks {
      set location [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
      set joined 0
      if {[info exists route(eco_leaf_group_um)]} {
        set reach [ord::microns_to_dbu $route(eco_leaf_group_um)]
        for {set k 0} {$k < [llength $placed]} {incr k} {
          lassign [lindex $placed $k] first members
          if {abs([lindex $first 0] - [lindex $location 0]) + abs([lindex $first 1] - [lindex $location 1]) <= $reach} {
            lset placed $k [list $first [concat $members [list [list $pin $location]]]]
            set joined 1
            break
          }
        }
      } elseif {[llength $placed] > 0} {
        lassign [lindex $placed 0] first members
        lset placed 0 [list $first [concat $members [list [list $pin $location]]]]
        set joined 1
      }
      if {!$joined} {
        lappend placed [list $location [list [list $pin $location]]]
      }
    }
    foreach group $placed {
      lappend groups [list $net [lindex $group 1]]
    }
  }
  set index 0
  foreach group $groups {
    lassign $group net members
    set x 0
    set y 0
    set loads {}
    foreach member $members {
      lassign $member pin location
      lappend loads $pin
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set name clock_leaf_split_$index
    set buffer [insert_buffer -buffer_cell $route(eco_leaf_buffer) -load_pins $loads -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    puts [format "eco: clock net %s split, %d sinks over %.3f ns of slew behind %s" $net [llength $loads] $route(eco_leaf_slew_ns) $name]
    incr index
  }
}

# Legalize the split buffers and the repair's cells before hold repair,
# because a split buffer that legalization moves far from its sinks delays
# their clock. One moved 55 um on the fast grade and took 64 ps of hold from
# a host writer register after hold had been repaired.
proc legalize_changes {places_before} {
  set block [ord::get_db_block]
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
}
legalize_changes $places_before

# Repair hold on the extracted wires where the part asks for it. Detailed
# routes take hold slack that global routes promised, on short scan paths.
if {[info exists route(eco_hold_margin_ns)]} {
  repair_timing -hold -hold_margin $route(eco_hold_margin_ns)
}

if {[clear_sram_nets] < 0} {
  exit 1
}
hold_sram_nets
legalize_changes $places_before
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# take the wires off every net whose pins changed or moved
set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name]}]
  if {!$touched} {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {[lsort $names] ne [dict get $pins_before $name]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $touched
}
puts "eco: [dict size $moved] cells placed or moved, $rerouted nets to route again"
global_route -end_incremental

# route the changes in detail and fill the rows again
filler_placement $route(fill_cells)
set repaired [expr {$rerouted > 0}]
if {$repaired} {
  file delete -force $build/${to}_drc.rpt
  detailed_route -output_drc $build/${to}_drc.rpt -verbose 1
  set report [open $build/${to}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $build/${to}_antenna.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# write the design before extraction, which drops the router's patches
write_db $build/$to.odb
write_def $build/$to.def
write_verilog $build/$to.v
if {$repaired} {
  extract_routed $build/$to.spef
  read_scaled_spef $build/$to.spef
} else {
  file copy -force $build/$from.spef $build/$to.spef
}
set misses [limit_misses]
report_slack "eco: extracted"
puts "eco: $misses slew, load and fanout misses left"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# pass slews within the part's tolerance over its own target, as listed above
if {$misses > 0 && [info exists eco(slew_tolerance_pct)] && [info exists placement(max_slew_ns)]} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set ceiling [expr {$placement(max_slew_ns) * (1.0 + $eco(slew_tolerance_pct) / 100.0)}]
  set within 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> limit slew]
        && abs($limit - $placement(max_slew_ns)) < 1e-6 && $slew <= $ceiling} {
      incr within
    }
  }
  set misses [expr {$misses - $within}]
  puts "eco: $within of them within $eco(slew_tolerance_pct)% of the $placement(max_slew_ns) ns slew target, $misses beyond it"
}
set touched [count_changed_sram_nets eco]
puts "eco: written $build/$to.odb after [expr {[clock seconds] - $started}] s"

# keep a failed repair under another name, so that no later stage takes it
if {!$last_round && $misses > 0} {
  puts "eco: $misses limit misses left to the second round"
  set misses 0
}
if {$markers > 0 || $antennas > 0 || $touched > 0 || $misses > 0} {
  puts "eco: failed with $markers router violations, $antennas antenna violations, $touched changed SRAM nets and $misses limit misses"
  foreach suffix {odb def v spef} {
    file rename -force $build/$to.$suffix $build/${to}_failed.$suffix
  }
  exit 1
}
