# Parasitics correlation with the sign-off

source [file dirname [info script]]/../smr_core/settings.tcl
set out $::env(CORRELATE_OUT)
set step $::env(CORRELATE_STEP)
set scaled $::env(CORRELATE_SCALED)
set broken [expr {[info exists ::env(CORRELATE_BREAK)] ? $::env(CORRELATE_BREAK) : ""}]
set_thread_count $::env(THREADS)
file mkdir $out
set corner(modes) $::env(CORE_MODES)

# a run of the grade's capacitance scaling alone leaves the via setting out
if {[info exists ::env(CORRELATE_VIAS)] && !$::env(CORRELATE_VIAS)} {
  unset -nocomplain route(via_resistance)
}

# The grade's run must scale, and the earlier parts' run must not, so that
# a lost setting cannot pass for either.
if {$scaled && ![info exists corner(cap_scale)]} {
  puts "correlate: FAIL the settings in $::env(PART_SETTINGS) give no corner(cap_scale)"
  exit 1
}
if {!$scaled && [info exists corner(cap_scale)]} {
  puts "correlate: FAIL the settings in $::env(PART_SETTINGS) give corner(cap_scale) $corner(cap_scale)"
  exit 1
}

read_db $::env(CORRELATE_LAYOUT)
source [file dirname [info script]]/../smr_core/parasitics.tcl
set spef $out/5_2_eco.spef

# the cell and SRAM libraries of one corner
proc read_corner {name} {
  global corner kit
  lassign $corner($name) cell_corner sram_corner
  read_liberty $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $kit(macros) {
    read_liberty $kit(sram)/lib/${macro}_$sram_corner.lib
  }
}

# Extract as the route and eco stages do. Read the libraries first, because
# they set the resistance unit of the platform's RC file, which writes the
# via resistance that extraction reads. Before the libraries the file sets
# the vias to a thousandth of their value.
if {$step eq "extract"} {
  read_corner slow
  source $kit(platform)/setRC.tcl
  extract_routed $spef
  puts "correlate: extracted into $spef"
  exit 0
}

# wire capacitance of a net at a scene, in pF
proc wire_capacitance {net scene} {
  sta::redirect_string_begin
  report_net -scene $scene -digits 6 $net
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $report -> value]} {
    puts "correlate: FAIL no wire capacitance of $net at $scene"
    exit 1
  }
  return $value
}

# the nets along the worst path of one side, from its start
proc worst_path_nets {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return [list $path $nets]
}

set ::clock_tree_built 1
set facts [open $out/$step[expr {$broken eq "" ? "" : "_$broken"}].tsv w]

# Time one corner alone, as the sign-off does, with its own libraries and
# the first mode's constraints.
if {$step in {slow fast}} {
  read_corner $step
  lassign $corner($step) cell_corner sram_corner
  read_sdc [lindex $::env(CORE_SDC) 0]
  set_propagated_clock [all_clocks]
  source $kit(platform)/setRC.tcl
  read_scaled_spef $spef $step
  set side [expr {$step eq "slow" ? "max" : "min"}]
  set check [expr {$step eq "slow" ? "setup" : "hold"}]
  lassign [worst_path_nets $side] path nets
  set slack [get_property $path slack]
  puts [format "correlate: %s %s WNS %.4f ns, %s to %s" $step $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $facts "slack\t$check\t$slack"
  puts $facts "startpoint\t[get_full_name [get_property $path startpoint]]"
  puts $facts "endpoint\t[get_full_name [get_property $path endpoint]]"
  foreach net $nets {
    puts $facts "net\t$net\t[wire_capacitance $net default]"
  }
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 4

  # Time the worst endpoints again on the sign-off's own parasitics, read
  # into this session, to see how far they spread beyond the worst path.
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[llength $ends] < 2000} {
      lappend ends $pin [get_property $pin slack_$side]
    }
  }
  read_spef $::env(CORRELATE_SIGNOFF_SPEF_DIR)/$cell_corner.spef
  set other [expr {$side eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
  puts [format "correlate: %s %s WNS on the sign-off's parasitics %.4f ns" $step $check $other]
  puts $facts "signoff_spef\t$check\t$other"
  set differences {}
  set rows {}
  foreach {pin slack} $ends {
    set difference [expr {$slack - [get_property $pin slack_$side]}]
    lappend differences $difference
    lappend rows [list $difference [get_full_name $pin]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
    puts [format "correlate: %s %s at %s %+.4f ns against the sign-off's parasitics" $step $check [lindex $row 1] [lindex $row 0]]
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  set low [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  puts [format "correlate: %s %s of the worst %d endpoints less that on the sign-off's parasitics: mean %+.4f, from %+.4f to %+.4f ns" \
    $step $check $count $mean $low $high]
  puts $facts "spread\t$check\t$count\t$mean\t$low\t$high"
  close $facts
  exit 0
}

# Time both corners and every mode in one session, as the stages do, and
# check that the scaling reaches the timer: a net's wire capacitance at the
# slow and the fast scene of every mode must differ by the ratio of the
# factors, in the estimates and in the extraction.
source [file dirname [info script]]/../smr_core/modes.tcl
read_modes 1
source $kit(platform)/setRC.tcl
set ratio [expr {$scaled ? [dict get $corner(cap_scale) slow] / [dict get $corner(cap_scale) fast] : 1.0}]
set failures 0
proc check_ratios {label nets ratio} {
  global corner failures facts
  set checked 0
  foreach mode $corner(modes) {
    set prefix [expr {$mode eq [lindex $corner(modes) 0] ? "" : "${mode}_"}]
    foreach net $nets {
      set slow [wire_capacitance $net ${prefix}slow]
      set fast [wire_capacitance $net ${prefix}fast]
      if {$slow < 0.001} {
        continue
      }
      incr checked
      set seen [expr {$slow / $fast}]
      puts $facts "ratio\t$label\t$mode\t$net\t$slow\t$fast"
      if {abs($seen / $ratio - 1.0) > 0.002} {
        puts [format "correlate: FAIL %s %s %s wire capacitance slow/fast %.4f, expected %.4f" $label $mode $net $seen $ratio]
        incr failures
      }
    }
  }
  if {$checked == 0} {
    puts "correlate: FAIL $label: no net of 1 fF or more to compare"
    incr failures
  }
  puts "correlate: $label: $checked nets compared at slow and fast, ratio expected [format %.4f $ratio]"
}

# estimates on the global routes
scale_estimates
estimate_parasitics -global_routing
lassign [worst_path_nets max] path nets
check_ratios estimates $nets $ratio

# the extraction, or in the broken run the file as it is
if {$broken eq "unscaled"} {
  read_spef $spef
  puts "correlate: extraction read unscaled at every scene, which the check must fail"
} else {
  read_scaled_spef $spef
}
lassign [worst_path_nets max] path nets
check_ratios extraction $nets $ratio
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "correlate: both corners, slow setup WNS %.4f ns, fast hold WNS %.4f ns" $setup $hold]
puts $facts "slack\tsetup\t$setup"
puts $facts "slack\thold\t$hold"
close $facts
if {$failures > 0} {
  puts "correlate: FAIL $failures nets off the ratio"
  exit 1
}
puts "correlate: PASS the scaling reaches the timer at every scene"
