# smr_core parasitics by corner

# Pair each scene with its corner in corner(cap_scale). A session of one
# scene names its corner, and its values are then set without a scene.
proc parasitic_scenes {single} {
  global corner
  if {$single ne ""} {
    if {![dict exists $corner(cap_scale) $single]} {
      error "parasitics: corner $single has no factor in corner(cap_scale)"
    }
    return [list {} $single]
  }
  set pairs {}
  foreach scene [timing_scenes] {
    set found {}
    foreach {name factor} $corner(cap_scale) {
      if {$scene eq $name || [string match *_$name $scene]} {
        set found $name
      }
    }
    if {$found eq ""} {
      error "parasitics: scene $scene has no corner in corner(cap_scale)"
    }
    lappend pairs $scene $found
  }
  return $pairs
}

# the platform's estimate commands for one scene, capacitance scaled
namespace eval ::scaled_rc {
  variable scene {}
  variable factor 1.0
  proc scaled {command arguments} {
    variable scene
    variable factor
    foreach option {-capacitance -h_capacitance -v_capacitance} {
      set at [lsearch -exact $arguments $option]
      if {$at >= 0} {
        lset arguments $at+1 [expr {[lindex $arguments $at+1] * $factor}]
      }
    }
    if {$scene ne ""} {
      lappend arguments -corner $scene
    }
    ::$command {*}$arguments
  }
  proc set_layer_rc {args} {
    scaled set_layer_rc $args
  }
  proc set_wire_rc {args} {
    scaled set_wire_rc $args
  }
}

# Set the estimates of every scene again from the platform's file, with
# the capacitance of its corner. A part without corner(cap_scale) keeps the
# platform's values at every corner.
proc scale_estimates {{single ""}} {
  global corner kit
  if {![info exists corner(cap_scale)]} {
    return
  }
  foreach {scene name} [parasitic_scenes $single] {
    set ::scaled_rc::scene $scene
    set ::scaled_rc::factor [dict get $corner(cap_scale) $name]
    namespace eval ::scaled_rc [list source $kit(platform)/setRC.tcl]
    puts "parasitics: estimates at [expr {$scene eq "" ? $name : $scene}] with capacitance times $::scaled_rc::factor"
  }
}

# Copy a SPEF with its capacitance unit scaled, so that every ground and
# coupling capacitance in it scales alike. The rest is copied unchanged.
proc scaled_spef {spef name factor} {
  set copy [file rootname $spef]_$name.spef
  set source [open $spef]
  set target [open $copy w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set found 0
  while {!$found && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %g [expr {$value * $factor}]] $unit"
      set found 1
    } elseif {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      break
    }
    puts $target $line
  }
  if {!$found} {
    close $source
    close $target
    file delete $copy
    error "parasitics: $spef has no *C_UNIT line in its header"
  }
  fcopy $source $target
  close $source
  close $target
  return $copy
}

# read an extracted SPEF at every scene, scaled by the scene's corner
proc read_scaled_spef {spef {single ""}} {
  global corner
  if {![info exists corner(cap_scale)]} {
    read_spef $spef
    return
  }
  set copies {}
  foreach {scene name} [parasitic_scenes $single] {
    set factor [dict get $corner(cap_scale) $name]
    if {![dict exists $copies $name]} {
      dict set copies $name [expr {$factor == 1.0 ? $spef : [scaled_spef $spef $name $factor]}]
    }
    if {$scene eq ""} {
      read_spef [dict get $copies $name]
    } else {
      read_spef -corner $scene [dict get $copies $name]
    }
    puts "parasitics: [expr {$scene eq "" ? $name : $scene}] reads [dict get $copies $name]"
  }
}

# the resistance of each via layer in the technology LEF
proc lef_via_resistance {} {
  global kit
  set file [open $kit(platform)/lef/sg13g2_tech.lef]
  set text [read $file]
  close $file
  set values {}
  set layer {}
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer {}
      set cut 0
    }
  }
  if {[dict size $values] == 0} {
    error "parasitics: no via resistance found in $kit(platform)/lef/sg13g2_tech.lef"
  }
  return $values
}

# Extract the routed wires into a SPEF. The platform's RC file writes its
# estimate value for each via layer into the database (2 ohms a cut on
# Via1 to Via4, where the technology LEF gives 20), and extraction takes
# the value from there. Where route(via_resistance) is lef, the LEF's
# values stand during extraction, as in the sign-off's extraction, and the
# estimate values come back afterwards.
proc extract_routed {spef} {
  global kit route
  set kept {}
  if {[info exists route(via_resistance)] && $route(via_resistance) eq "lef"} {
    dict for {name ohms} [lef_via_resistance] {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend kept $layer [$layer getResistance]
      $layer setResistance $ohms
    }
    puts "parasitics: extraction with the technology LEF's via resistance"
  }
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
  write_spef $spef
}
