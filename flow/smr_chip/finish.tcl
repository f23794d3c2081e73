# Chip GDS, seal ring, fill and picture

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set work $build/finish
file mkdir $work
set started [clock seconds]

# take the die and the block from the routed design
read_db $build/4_route.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core_inst [$block findInst u_core]
set core_box [$core_inst getBBox]
set core_name [[$core_inst getMaster] getName]
proc microns {rect} {
  return [list [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}
set die_box [microns $die]
set block_box [microns $core_box]

# draw the kit's seal ring at the die's edge
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$kit_klayout klayout -n sg13g2 -zz \
  -r $kit_klayout/tech/scripts/sealring.py -rd width=[lindex $die_box 2] -rd height=[lindex $die_box 3] \
  -rd output=$work/sealring.gds >@ stdout 2>@ stderr
puts "finish: seal ring for a [lindex $die_box 2] um die in $work/sealring.gds"

# Give KLayout a run-time copy of the kit's technology that names every LEF,
# because the copy it reads finds none beside the DEF and would drop the vias.
set lefs [list $kit(platform)/lef/sg13g2_tech.lef $kit(platform)/lef/sg13g2_stdcell.lef \
  $kit(platform)/lef/sg13g2_io.lef $kit(platform)/lef/$pads(bondpad).lef $::env(CORE_LEF)]
set gds_files [list $kit(platform)/gds/sg13g2_stdcell.gds $kit(platform)/gds/sg13g2_io.gds \
  $kit(platform)/gds/$pads(bondpad).gds $::env(CORE_GDS)]
set file [open $kit(platform)/sg13g2.lyt]
set technology [read $file]
close $file
set technology [string map [list \
  "<lef-files></lef-files>" "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" \
  "<map-file>sg13g2.map</map-file>" "<map-file>$kit(platform)/sg13g2.map</map-file>"] $technology]
set file [open $work/sg13g2.lyt w]
puts -nonewline $file $technology
close $file

# merge the routed DEF with the pads', cells' and block's GDS and the seal ring
puts "finish: merging $build/4_route.def with [llength $gds_files] GDS files"
exec env GDS_ALLOW_EMPTY=$finish(empty_cells)|${core_name}_fill_\\w+ klayout -zz \
  -rd design_name=$part(design) -rd in_def=$build/4_route.def -rd in_files=[join $gds_files] \
  -rd seal_file=$work/sealring.gds -rd out_file=$work/merged.gds -rd tech_file=$work/sg13g2.lyt \
  -rd layer_map=$kit(platform)/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: merged into $work/merged.gds"

# write the fill settings for the fill script
set rules {}
foreach layer $finish(metal_layers) {
  set boxes {}
  foreach size [lrange $finish(fill_$layer) 2 end] {
    lappend boxes "\[[join $size {, }]\]"
  }
  lappend rules "\"$layer\": \[[lindex $finish(fill_$layer) 0], [lindex $finish(fill_$layer) 1], \[[join $boxes {, }]\]\]"
}
set file [open $work/fill.json w]
puts $file "{"
puts $file "  \"rules\": {[join $rules {, }]},"
puts $file "  \"metal_layers\": \[\"[join $finish(metal_layers) {", "}]\"\],"
puts $file "  \"metal_blocking\": \[[join $finish(metal_blocking) {, }]\],"
puts $file "  \"device_fill\": {\"activ_layer\": [lindex $finish(device_layers) 0], \"poly_layer\": [lindex $finish(device_layers) 1],"
puts $file "    \"blocking\": \[[join $finish(device_blocking) {, }]\], \"keep\": $finish(device_keep_um),"
puts $file "    \"activ\": \[[join $finish(device_activ) {, }]\], \"stripes\": \[[join $finish(device_stripes) {, }]\],"
puts $file "    \"poly\": \[[join $finish(device_poly) {, }]\]},"
puts $file "  \"fill_datatype\": $finish(fill_datatype),"
puts $file "  \"clearance\": $finish(clearance_um),"
puts $file "  \"seal_margin\": $finish(seal_margin_um),"
puts $file "  \"tile\": $finish(tile_um),"
puts $file "  \"die\": \[[join $die_box {, }]\],"
puts $file "  \"block\": \[[join $block_box {, }]\],"
puts $file "  \"block_cell\": \"$core_name\","
puts $file "  \"design\": \"$part(design)\","
puts $file "  \"image_width\": $finish(image_width)"
puts $file "}"
close $file

# fill the top around the block, and draw the picture
exec $::env(PYTHON_EXE) [file dirname [info script]]/fill.py --settings $work/fill.json \
  --source $work/merged.gds --target $build/$part(design).gds \
  --picture $build/$part(design).png --properties $kit(platform)/sg13g2.lyp >@ stdout 2>@ stderr
puts "finish: written $build/$part(design).gds after [expr {[clock seconds] - $started}] s"
