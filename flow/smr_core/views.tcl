# smr_core abstract and timing views

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
set name $::env(CORE_VIEW_CORNER)
# the views' own constraints where make gives them, else the func mode's
set sdc [expr {[info exists ::env(CORE_VIEWS_SDC)] && $::env(CORE_VIEWS_SDC) ne "" ? $::env(CORE_VIEWS_SDC) : [lindex $::env(CORE_SDC) 0]}]
set views $build/views
set_thread_count $kit(threads)
file mkdir $views

# Load one corner only. With several corners in one session the faster views
# take the slow clock-to-output, which hides hold misses at the top.
read_db $build/5_2_eco.odb
lassign $corner($name) cell_corner sram_corner
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $kit(macros) {
  read_liberty $kit(sram)/lib/${macro}_$sram_corner.lib
}

# Read the constraints without the input drivers, which a view must not
# carry into every arc, and behind the built tree.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
read_scaled_spef $build/5_2_eco.spef $name
puts "views: $name corner, cells at $cell_corner, SRAMs at $sram_corner, parasitics from $build/5_2_eco.spef"

write_timing_model -library_name $part(design)_$name -cell_name $part(design) $views/$part(design)_$name.lib
puts "views: written $views/$part(design)_$name.lib"

# the abstract is written once, from the slow session
if {$name ne "slow"} {
  exit 0
}
write_abstract_lef $views/$part(design).lef

# Add the keep-out square to the abstract's obstructions on every signal
# layer, unless the abstract already covers it, so the top routes no signal
# over the corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [expr {$x0 + $keepout(side_um)}]
set y1 [expr {$y0 + $keepout(side_um)}]
proc covers_keepout {lef layer x0 y0 x1 y1} {
  set current ""
  foreach line [split $lef "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> current]} {
      continue
    }
    if {$current eq $layer && [regexp {^\s*RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> xa ya xb yb]} {
      if {$xa <= $x0 + 0.001 && $ya <= $y0 + 0.001 && $xb >= $x1 - 0.001 && $yb >= $y1 - 0.001} {
        return 1
      }
    }
  }
  return 0
}
set file [open $views/$part(design).lef]
set lef [read $file]
close $file
set added {}
foreach layer $keepout(layers) {
  if {![covers_keepout $lef $layer $x0 $y0 $x1 $y1]} {
    append added [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $layer $x0 $y0 $x1 $y1]
  }
}
if {$added ne ""} {
  if {[string first "  OBS\n" $lef] >= 0} {
    set at [string first "\n  END\n" $lef [string first "  OBS\n" $lef]]
    set lef "[string range $lef 0 $at]$added[string range $lef [expr {$at + 1}] end]"
  } else {
    set at [string last "END $part(design)" $lef]
    set lef "[string range $lef 0 [expr {$at - 1}]]  OBS\n$added  END\n[string range $lef $at end]"
  }
  set file [open $views/$part(design).lef w]
  puts -nonewline $file $lef
  close $file
}

# fail unless the abstract now blocks the square on every signal layer
set failures 0
foreach layer $keepout(layers) {
  if {![covers_keepout $lef $layer $x0 $y0 $x1 $y1]} {
    puts "views: ERROR the abstract does not block the keep-out on $layer"
    incr failures
  }
}
puts "views: written $views/$part(design).lef, keep-out blocked on $keepout(layers)"
exit [expr {$failures > 0}]
