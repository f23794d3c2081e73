# smr_core clock tree

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set_thread_count $kit(threads)
set failures 0

# read the placement, both corners and every repaired mode
read_db $build/3_place.odb
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/sram_nets.tcl
read_modes 0
source $kit(platform)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scale_estimates
set_dont_use $placement(dont_use)
set block [ord::get_db_block]

# Take the SRAM clock pins off clk_core before the tree is built. The tree
# builder would balance them with the registers, and it ignores latencies set
# on pins, so they are hung on an early tap of the finished tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach sram $srams {
  foreach pin $cts(sram_clock_pins) {
    [$sram findITerm $pin] disconnect
  }
}
puts "cts: [expr {[llength $srams] * [llength $cts(sram_clock_pins)]}] SRAM clock pins taken off clk_core"

# Take off any cell that placement put between the launch registers and
# the SRAM address, data and enable pins, since no cell may stand there.
if {[clear_sram_nets] < 0} {
  exit 1
}

# build the trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts(sink_cluster_size) -max_skew $cts(max_skew_ns)
set_propagated_clock [all_clocks]

# Buffer any clock port that still drives its loads bare, because the tree
# builder leaves a clock of a few registers without a tree.
foreach clock [all_clocks] {
  set net [$block findNet [get_full_name [get_property $clock sources]]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $cts(mend_buffer) -buffer_name ${name}_root -net_name ${name}_root
    puts "cts: $name had no tree, root buffer added"
  }
}
estimate_parasitics -placement

# earliest rising clock arrival at a list of pins, at the slow corner
proc earliest_arrival {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

# the launch registers of one SRAM, which drive its address, data and enables
proc launch_clock_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set clock [get_pins -quiet [[$driver getInst] getName]/CLK]
        if {[llength $clock] == 1} {
          lappend pins $clock
        }
      }
    }
  }
  return $pins
}

# Clock the SRAM launch registers through a chain of buffers behind their
# leaf nets, so that they launch later than the rest of the tree. That adds to the lead
# of the early SRAM clock, which the far SRAMs cannot get from the tree
# alone, and costs the launch registers nothing but hold on their inputs,
# which repair pads.
set launch_buffers {}
foreach sram $srams {
  set leaves {}
  foreach pin [launch_clock_pins $sram] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {leaf clock_pins} $leaves {
    set name [string map {. _} [$sram getName]]_launch_$index
    for {set stage 0} {$stage < $cts(launch_clock_buffers)} {incr stage} {
      set buffer [insert_buffer -buffer_cell $cts(launch_clock_buffer) -load_pins $clock_pins \
        -buffer_name ${name}_$stage -net_name ${name}_${stage}_net]
      lappend launch_buffers [get_full_name $buffer]
      set clock_pins [get_pins [get_full_name $buffer]/A]
    }
    incr index
  }
}
set_dont_touch $launch_buffers
estimate_parasitics -placement
puts "cts: [llength $launch_buffers] buffers clock the SRAM launch registers late"

# Taps of the clk_core tree: a buffer or inverter output that keeps the
# clock's polarity and has room for one more load. A rising arrival past half
# the period marks an inverted net.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_core [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[llength [$net getITerms]] > $cts(sink_cluster_size) || $arrival > $half_period} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arrival]
  }
}
puts "cts: [llength $taps] taps of the clk_core tree keep its polarity and have room for a load"

# a placed instance of a master, tied to the supplies
proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Feed an SRAM clock buffer from a tap through a row of repeaters, the
# first beside the tap. A small tap cell that drove the long wire alone grew
# 0.35 ns slower from placement to global route, and the SRAM missed input
# hold. Returns the new cells and nets.
proc build_feed {tap buffer} {
  global cts
  set block [ord::get_db_block]
  lassign [[[net_driver $tap] getInst] getLocation] x0 y0
  lassign [$buffer getLocation] x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $cts(sram_feed_spacing_um))))}]
  set cells {}
  set nets {}
  set input $tap
  for {set index 0} {$index < $count} {incr index} {
    set name [$buffer getName]_feed_$index
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set repeater [add_cell $cts(sram_feed_buffer) $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $output
    lappend cells $name
    lappend nets ${name}_net
    set input $output
  }
  [$buffer findITerm A] connect $input
  return [list $cells $nets]
}
proc remove_feed {feed buffer} {
  set block [ord::get_db_block]
  [$buffer findITerm A] disconnect
  lassign $feed cells nets
  foreach name $cells {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach name $nets {
    odb::dbNet_destroy [$block findNet $name]
  }
}

# the SRAM's functional input pins, whose hold decides its tap
proc functional_inputs {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc input_hold {pins} {
  set hold 1e9
  foreach pin $pins {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return $hold
}

# Hang each SRAM's clock pins on a buffer beside its pin edge, fed from the
# tap that gives the wanted lead over the SRAM's earliest launch register.
lassign $cts(sram_lead_window_ns) lead_min lead_max
set branch_cells {}
set branch_nets {}
foreach sram $srams {
  set name [$sram getName]
  set registers [launch_clock_pins $sram]
  if {[llength $registers] == 0} {
    puts "cts: ERROR $name has no launch register on its inputs"
    incr failures
    continue
  }
  set register_arrival [earliest_arrival $registers]
  set wanted [expr {$register_arrival - $cts(sram_lead_ns)}]
  set inputs [functional_inputs $sram]

  set pin_box [[$sram findITerm A_CLK] getBBox]
  set sram_box [$sram getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
    set y [expr {[ord::dbu_to_microns [$sram_box yMin]] - 8.0}]
  } else {
    set y [expr {[ord::dbu_to_microns [$sram_box yMax]] + 4.0}]
  }
  set buffer_name [string map {. _} $name]_clock
  set buffer [add_cell $cts(sram_clock_buffer) $buffer_name $x $y]
  set branch [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm X] connect $branch
  foreach pin $cts(sram_clock_pins) {
    [$sram findITerm $pin] connect $branch
  }

  # Try the tap whose SRAM clock is estimated nearest the wanted time, at
  # 0.25 ns a millimetre of wire behind the tap and a delay that each try
  # corrects, until the lead falls in its window with the hold margin met.
  # Else keep the tap that comes nearest.
  set candidates {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {[llength [$net getITerms]] > $cts(sink_cluster_size)} {
      continue
    }
    lappend candidates [list $net [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $arrival]
  }
  set delay 0.15
  set best {}
  set feed {}
  for {set try 0} {$try < $cts(sram_tap_tries) && [llength $candidates] > 0} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net distance arrival
      lappend ranked [list [expr {abs($arrival + $delay + 0.00025 * $distance - $wanted)}] $candidate]
    }
    set candidate [lindex [lsort -real -index 0 $ranked] 0 1]
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
    lassign $candidate tap distance arrival
    set feed [build_feed $tap $buffer]
    estimate_parasitics -placement
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set delay [expr {$clock_arrival - $arrival - 0.00025 * $distance}]
    set lead [expr {$register_arrival - $clock_arrival}]
    set hold [input_hold $inputs]
    set miss [expr {$lead < $lead_min ? $lead_min - $lead : ($lead > $lead_max ? $lead - $lead_max : 0.0)}]
    puts [format "  try %-26s tap %.3f ns at %.0f um, SRAM clock %.3f ns, lead %.3f ns, hold %.3f ns" \
      [$tap getName] $arrival $distance $clock_arrival $lead $hold]
    # Keep the tap that meets the hold margin nearest the window, or else the
    # one with the most hold, because input hold binds and the write path
    # has setup to spare.
    set meets [expr {$hold >= $cts(sram_hold_margin_ns)}]
    if {$best eq "" || $meets > [lindex $best 3] ||
        ($meets == [lindex $best 3] && ($meets ? $miss < [lindex $best 2] : $hold > [lindex $best 1]))} {
      set best [list $tap $hold $miss $meets]
    }
    if {$miss == 0.0 && $hold >= $cts(sram_hold_margin_ns)} {
      break
    }
    remove_feed $feed $buffer
    set feed {}
  }
  set tap [lindex $best 0]
  if {$feed eq ""} {
    set feed [build_feed $tap $buffer]
    estimate_parasitics -placement
  }
  lappend branch_cells $buffer_name {*}[lindex $feed 0]
  lappend branch_nets [$branch getName] {*}[lindex $feed 1]

  # slow a branch that comes too early by delay cells ahead of its buffer
  set delays 0
  while {1} {
    set lead [expr {$register_arrival - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    if {$lead <= $lead_max || $delays >= $cts(sram_delay_cells_max)} {
      break
    }
    incr delays
    set delay_cell [insert_buffer -buffer_cell $cts(sram_delay_cell) -load_pins [list $buffer_name/A] \
      -buffer_name ${buffer_name}_delay -net_name ${buffer_name}_delay_net]
    lappend branch_cells [get_full_name $delay_cell]
    lappend branch_nets [get_full_name [get_nets -of_objects [get_pins $buffer_name/A]]]
    estimate_parasitics -placement
  }

  set hold [input_hold $inputs]
  puts [format "cts: %-24s tap %-26s %d delay cells, registers %.3f ns, SRAM clock %.3f ns, lead %.3f ns, input hold %.3f ns" \
    $name [$tap getName] $delays $register_arrival [expr {$register_arrival - $lead}] $lead $hold]
  if {$lead < $lead_min || $lead > $lead_max || $hold < 0} {
    puts [format "cts: ERROR %s lead %.3f ns is outside %.2f to %.2f ns or misses hold" $name $lead $lead_min $lead_max]
    incr failures
  } elseif {$hold < $cts(sram_hold_margin_ns)} {
    puts [format "cts: %s keeps %.3f ns of input hold, under the margin of %.2f ns" $name $hold $cts(sram_hold_margin_ns)]
  }
}
set_dont_touch $branch_cells
set_dont_touch $branch_nets
puts "cts: SRAM clock branches of [llength $branch_cells] cells held"

# Read the constraints again behind the tree, so that port budgets follow
# the mean clock arrival.
set ::clock_tree_built 1
read_modes 1
estimate_parasitics -placement

# Hold the nets into the SRAM address, data and enable pins, which must stay
# bare wires from the launch registers. The early SRAM clock mends their hold.
set held_nets [hold_sram_nets]
puts "cts: [dict size $held_nets] nets into SRAM address, data and enable pins held"

report_slack "cts: before repair"

# repair setup, then hold with a margin, and legalize
repair_timing -setup -setup_margin $cts(setup_margin_ns)
repair_timing -hold -hold_margin $cts(hold_margin_ns)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# fail if repair left a cell on an SRAM input net
if {[clear_sram_nets] < 0} {
  incr failures
}
set held_nets [hold_sram_nets]
set touched [count_changed_sram_nets cts]
puts "cts: [expr {[dict size $held_nets] - $touched}] of [dict size $held_nets] SRAM input nets bare and held"
incr failures $touched

# report timing after repair, the SRAM input hold and the skew
set sram_inputs {}
foreach sram $srams {
  foreach pattern {A_ADDR* A_DIN*} {
    foreach iterm [$sram getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_inputs [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
report_slack "cts: after repair"
foreach name [timing_scenes] {
  report_checks -path_delay min -corner $name -to $sram_inputs -format full_clock_expanded -digits 3
  report_clock_skew -corner $name -digits 3
  report_clock_latency -corner $name -digits 3
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# keep a failed tree under another name, so that no later stage takes it
set stem 4_cts
if {$failures > 0} {
  set stem 4_cts_failed
}
write_db $build/$stem.odb
write_def $build/$stem.def
puts "cts: written $build/$stem.odb"
if {$failures > 0} {
  puts "cts: $failures failures"
  exit 1
}
