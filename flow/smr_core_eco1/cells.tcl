# Placement of the change's cells

# Free row space of the routed core is the filler cells. A new cell takes the
# nearest run of fillers that holds it, and only the fillers under it are
# removed, so every other cell and filler of release 1.0 stays where it is.

# read the fillers into free runs, row by row
proc read_free_rows {} {
  global free_rows free_fillers row_orient excluded_boxes edit
  set block [ord::get_db_block]
  set free_rows {}
  set free_fillers {}
  set row_orient {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend free_fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y fillers} $free_fillers {
    set fillers [lsort -integer -index 0 $fillers]
    dict set free_fillers $y $fillers
    set runs {}
    foreach filler $fillers {
      lassign $filler x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set free_rows $y $runs
  }

  # macros with their clearance, and the hard placement blockages
  set excluded_boxes {}
  set clearance [ord::microns_to_dbu $edit(macro_clearance_um)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend excluded_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend excluded_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set room 0
  dict for {y runs} $free_rows {
    foreach run $runs {
      incr room [expr {[lindex $run 1] - [lindex $run 0]}]
    }
  }
  return $room
}

proc overlaps_excluded {x0 y0 x1 y1} {
  global excluded_boxes
  foreach box $excluded_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Place a cell with its centre nearest the target, in dbu, on free sites.
# Returns the fillers removed for it, or fails if no run holds it.
proc place_on_free_sites {inst target_x target_y} {
  global free_rows free_fillers row_orient
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set origin [[$block getCoreArea] xMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  # rows nearest the target first, until no row can beat the best place
  set rows {}
  foreach y [dict keys $free_rows] {
    lappend rows [list [expr {abs($y + $height / 2 - $target_y)}] $y]
  }
  set best {}
  set best_cost inf
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance_y y
    if {$distance_y >= $best_cost} {
      break
    }
    set index 0
    foreach run [dict get $free_rows $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
        if {$cost < $best_cost && ![overlaps_excluded $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free run of rows holds [$inst getName]"
  }

  # split the run and remove the fillers under the cell
  lassign $best y index x
  set runs [dict get $free_rows $y]
  lassign [lindex $runs $index] x0 x1
  set parts {}
  if {$x > $x0} {
    lappend parts [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend parts [list [expr {$x + $width}] $x1]
  }
  dict set free_rows $y [lreplace $runs $index $index {*}$parts]
  set removed {}
  set kept {}
  foreach filler [dict get $free_fillers $y] {
    lassign $filler fx0 fx1 name
    if {$fx0 < $x + $width && $fx1 > $x} {
      set filler_inst [$block findInst $name]
      odb::dbInst_destroy $filler_inst
      lappend removed $name
    } else {
      lappend kept $filler
    }
  }
  dict set free_fillers $y $kept
  $inst setOrient [expr {[dict get $row_orient $y] eq "MX" ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

# A new cell, left unplaced. Its supply pins join the grid's nets as special
# connections, as those of the placed cells do, so that the DEF lists them
# with the grid and not again among the signal nets.
proc new_cell {master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "an instance $name is already there"
  }
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    $iterm connect [$block findNet $supply]
    $iterm setSpecial
  }
  return $inst
}

# a net of a new cell, its name made unique
proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "a net $name is already there"
  }
  return $net
}

# the centre of the placed cells that share nets with a cell, or {}
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Legalize the new cells with every cell of release 1.0 locked. Returns the
# count of new cells that the legalizer moved.
proc legalize_new_cells {new_names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before {}
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set before $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  return $moved
}
