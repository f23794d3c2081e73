# smr_core engine columns

# A column runs from the line at column_bottom_fraction of the core height up
# to the halo of its history macro, and sideways to the middle of the gaps
# between the histories, or to the core edge.
proc column_box {band} {
  global macros placement
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set edges {}
  foreach wrapper $macros(north) {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\\W" [$inst getName]]} {
        set box [$inst getBBox]
        lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
      }
    }
  }
  set x0 $core_x0
  set x1 $core_x1
  if {$band > 0} {
    set x0 [expr {([lindex $edges [expr {3 * $band - 2}]] + [lindex $edges [expr {3 * $band}]]) / 2.0}]
  }
  if {$band < 2} {
    set x1 [expr {([lindex $edges [expr {3 * $band + 1}]] + [lindex $edges [expr {3 * $band + 3}]]) / 2.0}]
  }
  set y0 [expr {$core_y0 + $placement(column_bottom_fraction) * ($core_y1 - $core_y0)}]
  set y1 [expr {[lindex $edges [expr {3 * $band + 2}]] - $macros(halo_um)}]
  list $x0 $y0 $x1 $y1
}
