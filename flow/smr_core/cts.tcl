# smr_core clock tree

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set sdc [lindex $::env(CORE_SDC) 0]
set_thread_count $kit(threads)
set failures 0

# read the placement and both corners
read_db $build/3_place.odb
define_corners slow fast
foreach name {slow fast} {
  lassign $corner($name) cell_corner sram_corner
  read_liberty -corner $name $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $kit(macros) {
    read_liberty -corner $name $kit(sram)/lib/${macro}_$sram_corner.lib
  }
}
read_sdc $sdc
source $kit(platform)/setRC.tcl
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

# Take out the buffers that placement put between the launch registers and
# the SRAM address, data and enable pins, since no cell may stand there.
set sram_buffers {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      lappend sram_buffers [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
}
set sram_buffers [lsort -unique $sram_buffers]
if {[llength $sram_buffers] > 0} {
  remove_buffers {*}$sram_buffers
}
puts "cts: [llength $sram_buffers] buffers taken off SRAM address, data and enable nets"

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
  for {set try 0} {$try < $cts(sram_tap_tries) && [llength $candidates] > 0} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net distance arrival
      lappend ranked [list [expr {abs($arrival + $delay + 0.00025 * $distance - $wanted)}] $candidate]
    }
    set candidate [lindex [lsort -real -index 0 $ranked] 0 1]
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
    lassign $candidate tap distance arrival
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set delay [expr {$clock_arrival - $arrival - 0.00025 * $distance}]
    set lead [expr {$register_arrival - $clock_arrival}]
    set hold [input_hold $inputs]
    set miss [expr {$lead < $lead_min ? $lead_min - $lead : ($lead > $lead_max ? $lead - $lead_max : 0.0)}]
    if {$best eq "" || $miss < [lindex $best 2] || ($miss == [lindex $best 2] && $hold > [lindex $best 1])} {
      set best [list $tap $hold $miss]
    }
    if {$miss == 0.0 && $hold >= $cts(sram_hold_margin_ns)} {
      break
    }
    [$buffer findITerm A] disconnect
  }
  set tap [lindex $best 0]
  if {[[$buffer findITerm A] getNet] eq "NULL"} {
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
  }
  lappend branch_cells $buffer_name
  lappend branch_nets [$branch getName]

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

# Source the constraints again behind the tree, so that port budgets follow
# the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold the nets into the SRAM address, data and enable pins, which must stay
# bare wires from the launch registers. The early SRAM clock mends their hold.
set held_nets {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $cts(sram_held_inputs) {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        dict set held_nets [$net getName] [llength [$net getITerms]]
      }
    }
  }
}
set_dont_touch [dict keys $held_nets]
puts "cts: [dict size $held_nets] nets into SRAM address, data and enable pins held"

# report timing before repair
foreach name {slow fast} {
  puts [format "cts: before repair, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
    [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
}

# repair setup, then hold with a margin, and legalize
repair_timing -setup -setup_margin $cts(setup_margin_ns)
repair_timing -hold -hold_margin $cts(hold_margin_ns)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# fail if repair put a cell on a held SRAM net
set touched 0
dict for {name count} $held_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != $count} {
    puts "cts: ERROR SRAM input net $name changed in repair"
    incr touched
  }
}
puts "cts: [expr {[dict size $held_nets] - $touched}] of [dict size $held_nets] SRAM input nets unchanged"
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
foreach name {slow fast} {
  puts [format "cts: after repair, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
    [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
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
