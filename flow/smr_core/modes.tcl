# smr_core timing corners and modes

# read the cells and SRAMs at both corners
define_corners slow fast
foreach name {slow fast} {
  lassign $corner($name) cell_corner sram_corner
  read_liberty -corner $name $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $kit(macros) {
    read_liberty -corner $name $kit(sram)/lib/${macro}_$sram_corner.lib
  }
}

# Read the constraints of every mode in corner(modes). The first mode is
# timed at the corners themselves and each other mode gets a scene at each
# corner, so that every repair sees all of them. The bist constraints are
# the func ones whole, so bist needs no scene of its own.
set mode_scenes {}
proc read_modes {propagated} {
  global corner kit mode_scenes placement
  set first [lindex $corner(modes) 0]
  foreach mode $::env(CORE_MODES) sdc $::env(CORE_SDC) {
    if {$mode ni $corner(modes)} {
      continue
    }
    read_sdc -mode $mode $sdc
    if {[info exists placement(max_slew_ns)]} {
      set_mode $mode
      set_max_transition $placement(max_slew_ns) [current_design]
    }
    if {$mode ne $first && $mode ni $mode_scenes} {
      lappend mode_scenes $mode
      foreach name {slow fast} {
        lassign $corner($name) cell_corner sram_corner
        set libraries [list sg13g2_stdcell_$cell_corner]
        foreach macro $kit(macros) {
          lappend libraries ${macro}_$sram_corner
        }
        define_scene ${mode}_$name -mode $mode -liberty $libraries
      }
    }
    if {$propagated} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode $first
}

# the scenes of every mode, the first mode's corners first
proc timing_scenes {} {
  global corner
  set scenes {slow fast}
  foreach mode [lrange $corner(modes) 1 end] {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  return $scenes
}

# worst and total slack of every scene
proc report_slack {label} {
  foreach scene [timing_scenes] {
    puts [format "%s, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $scene \
      [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
      [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
  }
}
