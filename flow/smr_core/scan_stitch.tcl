# smr_core scan chain stitching

set db [ord::get_db]
foreach {plain scan_master} $scan(masters) {
  set is_scan($scan_master) 1
}

proc scan_error {message} {
  puts "scan: ERROR $message"
  exit 1
}

proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_error "port $name is missing"
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    scan_error "port $name is not placed"
  }
  list $x $y
}

# find the unit nearest to a point (a unit is its x, its y and its flip-flops)
proc nearest_unit {units x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach unit $units {
    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# order units by nearest neighbour from a start point
proc nearest_order {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best [nearest_unit $units $x $y]
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# count the flip-flops of units
proc unit_weight {units} {
  set weight 0
  foreach unit $units {
    incr weight [llength [lindex $unit 2]]
  }
  return $weight
}

# halve units by flip-flop count along one axis
proc split_units {units axis} {
  set sorted [lsort -integer -index $axis $units]
  set half [expr {[unit_weight $sorted] / 2.0}]
  set weight 0
  set index 0
  foreach unit $sorted {
    if {$weight >= $half} {
      break
    }
    incr weight [llength [lindex $unit 2]]
    incr index
  }
  list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]
}

# collect the scan flip-flops, their clock nets and clock edges
set flops {}
foreach inst [$block getInsts] {
  if {![info exists is_scan([[$inst getMaster] getName])]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    scan_error "[$inst getName] has no clock"
  }
  if {![info exists falling($clock)]} {
    set falling($clock) 0
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [string match $placement(scan_clock_inverters) [[[$iterm getInst] getMaster] getName]]} {
        set falling($clock) 1
      }
    }
  }
  set clock_of($inst) $clock
  lappend flops $inst
}
puts "scan: [llength $flops] scan flip-flops on [array size falling] clock nets"

# Keep each synchronizer first stage in front of the flip-flop it feeds,
# so that no chain ends on it and no lock-up latch loads it.
set followers 0
foreach inst $flops {
  if {![regexp $placement(scan_sync_first) [$inst getName]]} {
    continue
  }
  set next {}
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [info exists clock_of($load)]} {
        lappend next $load
      }
    }
  }
  if {[llength $next] != 1} {
    scan_error "synchronizer stage [$inst getName] feeds [llength $next] flip-flops, not one"
  }
  if {$clock_of($next) ne $clock_of($inst)} {
    scan_error "synchronizer stages [$inst getName] and [$next getName] have different clocks"
  }
  set follower($inst) $next
  set followed($next) 1
  incr followers
}

# build the units: a flip-flop, or a first stage with its second
set units {}
foreach inst $flops {
  if {[info exists followed($inst)]} {
    continue
  }
  set members [list $inst]
  if {[info exists follower($inst)]} {
    lappend members $follower($inst)
  }
  set box [$inst getBBox]
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}
puts "scan: [llength $units] units, $followers of them synchronizer pairs"

# Split the core into four regions of equal flip-flop count: west and east
# halves, each cut into north and south.
if {$placement(scan_chains) != 4} {
  scan_error "the regions are cut for four chains, not $placement(scan_chains)"
}
lassign [split_units $units 0] west east
lassign [split_units $west 1] west_south west_north
lassign [split_units $east 1] east_south east_north

# give the west regions to the chains whose scan_in pins lie furthest west
set scan_pins {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_pins [list $chain [lindex [pin_location "scan_in\[$chain\]"] 0]]
}
set by_x [lsort -integer -index 1 $scan_pins]
set chain_units([lindex $by_x 0 0]) $west_north
set chain_units([lindex $by_x 1 0]) $west_south
set chain_units([lindex $by_x 2 0]) $east_south
set chain_units([lindex $by_x 3 0]) $east_north

# The clock ports that reach a clock net, traced back through clock gates,
# multiplexers, buffers and inverters by their clock and data pins
proc clock_roots {net} {
  set roots {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend roots [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A A0 A1} && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $roots]
}

# the one clock of scan(separate_clocks) that reaches a clock net, if any
proc separate_clock {net} {
  global scan separate_of
  if {![info exists separate_of($net)]} {
    set separate_of($net) {}
    foreach root [clock_roots $net] {
      if {$root in $scan(separate_clocks)} {
        set separate_of($net) $root
      }
    }
  }
  return $separate_of($net)
}

# Order each chain. Falling-edge flip-flops head it, then every clock net
# takes one run in nearest-neighbour order, the next run starting at the
# unit nearest to where the last one ended. A run on one of the separate
# clocks never follows a run on another, since the chain would join two
# clocks that the functional constraints leave unrelated; a run of another
# clock goes between them.
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [pin_location "scan_in\[$chain\]"] x y
  set head {}
  set rest {}
  foreach unit $chain_units($chain) {
    if {$falling($clock_of([lindex $unit 2 0]))} {
      lappend head $unit
    } else {
      lappend rest $unit
    }
  }
  set order [nearest_order $head $x $y]
  set last_separate {}
  if {[llength $order] > 0} {
    lassign [lindex $order end] x y
    set last_separate [separate_clock $clock_of([lindex $order end 2 0])]
  }
  while {[llength $rest] > 0} {
    set candidates $rest
    if {$last_separate ne ""} {
      set allowed {}
      foreach unit $rest {
        set separate [separate_clock $clock_of([lindex $unit 2 0])]
        if {$separate eq "" || $separate eq $last_separate} {
          lappend allowed $unit
        }
      }
      if {[llength $allowed] > 0} {
        set candidates $allowed
      }
    }
    set nearest [lindex $candidates [nearest_unit $candidates $x $y]]
    set clock $clock_of([lindex $nearest 2 0])
    set last_separate [separate_clock $clock]
    set run {}
    set others {}
    foreach unit $rest {
      if {$clock_of([lindex $unit 2 0]) eq $clock} {
        lappend run $unit
      } else {
        lappend others $unit
      }
    }
    set run [nearest_order $run $x $y]
    lappend order {*}$run
    lassign [lindex $run end] x y
    set rest $others
  }
  set chain_members($chain) {}
  foreach unit $order {
    lappend chain_members($chain) {*}[lindex $unit 2]
  }
}

# Remove a net that drives nothing, with the cells that only drove it. This
# takes away the ties that held SCD, SCE and scan_out low.
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      incr removed [remove_dead_net $input]
    }
  }
  odb::dbNet_destroy $net
  return $removed
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Gate a chain's end with test_mode beside its scan_out pin, so the pin
# stays low in functional use. The four gates share one buffer of test_mode
# placed at the pins' centre.
proc scan_out_gate {chain chain_net} {
  global scan
  set block [ord::get_db_block]
  set enable_net [$block findNet scan_out_enable]
  if {$enable_net eq "NULL"} {
    set x 0
    set y 0
    foreach index {0 1 2 3} {
      lassign [pin_location "scan_out\[$index\]"] pin_x pin_y
      incr x [expr {$pin_x / 4}]
      incr y [expr {$pin_y / 4}]
    }
    set enable_net [odb::dbNet_create $block scan_out_enable]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan(out_enable_buffer)] scan_out_gate_enable]
    [$buffer findITerm A] connect [port_net test_mode]
    [$buffer findITerm X] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lassign [pin_location "scan_out\[$chain\]"] x y
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan(out_gate)] scan_out_gate_$chain]
  set output_net [odb::dbNet_create $block scan_out_gate_${chain}_out]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $output_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $output_net
}

# wire each chain from scan_in to scan_out, with a lock-up latch where the
# clock net changes between flip-flops of the same edge
set lockup_master [$db findMaster $placement(scan_lockup_cell)]
lassign $placement(scan_tie_high) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
  scan_error "no master $placement(scan_lockup_cell) or $tie_cell"
}
set scan_enable [port_net scan_en]
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\tinstance\tclock\tedge"
set latch_total 0

for {set chain 0} {$chain < 4} {incr chain} {
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_inst NULL
  set latches 0
  set rising 0
  set position 0
  foreach inst $chain_members($chain) {
    set clock $clock_of($inst)
    set edge [expr {$falling($clock) ? "falling" : "rising"}]

    # insert the lock-up latch beside the flip-flop that launches into it
    if {$previous_clock ne "" && $clock ne $previous_clock && $falling($clock) == $falling($previous_clock)} {
      set name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts $chain_file "$chain\t$position\tlatch\t$name\t[$previous_clock getName]\t-"
      set previous_net $latch_net
      incr latches
      incr position
    }

    # shift from the previous element, enabled by scan_en
    foreach {pin net} [list SCD $previous_net SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${chain}_$position]
    }
    puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t[$clock getName]\t$edge"
    set previous_net [$output getNet]
    set previous_clock $clock
    set previous_inst $inst
    incr rising [expr {!$falling($clock)}]
    incr position
  }

  # drive scan_out from the last flip-flop in place of its tie, through a
  # gate with test_mode where the part has one
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  remove_dead_net $old_net
  if {$scan(out_gate) eq ""} {
    $bterm connect $previous_net
  } else {
    $bterm connect [scan_out_gate $chain $previous_net]
  }

  set flop_count [llength $chain_members($chain)]
  set lengths($chain) $flop_count
  incr latch_total $latches
  puts [format "scan: chain %d, %d flip-flops, %d lock-up latches, %d shift cycles, from %s to %s" \
    $chain $flop_count $latches $rising [[lindex $chain_members($chain) 0] getName] [$previous_inst getName]]
}
close $chain_file

# remove the ties of the swap, which now drive nothing
set removed 0
for {set index 0} {[set net [$block findNet scan_tie_net_$index]] ne "NULL"} {incr index} {
  incr removed [remove_dead_net $net]
}
puts "scan: $removed tie cells of the swap removed"

# join the new cells to the supplies
global_connect

# hold the chains to the balance target
set shortest [tcl::mathfunc::min {*}[lmap chain {0 1 2 3} {set lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain {0 1 2 3} {set lengths($chain)}]]
if {$longest - $shortest > 0.1 * $longest} {
  scan_error "chains of $shortest to $longest flip-flops differ by more than 10%"
}
puts "scan: 4 chains of $shortest to $longest flip-flops, $latch_total lock-up latches, written $build/scan_chains.tsv"
