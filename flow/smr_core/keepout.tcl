# smr_core south-west keep-out

set keepout_x1 [expr {$core_x0 + $keepout(side_um)}]
set keepout_y1 [expr {$core_y0 + $keepout(side_um)}]
set keepout_box [list $core_x0 $core_y0 $keepout_x1 $keepout_y1]

# block placement
create_blockage -region $keepout_box

# block signal routing on Metal1 to Metal5
set tech [ord::get_db_tech]
foreach layer_name $keepout(layers) {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}

# cut the rows back to the square's east edge
set keepout_x1_dbu [ord::microns_to_dbu $keepout_x1]
set keepout_y1_dbu [ord::microns_to_dbu $keepout_y1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keepout_x1_dbu || [$box yMin] >= $keepout_y1_dbu} {
    continue
  }
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set skipped [expr {($keepout_x1_dbu - $origin_x + $pitch - 1) / $pitch}]
  set sites [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [expr {$origin_x + $skipped * $pitch}] $origin_y $orient HORIZONTAL $sites $pitch
  }
}
puts "keep-out: $keepout(side_um) um square at the south-west corner, placement and $keepout(layers) blocked"
