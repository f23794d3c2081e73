# smr_core release 1.1 edit of the routed core

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cells.tcl
set start $::env(CORE_BUILD)
set build $::env(ECO1_CORE_BUILD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $kit(threads)}]
set started [clock seconds]
file mkdir $build

# read the routed core of release 1.0, every mode and its extraction
read_db $start/5_2_eco.odb
set corner(modes) [lmap mode $edit(modes) {expr {$mode in $::env(CORE_MODES) ? $mode : [continue]}}]
source [file dirname [info script]]/../smr_core/modes.tcl
source [file dirname [info script]]/../smr_core/sram_nets.tcl
set ::clock_tree_built 1
read_modes 1
source $kit(platform)/setRC.tcl
set_dont_use $placement(dont_use)
read_spef $start/5_2_eco.spef
set block [ord::get_db_block]
puts "edit: modes timed [join $corner(modes) {, }]"
report_slack "edit: release 1.0"

# the cells, places and net pins of release 1.0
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
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [net_pins]

# Count the logic cells: every standard cell but fill, antenna diodes, ties,
# the clock tree and the buffers of repair and port buffering.
set logic 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set kind logic
  foreach pattern $edit(not_logic_masters) {
    if {[string match $pattern $master]} {
      set kind $pattern
      break
    }
  }
  if {$kind eq "logic"} {
    foreach pattern $edit(not_logic_names) {
      if {[string match $pattern $name]} {
        set kind $pattern
        break
      }
    }
  }
  if {$kind eq "logic"} {
    incr logic
  } else {
    dict incr other $kind
  }
}
puts "edit: $logic logic cells in release 1.0"
dict for {kind count} $other {
  puts "edit:   not logic: $count $kind"
}

# Route the edits incrementally: every change from here on is followed.
set_routing_layers -signal $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
puts "edit: [expr {[read_free_rows] / 1000}] um of free row space"
set added {}
set removed_fillers {}

# Take test_mode from the buffered net of its port whose driver lies
# nearest the scan_out pins, and buffer it once for the four gates.
set pin_x 0
set pin_y 0
foreach index {0 1 2 3} {
  set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  incr pin_x [expr {([$box xMin] + [$box xMax]) / 8}]
  incr pin_y [expr {([$box yMin] + [$box yMax]) / 8}]
}
set nets [list [[$block findBTerm test_mode] getNet]]
set source_net NULL
set source_distance inf
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend nets $output
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $source_distance} {
        set source_net $output
        set source_distance $distance
      }
    }
  }
}
if {$source_net eq "NULL"} {
  puts "edit: ERROR test_mode reaches no buffer"
  exit 1
}
set enable [new_cell $edit(scan_out_enable_buffer) scan_out_gate_enable]
set enable_net [new_net scan_out_enable]
[$enable findITerm A] connect $source_net
[$enable findITerm X] connect $enable_net
lappend removed_fillers {*}[place_on_free_sites $enable $pin_x $pin_y]
dict set added scan_out_gate_enable scan_out_gate
puts "edit: scan_out gates take test_mode from [$source_net getName], [format %.0f [expr {$source_distance / 1000.0}]] um away"

# Put an AND with test_mode in front of the port buffer of each scan_out
# pin, so the pin stays low while test_mode is low. The port keeps its
# buffer, which the sign-off asks of every port.
foreach index {0 1 2 3} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    puts "edit: ERROR scan_out\[$index\] is not driven by one port buffer"
    exit 1
  }
  set buffer [[lindex $drivers 0] getInst]
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set gate [new_cell $edit(scan_out_gate) scan_out_gate_$index]
  set gate_output [new_net scan_out_gate_${index}_out]
  $buffer_input disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gate_output
  $buffer_input connect $gate_output
  set box [$buffer getBBox]
  lappend removed_fillers {*}[place_on_free_sites $gate [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set added scan_out_gate_$index scan_out_gate
  puts "edit: scan_out\[$index\] gated ahead of [$buffer getName] at [$gate getLocation], chain net [$chain_net getName]"
}

# Size the spares: a share of the logic cells, in clusters of one mix.
set cluster_size 0
set cluster_inputs 0
foreach {master count} $edit(spare_cluster) {
  incr cluster_size $count
  set inputs 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  incr cluster_inputs [expr {$count * $inputs}]
}
set spare_target [expr {round($logic * $edit(spare_percent) / 100.0)}]
set clusters [expr {max(1, round(double($spare_target) / $cluster_size))}]
puts "edit: $spare_target spare gates wanted, $clusters clusters of $cluster_size gates with $cluster_inputs inputs"

# Give each unit clusters by its share of the units' cells, at least the
# minimum, and find the cells by their instance names.
set unit_cells {}
set total 0
foreach {unit pattern} $edit(spare_units) {
  dict set unit_cells $unit {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit pattern} $edit(spare_units) {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr total
      break
    }
  }
}
set free_clusters [expr {$clusters - $edit(spare_clusters_per_unit_min) * [dict size $unit_cells]}]
set unit_clusters {}
foreach {unit pattern} $edit(spare_units) {
  set count [llength [dict get $unit_cells $unit]]
  if {$count == 0} {
    puts "edit: ERROR no cell matches $pattern for the $unit spares"
    exit 1
  }
  dict set unit_clusters $unit [expr {$edit(spare_clusters_per_unit_min) + max(0, round(double($free_clusters) * $count / $total))}]
  puts "edit: $unit has $count named cells and gets [dict get $unit_clusters $unit] spare clusters"
}

# Split each unit's cells along the longer side of their box into equal
# groups, and build one cluster at each group's centroid.
lassign $edit(spare_tie) tie_master tie_pin
set spares 0
set ties 0
foreach {unit pattern} $edit(spare_units) {
  set points [dict get $unit_cells $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set count [dict get $unit_clusters $unit]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set group [lrange $points [expr {$cluster * [llength $points] / $count}] [expr {($cluster + 1) * [llength $points] / $count - 1}]]
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set stem spare_${unit}_$cluster

    # gates of the mix, their inputs gathered for the ties
    set inputs {}
    set gates {}
    foreach {master number} $edit(spare_cluster) {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [new_cell $master ${stem}_[string map {sg13g2_ ""} $master]_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        lappend gates $inst
      }
    }

    # ties, each feeding up to the fanout limit of spare inputs
    for {set first 0} {$first < [llength $inputs]} {incr first $edit(spare_tie_fanout)} {
      set tie_index [expr {$first / $edit(spare_tie_fanout)}]
      set tie [new_cell $tie_master ${stem}_tie_$tie_index]
      set net [new_net ${stem}_low_$tie_index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $edit(spare_tie_fanout) - 1}]] {
        $iterm connect $net
      }
      lappend gates $tie
      incr ties
    }

    # place the cluster at its centroid, each cell on the nearest free sites
    foreach inst $gates {
      lappend removed_fillers {*}[place_on_free_sites $inst $centre_x $centre_y]
      $inst setDoNotTouch 1
      dict set added [$inst getName] spare
    }
    set tie_count [expr {([llength $inputs] + $edit(spare_tie_fanout) - 1) / $edit(spare_tie_fanout)}]
    incr spares [expr {[llength $gates] - $tie_count}]
    puts [format "edit: %s at %.1f %.1f um, %d gates and %d ties" $stem [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] \
      [expr {[llength $gates] - $tie_count}] $tie_count]
  }
}

# Clock a few spare flip-flops from the nearest clk_core leaf that has room
# under the fanout limit, and tie them. They stay off the scan chains. The
# added load delays the leaf's registers by a few ps, so only a leaf whose
# registers keep the set slack, at their inputs and outputs, is taken, and
# only once.
proc leaf_slack {net} {
  set setup inf
  set hold inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getNet] eq $net || [[$pin getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set timing_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      foreach {kind property} {setup slack_max hold slack_min} {
        set slack [get_property $timing_pin $property]
        if {[string is double -strict $slack]} {
          set $kind [expr {min([set $kind], $slack)}]
        }
      }
    }
  }
  return [list $setup $hold]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match $edit(spare_flop_leaves) [$inst getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] - 1 < $edit(clock_fanout_max)} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
}
lassign $edit(spare_flop) flop_master data_pin clock_pin reset_pin
lassign $edit(spare_tie_high) high_master high_pin
set flops 0
set used_leaves {}
foreach {unit pattern} $edit(spare_units) {
  set points [dict get $unit_cells $unit]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  for {set copy 0} {$copy < $edit(spare_flops_per_unit)} {incr copy} {
    set nearest {}
    foreach leaf $leaves {
      lassign $leaf net x y
      lappend nearest [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net]
    }
    set best {}
    set nearest [lmap entry $nearest {expr {[lindex $entry 1] in $used_leaves ? [continue] : $entry}}]
    foreach entry [lsort -real -index 0 $nearest] {
      lassign $entry best_distance net
      lassign [leaf_slack $net] setup hold
      if {[llength [$net getITerms]] - 1 < $edit(clock_fanout_max)
          && $setup >= $edit(spare_flop_leaf_setup_ns) && $hold >= $edit(spare_flop_leaf_hold_ns)} {
        set best $net
        break
      }
    }
    if {$best eq ""} {
      puts "edit: ERROR no clk_core leaf has room and slack for a spare flip-flop"
      exit 1
    }
    lappend used_leaves $best
    set stem spare_${unit}_flop_$copy
    set flop [new_cell $flop_master $stem]
    [$flop findITerm $clock_pin] connect $best
    lappend removed_fillers {*}[place_on_free_sites $flop {*}[neighbour_centre $flop]]
    set low [new_cell $tie_master ${stem}_tie_low]
    set low_net [new_net ${stem}_low]
    [$low findITerm $tie_pin] connect $low_net
    [$flop findITerm $data_pin] connect $low_net
    set high [new_cell $high_master ${stem}_tie_high]
    set high_net [new_net ${stem}_high]
    [$high findITerm $high_pin] connect $high_net
    [$flop findITerm $reset_pin] connect $high_net
    foreach inst [list $flop $low $high] {
      if {$inst ne $flop} {
        lassign [$flop getLocation] x y
        lappend removed_fillers {*}[place_on_free_sites $inst $x $y]
      }
      $inst setDoNotTouch 1
      dict set added [$inst getName] spare
    }
    incr flops
    puts [format "edit: %s on %s, %.0f um from the unit's centroid, its registers at %.3f ns setup and %.3f ns hold slack" \
      $stem [$best getName] [expr {$best_distance / 1000.0}] $setup $hold]
  }
}

puts "edit: $spares spare gates and $ties ties in [tcl::mathop::+ {*}[dict values $unit_clusters]] clusters, [format %.2f [expr {100.0 * $spares / $logic}]]% of the logic cells, and $flops spare flip-flops"

# cells that drive nothing, which a sweep may remove
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0 && ![[$inst getMaster] isBlock]} {
      dict set dead [$inst getName] 1
    }
  }
  return $dead
}

# Apply the functional cones of the reset fix from the generated edit
# script, an empty script meaning no functional change. Then sweep the
# gates that the edit left driving nothing, and only those.
set cones $::env(ECO1_CONES)
set swept {}
if {![file exists $cones]} {
  puts "edit: ERROR no edit script $cones for the functional cones"
  exit 1
}
if {[file size $cones] > 0} {
  set dead_before [dead_cells]
  set names_before {}
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  puts "edit: applying the functional cones in $cones"
  source $cones
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      dict set added [$inst getName] cone
    }
  }
  while {1} {
    set sweep {}
    dict for {name flag} [dead_cells] {
      if {![dict exists $dead_before $name] && ![string match spare_* $name]} {
        lappend sweep $name
      }
    }
    if {[llength $sweep] == 0} {
      break
    }
    foreach name $sweep {
      set inst [$block findInst $name]
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      if {[dict exists $added $name]} {
        dict unset added $name
      } else {
        lappend swept $name
      }
    }
  }
  puts "edit: [dict size [dict filter $added value cone]] cells added by the cones, [llength $swept] cells of release 1.0 swept"
} else {
  puts "edit: $cones is empty, no functional change"
}

# Place the cones' cells by their placed neighbours, a few rounds for cells
# whose neighbours are new too.
for {set round 0} {$round < 4} {incr round} {
  set waiting 0
  dict for {name kind} $added {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      incr waiting
      continue
    }
    lappend removed_fillers {*}[place_on_free_sites $inst {*}$centre]
  }
  if {$waiting == 0} {
    break
  }
}
if {$waiting > 0} {
  puts "edit: ERROR $waiting new cells have no placed neighbour"
  exit 1
}
puts "edit: [legalize_new_cells $added] new cells moved by legalization"

# Lift the fillers for the repair, which puts its buffers on free sites
# only. Each filler that no new buffer covers is put back afterwards.
set lifted {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Repair slew, load and fanout, then hold in every mode, with new buffers
# alone: every other cell is locked and left as it is. Hold is repaired
# only where it misses, and then to a margin beyond zero, so that no path
# of release 1.0 that meets hold is padded.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_design -slew_margin $edit(slew_margin_pct) -cap_margin $edit(cap_margin_pct)
set repair_count 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    set name eco1_repair_$repair_count
    $inst rename $name
    dict set added $name repair
    incr repair_count
  }
}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin $edit(hold_margin_ns) -hold_beyond $edit(hold_beyond_ns) -max_buffer_percent $edit(max_buffer_percent) \
  -skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_remap
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    set name eco1_hold_$hold_count
    $inst rename $name
    dict set added $name hold
    incr hold_count
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "edit: $repair_count repair buffers and $hold_count hold buffers"

# put back the fillers that the repair's buffers leave free
set covered {}
dict for {name kind} $added {
  if {$kind in {repair hold}} {
    set box [[$block findInst $name] getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $lifted {
  lassign $filler name master_name location orient
  lassign $location x y
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
        set free 0
      }
    }
  }
  if {!$free} {
    lappend removed_fillers $name
    continue
  }
  set inst [new_cell $master_name $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "edit: $restored of [llength $lifted] fillers put back after the repair"
puts "edit: [legalize_new_cells $added] new cells moved by legalization"

# every SRAM input net must still be a bare wire from its launch register
set touched_sram [count_changed_sram_nets edit]

# Check that no cell of release 1.0 moved or changed size, and that every
# change is an added cell, a removed filler or a swept cell.
set changed 0
dict for {name place} $original {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    puts "edit: ERROR $name of release 1.0 moved or changed"
    incr changed
  }
}

# take the wires off every net whose pins changed, and route them again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[dict exists $pins_before $name] && [lsort $names] eq [dict get $pins_before $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "edit: $rerouted nets to route again"

# fill the gaps that the new cells left, under names of the change's own
filler_placement -prefix $eco_route(fill_prefix) $route(fill_cells)
check_placement -verbose

# list every change for the sign-off's frozen check
set file [open $build/edit_changes.tsv w]
puts $file "change\tkind\tinstance\tcell"
dict for {name kind} $added {
  puts $file "added\t$kind\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $removed_fillers {
  puts $file "removed\tfiller\t$name\t[lindex [dict get $original $name] 1]"
}
foreach name $swept {
  puts $file "removed\tswept\t$name\t[lindex [dict get $original $name] 1]"
}
close $file
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match $eco_route(fill_prefix)* [$inst getName]]} {
    incr fillers_added
  }
}
puts "edit: [dict size $added] cells added, [llength $removed_fillers] fillers removed and $fillers_added placed again, [llength $swept] cells swept"
report_slack "edit: estimated"

write_db $build/5_1_edit.odb
write_def $build/5_1_edit.def
puts "edit: written $build/5_1_edit.odb after [expr {[clock seconds] - $started}] s"
if {$changed > 0 || $touched_sram > 0} {
  puts "edit: failed with $changed changed cells of release 1.0 and $touched_sram changed SRAM nets"
  file rename -force $build/5_1_edit.odb $build/5_1_edit_failed.odb
  exit 1
}
