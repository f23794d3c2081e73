# smr6_core release 1.3 GDS, fill and picture

source [file dirname [info script]]/settings.tcl
set build $::env(SMR6E_CORE_BUILD)
set start $::env(SMR6E_START)
set work $build/finish
file mkdir $work
set started [clock seconds]

# take the core and the keep-out square from the routed design
read_db $build/5_2_eco.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set keepout_box [list $core_x0 $core_y0 [expr {$core_x0 + $keepout(side_um)}] [expr {$core_y0 + $keepout(side_um)}]]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Give KLayout a run-time copy of the kit's technology that names every LEF,
# because the copy it reads finds none beside the DEF and would drop the vias.
set lefs [list $kit(platform)/lef/sg13g2_tech.lef $kit(platform)/lef/sg13g2_stdcell.lef]
set gds_files [list $kit(platform)/gds/sg13g2_stdcell.gds]
foreach macro $kit(macros) {
  lappend lefs $kit(sram)/lef/$macro.lef
}
foreach macro [expr {$finish(merge) eq "each_once" ? $finish(sram_order) : $kit(macros)}] {
  lappend gds_files $kit(sram)/gds/$macro.gds
}
set file [open $kit(platform)/sg13g2.lyt]
set technology [read $file]
close $file
set technology [string map [list \
  "<lef-files></lef-files>" "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" \
  "<map-file>sg13g2.map</map-file>" "<map-file>$kit(platform)/sg13g2.map</map-file>"] $technology]
set file [open $work/sg13g2.lyt w]
puts -nonewline $file $technology
close $file

# Merge the routed DEF with the cells' and SRAMs' GDS. The SRAMs' files
# share their bit-cell kit's cells, which the stock merge copies once for
# each file; the own merge writes every cell once.
puts "finish: merging $build/5_2_eco.def with [llength $gds_files] GDS files"
if {$finish(merge) eq "each_once"} {
  exec klayout -zz -rd design_name=$part(design) -rd in_def=$build/5_2_eco.def -rd in_files=[join $gds_files] \
    -rd out_file=$work/merged.gds -rd tech_file=$work/sg13g2.lyt -rd layer_map=$kit(platform)/sg13g2.map \
    -rd macros=$kit(macros) -rd allow_empty=$finish(empty_cells) -rd check_only=0 \
    -r [file dirname [info script]]/../smr_core/merge.py >@ stdout 2>@ stderr
} else {
  exec env GDS_ALLOW_EMPTY=$finish(empty_cells) klayout -zz \
    -rd design_name=$part(design) -rd in_def=$build/5_2_eco.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$work/merged.gds -rd tech_file=$work/sg13g2.lyt \
    -rd layer_map=$kit(platform)/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
puts "finish: merged into $work/merged.gds"

# copy the pin shapes, fill every layer, check its density, draw the picture
set rules {}
set limits {}
foreach layer [concat $finish(metal_layers) $finish(device_layers)] {
  set boxes {}
  foreach size [lrange $finish(fill_$layer) 2 end] {
    lappend boxes "([join $size {, }])"
  }
  lappend rules "'$layer': ([lindex $finish(fill_$layer) 0], [lindex $finish(fill_$layer) 1], \[[join $boxes {, }]\])"
  lappend limits "'$layer': ([join $finish(density_$layer) {, }])"
}
set options [list -rd properties=$kit(platform)/sg13g2.lyp -rd width=$finish(image_width) \
  -rd rules=\{[join $rules {, }]\} -rd limits=\{[join $limits {, }]\} \
  -rd metal_layers=$finish(metal_layers) -rd device_layers=$finish(device_layers) \
  -rd over_macros=$finish(over_macros) -rd keepout_layers=$finish(keepout_free_layers) \
  -rd fill_datatype=$finish(fill_datatype) -rd clearance=$finish(cell_clearance_um) \
  -rd pin_datatypes=$finish(pin_datatypes) -rd keepout=$keepout_box -rd die=$die_box \
  -rd window_um=$finish(density_window_um) -rd cell_prefix=$part(design) -rd fill_spacing=$finish(fill_spacing) \
  -r [file dirname [info script]]/../smr_core/fill.py]

# Take each layer's fill from the GDS of release 1.2, less the boxes beside
# the changed wires, in processes side by side, a few at a time.
set fills {}
set failures 0
set layers [concat $finish(metal_layers) $finish(device_layers)]
set refill [list -rd rules=\{[join $rules {, }]\} -rd limits=\{[join $limits {, }]\} \
  -rd fill_datatype=$finish(fill_datatype) -rd die=$die_box -rd window_um=$finish(density_window_um) \
  -rd cell_prefix=$part(design) -rd released=$start/$part(design).gds -r [file dirname [info script]]/refill.py]
for {set first 0} {$first < [llength $layers]} {incr first $finish(processes)} {
  set channels {}
  foreach layer [lrange $layers $first [expr {$first + $finish(processes) - 1}]] {
    lappend fills $work/fill_$layer.gds
    lappend channels [open "|klayout -zz -rd source=$work/merged.gds -rd target=$work/fill_$layer.gds \
      -rd layer_name=$layer $refill 2>@1" r]
  }
  foreach channel $channels {
    puts -nonewline [read $channel]
    if {[catch {close $channel}]} {
      incr failures
    }
  }
}

# join the fill to the layout, copy the pin shapes and draw the picture
exec klayout -zz -rd source=$work/merged.gds -rd target=$build/$part(design).gds -rd group= \
  -rd fills=$fills -rd picture=$build/$part(design).png {*}$options >@ stdout 2>@ stderr
puts "finish: written $build/$part(design).gds after [expr {[clock seconds] - $started}] s"
if {$finish(merge) eq "each_once"} {
  exec klayout -zz -rd in_files=[join $gds_files] -rd out_file=$build/$part(design).gds -rd macros=$kit(macros) \
    -rd allow_empty=$finish(empty_cells) -rd check_only=1 -r [file dirname [info script]]/../smr_core/merge.py >@ stdout 2>@ stderr
}

# A group that misses the kit's density still writes its fill, so the GDS
# is written for the decks to judge, and the stage fails after it.
if {$failures > 0} {
  puts "finish: ERROR $failures fill layers failed or missed the kit's density"
  exit 1
}
