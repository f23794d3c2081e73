# smr_core spare cells

# Spare gates go in clusters at the centres of the units most likely to
# change, inputs tied low and kept from every repair, so that a later fix
# can be made in metal alone. A few spare flip-flops join the ungated
# clk_core net, which the clock tree then takes to a leaf, and the core
# reset. They are placed at their targets here and legalized with the rest.

set block [ord::get_db_block]

proc spare_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "spares: ERROR no cell $master_name in the libraries"
    exit 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# count the logic cells: every standard cell but buffers, ties and fill
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set counted 1
  foreach pattern $spare(not_logic_masters) {
    if {[string match $pattern $master]} {
      set counted 0
      break
    }
  }
  incr logic $counted
}

# size the spares: a share of the logic cells, in clusters of one mix
set cluster_size 0
foreach {master count} $spare(cluster) {
  incr cluster_size $count
}
set spare_target [expr {round($logic * $spare(percent) / 100.0)}]
set clusters [expr {max(1, round(double($spare_target) / $cluster_size))}]
puts "spares: $logic logic cells, $spare_target spare gates wanted, $clusters clusters of $cluster_size gates"

# Give each unit clusters by its share of the units' cells, at least the
# minimum, and find the cells by their instance names.
set unit_cells {}
set total 0
foreach {unit pattern} $spare(units) {
  dict set unit_cells $unit {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit pattern} $spare(units) {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr total
      break
    }
  }
}
set free_clusters [expr {$clusters - $spare(clusters_per_unit_min) * [dict size $unit_cells]}]
set unit_clusters {}
foreach {unit pattern} $spare(units) {
  set count [llength [dict get $unit_cells $unit]]
  if {$count == 0} {
    puts "spares: ERROR no cell matches $pattern for the $unit spares"
    exit 1
  }
  dict set unit_clusters $unit [expr {$spare(clusters_per_unit_min) + max(0, round(double($free_clusters) * $count / $total))}]
}

# Split each unit's cells along the longer side of their box into equal
# groups, and put one cluster at each group's centre.
lassign $spare(tie) tie_master tie_pin
set spares 0
set ties 0
set unit_centres {}
foreach {unit pattern} $spare(units) {
  set points [dict get $unit_cells $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set unit_centres $unit [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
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
    set cells {}
    foreach {master number} $spare(cluster) {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [spare_cell $master ${stem}_[string map {sg13g2_ ""} $master]_$copy $centre_x $centre_y]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        lappend cells $inst
        incr spares
      }
    }

    # ties, each feeding up to the fanout limit of spare inputs
    for {set first 0} {$first < [llength $inputs]} {incr first $spare(tie_fanout)} {
      set tie_index [expr {$first / $spare(tie_fanout)}]
      set tie [spare_cell $tie_master ${stem}_tie_$tie_index $centre_x $centre_y]
      set net [odb::dbNet_create $block ${stem}_low_$tie_index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare(tie_fanout) - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      incr ties
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $unit has [llength $points] named cells and gets $count clusters"
}

# The spare flip-flops take the clock and reset nets that most registers
# share, which before the tree are the ungated clk_core net and the core
# reset.
lassign $spare(flop) flop_master data_pin clock_pin reset_pin
set clock_loads {}
set reset_loads {}
foreach inst [$block getInsts] {
  if {![string match $spare(register_masters) [[$inst getMaster] getName]]} {
    continue
  }
  foreach {pin name} [list $clock_pin clock_loads $reset_pin reset_loads] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr $name [[$iterm getNet] getName]
    }
  }
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_loads] 0]]
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]]
puts "spares: spare flip-flops on clock net [$clock_net getName] and reset net [$reset_net getName]"
set flops 0
foreach {unit pattern} $spare(units) {
  lassign [dict get $unit_centres $unit] centre_x centre_y
  for {set copy 0} {$copy < $spare(flops_per_unit)} {incr copy} {
    set stem spare_${unit}_flop_$copy
    set flop [spare_cell $flop_master $stem $centre_x $centre_y]
    set tie [spare_cell $tie_master ${stem}_tie $centre_x $centre_y]
    set net [odb::dbNet_create $block ${stem}_low]
    [$tie findITerm $tie_pin] connect $net
    [$flop findITerm $data_pin] connect $net
    [$flop findITerm $clock_pin] connect $clock_net
    [$flop findITerm $reset_pin] connect $reset_net
    $tie setDoNotTouch 1
    incr flops
    incr ties
  }
}
global_connect
puts "spares: $spares spare gates in $clusters clusters, $flops spare flip-flops and $ties ties"
