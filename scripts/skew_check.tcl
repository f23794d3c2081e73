# Clock skew at the core registers

proc say {text} {
  puts "skew-check: $text"
}

# read the settings and inputs
foreach key {SKEW_SETTINGS SKEW_NETLIST SKEW_SPEF SKEW_SDC SKEW_CORNER SKEW_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    say "FAIL $key is not set"
    exit 1
  }
}
foreach path [list $::env(SKEW_SETTINGS) $::env(SKEW_NETLIST) $::env(SKEW_SPEF) $::env(SKEW_SDC)] {
  if {![file exists $path]} {
    say "FAIL no file $path"
    exit 1
  }
}
source $::env(SKEW_SETTINGS)
set corner_name $::env(SKEW_CORNER)
if {![info exists corner($corner_name)]} {
  say "FAIL no corner($corner_name) in $::env(SKEW_SETTINGS)"
  exit 1
}
set out $::env(SKEW_OUT)
file mkdir $out
if {[info exists ::env(SKEW_THREADS)]} {
  set_thread_count $::env(SKEW_THREADS)
}

# read the routed core at one corner
lassign $corner($corner_name) cell_corner sram_corner
say "$corner_name corner: cells $cell_corner, SRAMs $sram_corner"
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$sram_corner.lib
}
read_verilog $::env(SKEW_NETLIST)
set design [expr {[info exists ::env(SKEW_DESIGN)] && $::env(SKEW_DESIGN) ne "" ? $::env(SKEW_DESIGN) : "smr_core"}]
link_design $design
read_spef $::env(SKEW_SPEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
say "read $design from $::env(SKEW_NETLIST), $::env(SKEW_SPEF) and $::env(SKEW_SDC)"
set failures {}

# Fail on nets without parasitics, because an unannotated clock net gives
# a wire-free arrival that would look like skew.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  lappend failures "no annotation count in $out/annotation.rpt"
  set unannotated -1
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
say "parasitics: $unannotated drivers unannotated, $partial in part"
set ports 0
set open 0
set loadless 0
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[llength [get_ports -quiet $pin]] == 1} {
    incr ports
    continue
  }

  # Leave out an output that joins no net, such as a spare gate's.
  set object [get_pins -quiet $pin]
  if {[llength $object] == 1 && [get_nets -quiet -of_objects $object] in {{} NULL}} {
    incr open
    incr ports
    continue
  }

  # Leave out a driver whose net reaches no other pin, such as a tie whose
  # spare inputs a metal-only change took: that net has no wire either.
  if {[llength $object] == 1 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $object]]] == 1
      && [llength [get_ports -quiet -of_objects [get_nets -of_objects $object]]] == 0} {
    incr loadless
    incr ports
  }
}
say "parasitics: $open outputs on no net and $loadless drivers of no load left out"
if {$unannotated > $ports} {
  lappend failures "[expr {$unannotated - $ports}] drivers inside the core have no parasitics"
}
if {$partial > 0} {
  lappend failures "$partial drivers have parasitics on part of their net"
}

# arrival at every flip-flop on the rising edge of clk_core, SRAMs left out
set arrivals {}
set slowest ""
set fastest ""
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  if {$slowest eq "" || $arrival > [lindex $slowest 1]} {
    set slowest [list [get_full_name $pin] $arrival]
  }
  if {$fastest eq "" || $arrival < [lindex $fastest 1]} {
    set fastest [list [get_full_name $pin] $arrival]
  }
}
set falling [llength [all_registers -fall_clock clk_core -edge_triggered -clock_pins]]
if {[llength $arrivals] == 0} {
  say "FAIL no flip-flop on clk_core"
  exit 1
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $arrivals]}]
set spread [expr {[lindex $slowest 1] - [lindex $fastest 1]}]
say [format "clk_core: %d flip-flops on the rising edge (%d on the falling edge left out), latency %.3f to %.3f ns, mean %.3f ns" \
  [llength $arrivals] $falling [lindex $fastest 1] [lindex $slowest 1] $mean]
say [format "clk_core: skew over the flip-flops %.3f ns, earliest %s, latest %s" $spread [lindex $fastest 0] [lindex $slowest 0]]

# skew between registers that a path joins, as the timer reports it
report_clock_skew -clock clk_core -setup -digits 3 > $out/skew_setup.rpt
report_clock_skew -clock clk_core -hold -digits 3 > $out/skew_hold.rpt
foreach check {setup hold} {
  set handle [open $out/skew_$check.rpt]
  set text [read $handle]
  close $handle
  if {[regexp {(-?\d+\.\d+)\s+(setup|hold) skew} $text -> value]} {
    say [format "clk_core: %s skew between joined registers %.3f ns" $check $value]
  } else {
    lappend failures "no $check skew in $out/skew_$check.rpt"
  }
}

# SRAM clock lead over each macro's launch registers, held to the part's own
# range where its specification gives one, else to the clock tree's
if {[info exists skew(sram_lead_window_ns)]} {
  lassign $skew(sram_lead_window_ns) lead_min lead_max
} else {
  lassign $cts(sram_lead_window_ns) lead_min lead_max
}
say [format "SRAM clock leads held to %.2f to %.2f ns" $lead_min $lead_max]
set srams [get_cells -filter "ref_name =~ RM_*"]
if {[llength $srams] == 0} {
  lappend failures "no SRAM in the netlist"
}
foreach sram $srams {
  set sram_name [get_full_name $sram]
  set registers {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![regexp {/A_(ADDR|DIN|MEN|WEN|REN)} [get_full_name $pin]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/CLK]
      if {[llength $clock] == 1} {
        lappend registers [get_property $clock arrival_max_rise]
      }
    }
  }
  if {[llength $registers] == 0} {
    lappend failures "$sram_name has no launch register"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set register_total 0.0
  foreach arrival $registers {
    set register_total [expr {$register_total + $arrival}]
  }
  set register_mean [expr {$register_total / [llength $registers]}]
  foreach clock_pin $cts(sram_clock_pins) {
    set pin [get_pins -quiet $sram_name/$clock_pin]
    if {[llength $pin] != 1} {
      lappend failures "no pin $sram_name/$clock_pin"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {$earliest - $arrival}]
    say [format "SRAM %-24s %-10s %.3f ns, %d launch registers from %.3f ns (mean %.3f), lead %.3f ns (%.3f on the mean)" \
      $sram_name $clock_pin $arrival [llength $registers] $earliest $register_mean $lead [expr {$register_mean - $arrival}]]
    # The flow places the lead at the slow corner, so only that corner is held to its window.
    if {$corner_name eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      lappend failures [format "%s/%s lead %.3f ns outside %.2f to %.2f ns" $sram_name $clock_pin $lead $lead_min $lead_max]
    }
  }
}

if {[llength $failures] > 0} {
  say "FAIL at $corner_name: [join $failures {; }]"
  exit 1
}
say "PASS at $corner_name"
exit 0
