# SRAM input nets

# the functional input pins of every SRAM, which no cell may stand before
proc sram_input_pins {} {
  global placement
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp $placement(sram_pins) [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_launch_register {inst} {
  global placement
  string match $placement(sram_launch_registers) [[$inst getMaster] getName]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a placed cell beside another, tied to the supplies
proc add_cell_beside {master_name name neighbour} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Move each launch register to its SRAM pin, just outside the macro's halo
# on the pin edge. Detailed placement then legalizes them.
proc place_launch_registers {halo} {
  set moved 0
  foreach pin [sram_input_pins] {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL" || ![is_launch_register [$driver getInst]]} {
      continue
    }
    set register [$driver getInst]
    set sram [$pin getInst]
    set pin_box [$pin getBBox]
    set sram_box [$sram getBBox]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
      set y [expr {[$sram_box yMin] - [ord::microns_to_dbu $halo] - $height}]
    } else {
      set y [expr {[$sram_box yMax] + [ord::microns_to_dbu $halo]}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Give the other loads of each launch register a buffer of their own, so
# that the SRAM net holds the register, the SRAM pin and that buffer alone,
# and hold repair can still pad the scan link behind it.
proc isolate_sram_nets {buffer_cell} {
  set block [ord::get_db_block]
  set isolated 0
  foreach pin [sram_input_pins] {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_launch_register [$driver getInst]]} {
      continue
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0 || ([llength $others] == 1 && [string match sram_fanout_* [[[lindex $others 0] getInst] getName]])} {
      continue
    }
    $net setDoNotTouch 0
    set name sram_fanout_[$net getId]
    set buffer [add_cell_beside $buffer_cell $name [$driver getInst]]
    set fanout [odb::dbNet_create $block ${name}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $fanout
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $fanout
    incr isolated
  }
  return $isolated
}

# remove a net that drives nothing, with the buffers that only drove it
proc remove_dead_chain {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Join each SRAM pin straight to its launch register's net, past any chain
# of buffers and inverters that a repair put in, as long as the chain keeps
# the polarity. Returns the pins moved, or -1 if a chain inverts.
proc clear_sram_nets {} {
  global placement
  set moved 0
  set removed 0
  foreach pin [sram_input_pins] {
    set net [$pin getNet]
    set source $net
    set inverted 0
    set chain {}
    while {1} {
      set driver [net_driver $source]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[matches_any $master $placement(sram_net_inverters)]} {
        set inverted [expr {!$inverted}]
      } elseif {![matches_any $master $placement(sram_net_buffers)]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      lappend chain [[$driver getInst] getName]
      set source [$input getNet]
    }
    if {$source eq $net} {
      continue
    }
    if {$inverted} {
      puts "sram nets: ERROR [[$pin getInst] getName]/[[$pin getMTerm] getName] sits behind an odd chain $chain"
      return -1
    }
    $net setDoNotTouch 0
    $source setDoNotTouch 0
    $pin disconnect
    $pin connect $source
    incr removed [remove_dead_chain $net]
    incr moved
  }
  if {$moved > 0} {
    puts "sram nets: $moved SRAM pins joined to their launch registers again, $removed cells removed"
  }
  return $moved
}

# hold every SRAM input net, and return the count of pins on each
proc hold_sram_nets {} {
  set held {}
  foreach pin [sram_input_pins] {
    set net [$pin getNet]
    $net setDoNotTouch 1
    dict set held [$net getName] [llength [$net getITerms]]
  }
  return $held
}

# count the SRAM pins whose net is not a held bare wire from a launch register
proc count_changed_sram_nets {label} {
  set changed 0
  foreach pin [sram_input_pins] {
    set net [$pin getNet]
    set driver [net_driver $net]
    set where "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {$driver eq "NULL" || ![is_launch_register [$driver getInst]]} {
      set name [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]
      puts "$label: ERROR [$net getName] into $where is driven by $name"
      incr changed
    } elseif {![$net isDoNotTouch]} {
      puts "$label: ERROR [$net getName] into $where is no longer held"
      incr changed
    }
  }
  return $changed
}
