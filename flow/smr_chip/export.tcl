# Chip database for the open tools

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)

# The layout tool's own database is not readable by the open tools, so the
# routed DEF is read again here with every LEF that it uses.
read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
read_lef $kit(platform)/lef/sg13g2_io.lef
read_lef $kit(platform)/lef/$pads(bondpad).lef
read_lef $::env(CORE_LEF)
read_def $build/4_route.def
write_db $build/$part(design).odb
puts "export: written $build/$part(design).odb"
