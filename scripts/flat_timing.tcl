# Flat timing of the chip with the core inside

proc say {text} {
  puts "flat-timing: $text"
}

# read a report file back
proc report_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# read the inputs
foreach key {FLAT_SETTINGS FLAT_MODE FLAT_CORNER FLAT_IO_LIB FLAT_CORE_NETLIST FLAT_CORE_SPEF FLAT_CHIP_NETLIST FLAT_CHIP_SPEF FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    say "FAIL $key is not set"
    exit 1
  }
}
set inputs [list $::env(FLAT_SETTINGS) $::env(FLAT_IO_LIB) $::env(FLAT_CORE_NETLIST) $::env(FLAT_CORE_SPEF) $::env(FLAT_CHIP_NETLIST)]
foreach path [concat $inputs $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    say "FAIL no file $path"
    exit 1
  }
}
source $::env(FLAT_SETTINGS)
set mode $::env(FLAT_MODE)
set corner_name $::env(FLAT_CORNER)
if {![info exists corner($corner_name)]} {
  say "FAIL no corner($corner_name) in $::env(FLAT_SETTINGS)"
  exit 1
}
set out $::env(FLAT_OUT)
file mkdir $out
if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}
set failures {}

# libraries of one corner
lassign $corner($corner_name) cell_corner sram_corner
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(FLAT_IO_LIB)
say "$mode $corner_name: cells $cell_corner, SRAMs $sram_corner, pads [file tail $::env(FLAT_IO_LIB)]"

# both levels' netlists, linked at the top
set chip_design [expr {[info exists ::env(FLAT_CHIP_DESIGN)] && $::env(FLAT_CHIP_DESIGN) ne "" ? $::env(FLAT_CHIP_DESIGN) : "smr_chip"}]
set core_design [expr {[info exists ::env(FLAT_CORE_DESIGN)] && $::env(FLAT_CORE_DESIGN) ne "" ? $::env(FLAT_CORE_DESIGN) : "smr_core"}]
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design $chip_design
set core [get_cells -quiet u_core]
if {[llength $core] != 1 || [get_property $core ref_name] ne $core_design} {
  say "FAIL $chip_design has no u_core of $core_design"
  exit 1
}
say "linked $chip_design from $::env(FLAT_CHIP_NETLIST) and $core_design from $::env(FLAT_CORE_NETLIST)"

# parasitics of each level, the core's under its instance
read_spef -path u_core $::env(FLAT_CORE_SPEF)
say "core parasitics from $::env(FLAT_CORE_SPEF)"
if {$::env(FLAT_CHIP_SPEF) eq "none"} {
  say "no top parasitics read (none given), so the nets of $chip_design have no wires"
  lappend failures "no top parasitics"
} else {
  # Read the top's files in order, each over the last. Sign-off extracts
  # only the nets from the pads to the core, so the flow's file, which also
  # has the nets from the ports to the pads, goes first.
  foreach spef $::env(FLAT_CHIP_SPEF) {
    if {![file exists $spef]} {
      say "FAIL no file $spef"
      exit 1
    }
    read_spef $spef
    say "top parasitics from $spef"
  }
}

# true when an exception's arguments name a port
proc names_port {arguments} {
  foreach argument $arguments {
    if {[catch {llength $argument}]} {
      continue
    }
    foreach item $argument {
      if {[string match *_p_Port $item]} {
        return 1
      }
    }
  }
  return 0
}

# Source the partition's constraints inside u_core for their exceptions
# alone. Its clocks, margins, case analysis and port delays are the top's
# own, so those commands are skipped, and a clock it creates must exist at
# the top. An exception that names a partition port is applied to the top's
# port of the same name, which get_ports finds, so its paths take in the pad
# as well. A bound then includes the pad's delay and reads tighter than the
# partition's own.
proc source_partition {path} {
  set skipped {set_clock_uncertainty set_timing_derate set_max_fanout set_driving_cell set_load set_input_delay set_output_delay set_case_analysis}
  set applied {set_false_path set_max_delay set_multicycle_path set_disable_timing}
  set ::partition {clocks {} missing {} skipped 0 applied 0 ports 0}
  rename ::create_clock ::partition_create_clock
  proc ::create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    if {[llength [get_clocks -quiet $name]] == 1} {
      dict lappend ::partition clocks $name
    } else {
      dict lappend ::partition missing $name
    }
  }
  foreach command $skipped {
    rename ::$command ::partition_$command
    proc ::$command {args} {
      dict incr ::partition skipped
    }
  }
  foreach command $applied {
    rename ::$command ::partition_$command
    proc ::$command {args} [format {
      dict incr ::partition applied
      if {[names_port $args]} {
        dict incr ::partition ports
      }
      ::partition_%s {*}$args
    } $command]
  }
  current_instance u_core
  set status [catch {source $path} message]
  current_instance
  foreach command [concat create_clock $skipped $applied] {
    rename ::$command {}
    rename ::partition_$command ::$command
  }
  if {$status} {
    error "$path: $message"
  }
  return $::partition
}

# constraints of the mode: the top's, then the partition's exceptions
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
  say "constraints from $sdc"
}
if {[info exists ::env(FLAT_CORE_SDC)] && $::env(FLAT_CORE_SDC) ne ""} {
  if {![file exists $::env(FLAT_CORE_SDC)]} {
    say "FAIL no file $::env(FLAT_CORE_SDC)"
    exit 1
  }
  set partition [source_partition $::env(FLAT_CORE_SDC)]
  say "partition exceptions from $::env(FLAT_CORE_SDC) in u_core: [dict get $partition applied] applied,\
    [dict get $partition ports] of them on the top's ports of the same names, [dict get $partition skipped] boundary or margin commands left to the top,\
    clocks [join [dict get $partition clocks] {, }] found at the top"
  if {[llength [dict get $partition missing]] > 0} {
    lappend failures "partition clocks [join [dict get $partition missing] {, }] missing at the top"
  }
} else {
  say "no partition constraints read: exceptions inside u_core are not applied"
}
set_propagated_clock [all_clocks]

# every driver annotated, counted by level
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [report_text $out/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  say "FAIL no annotation count in $out/annotation.rpt"
  exit 1
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set inside 0
set top {}
set open 0
set loadless 0
set listing 0
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {[string match Found* $pin]} {
    set listing [expr {![string match *partially* $pin]}]
    continue
  }
  if {!$listing || $pin eq ""} {
    continue
  }

  # Leave out an output that joins no net, such as a spare gate's: it has
  # no wire to annotate and drives nothing.
  set object [get_pins -quiet $pin]
  if {[llength $object] == 1 && [get_nets -quiet -of_objects $object] in {{} NULL}} {
    incr open
    continue
  }

  # Leave out a driver whose net reaches no other pin, such as a tie whose
  # spare inputs a metal-only change took: that net has no wire either.
  if {[llength $object] == 1 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $object]]] == 1
      && [llength [get_ports -quiet -of_objects [get_nets -of_objects $object]]] == 0} {
    incr loadless
    continue
  }
  if {[string match u_core/* $pin]} {
    incr inside
  } else {
    lappend top $pin
  }
}
set unannotated [expr {$unannotated - $open - $loadless}]
say "parasitics: $unannotated drivers unannotated ($inside in u_core, [llength $top] at the top), $partial in part, $open outputs on no net and $loadless drivers of no load left out"
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
if {$partial > 0} {
  lappend failures "$partial drivers with parasitics in part"
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set text [report_text $out/unconstrained.rpt]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
if {$unconstrained == 0 && [regexp -nocase {unconstrained} $text]} {
  say "FAIL unread line in $out/unconstrained.rpt"
  exit 1
}
# Leave out an endpoint that no path reaches, such as an output behind a
# disabled pad arc. Only one that a path reaches without a check counts.
set names {}
set in_list 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend names $name
  }
}
if {[llength $names] != $unconstrained} {
  say "FAIL read [llength $names] endpoint names for $unconstrained unconstrained endpoints in $out/unconstrained.rpt"
  exit 1
}
set unreached {}
foreach name $names {
  set endpoint [get_ports -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_pins -quiet $name]
  }
  if {[llength $endpoint] == 0} {
    say "FAIL no port or pin $name, listed in $out/unconstrained.rpt"
    exit 1
  }
  report_checks -unconstrained -to $endpoint > $out/unconstrained_path.rpt
  if {[regexp {No paths found} [report_text $out/unconstrained_path.rpt]]} {
    lappend unreached $name
  }
}
set unconstrained [expr {$unconstrained - [llength $unreached]}]
if {[llength $unreached] > 0} {
  say "endpoints: [llength $unreached] reached by no path, left out: [join $unreached {, }]"
}
say "endpoints: $unconstrained unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
check_setup -verbose > $out/check_setup.rpt

# setup and hold, and the worst paths of each
foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  say [format "%s: WNS %.3f ns, TNS %.3f ns" $check $wns $tns]
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$check.rpt
  set text [report_text $out/$check.rpt]
  set worst [dict create]
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {Path Group: ([^\n]+)} $block -> group] || ![regexp {(-?\d+\.\d+)\s+slack} $block -> slack]} {
      say "FAIL unread path in $out/$check.rpt"
      exit 1
    }
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 2]} {
      dict set worst $group [list $start $end $slack]
    }
  }
  dict for {group path} $worst {
    say [format "%s %s: %s to %s, slack %s ns" $check $group {*}$path]
  }
  if {$wns > 1e20} {
    lappend failures "no $check path timed"
  } elseif {$wns < 0} {
    lappend failures [format "%s WNS %.3f ns" $check $wns]
  }
}
say "reports in $out"

if {[llength $failures] > 0} {
  say "FAIL $mode $corner_name: [join $failures {; }]"
  exit 1
}
say "PASS $mode $corner_name"
exit 0
