# smr_core placement picture

source [file dirname [info script]]/settings.tcl
set build $::env(CORE_BUILD)
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
foreach macro $kit(macros) {
  read_lef $kit(sram)/lef/$macro.lef
}
read_def $build/3_place.def

# show cell outlines, macros and blockages without layers, nets or the grid
save_image -width 640 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} $::env(CORE_IMAGE)
puts "image: written $::env(CORE_IMAGE)"
