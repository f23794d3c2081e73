# Chip layout settings

# Each line is one setting of one stage, so that the make rules can tell
# which stage a change touches.

# part: the level's cell name, which make passes for the six-channel part
set part(design) [expr {[info exists ::env(CHIP_DESIGN)] ? $::env(CHIP_DESIGN) : "smr_chip"}]

# kit
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(corner) slow_1p08V_125C
set kit(io_corner) slow_1p08V_3p0V_125C
set kit(site) CoreSite
set kit(threads) 4

# chip
set chip(ring_um) 60
set chip(pad_length_um) 180
set chip(bondpad_um) 70
set chip(seal_ring_um) 70
set chip(track_pitch_x) 0.48
set chip(track_pitch_y) 0.42
set chip(track_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set chip(origin_step_um) 3.36
set chip(die_step_um) 12
set chip(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# pads
set pads(corner) sg13g2_Corner
set pads(fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pads(bondpad) bondpad_70x70
set pads(bondpad_offset) {5.0 -70.0}

# ring
set ring(layers) {TopMetal1 TopMetal2}
set ring(width_um) 20
set ring(spacing_um) 5
set ring(pad_offset_um) 5

# grid: horizontal TopMetal2 stripes over the block, joined to its TopMetal1 pins
set grid(stripe_layer) TopMetal2
set grid(block_pin_layer) TopMetal1
set grid(stripe_width_um) 10
set grid(stripe_pitch_um) 60
set grid(stripe_offset_um) 20
set grid(rail_width_um) 0.44

# placement: a diode beside each input of the block
set placement(diode) sg13g2_antennanp
set placement(diode_distance_um) 1
set placement(density) 0.60

# keep-out: the block's south-west square, clear of every top cell and signal wire
set keepout(side_um) 200
set keepout(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

# routing
set route(signal_layers) Metal1-Metal5
set route(clock_layers) Metal2-Metal5
set route(layer_adjustment) 0.3
set route(antenna_rounds) 3
set route(block_edge_um) 0.8

# finish: metal fill of each layer as GDS layer, space to other shapes, then
# fill boxes as width, height and space between boxes, largest first, in um.
# Fill stays off the block, which carries its own. Metal fill keeps off the
# kit's TRANS and NoMetFiller layers as well. Activ fill, with GatPoly
# stripes across it, keeps off every pad and cell and their device layers.
set finish(metal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set finish(metal_blocking) {26 160}
set finish(fill_Metal1) {8 0.42 {5.0 5.0 1.2} {5.0 2.0 1.2} {1.0 1.0 0.6}}
set finish(fill_Metal2) {10 0.42 {5.0 5.0 1.2} {5.0 2.0 1.2} {1.0 1.0 0.6}}
set finish(fill_Metal3) {30 0.42 {5.0 5.0 1.2} {2.0 5.0 1.2} {1.0 1.0 0.6}}
set finish(fill_Metal4) {50 0.42 {5.0 5.0 1.2} {5.0 2.0 1.2} {1.0 1.0 0.6}}
set finish(fill_Metal5) {67 0.42 {5.0 5.0 1.2} {2.0 5.0 1.2} {1.0 1.0 0.6}}
set finish(fill_TopMetal1) {126 4.9 {10.0 10.0 3.0} {10.0 5.0 3.0}}
set finish(fill_TopMetal2) {134 4.9 {10.0 10.0 3.0} {10.0 5.0 3.0}}
set finish(device_layers) {1 5}
set finish(device_blocking) {1 5 6 7 14 26 28 31 32}
set finish(device_keep_um) 1.1
set finish(device_activ) {4.6 4.8 1.6}
set finish(device_stripes) {0.2 1.4 0.8}
set finish(device_poly) {5.0 1.4 0.8}
set finish(fill_datatype) 22
set finish(clearance_um) 2.0
set finish(seal_margin_um) 50
set finish(tile_um) 100
# The SRAMs' empty bit-cell views. The core's fill cells, left empty where
# a layer needs no fill, are added under the core's own name.
set finish(empty_cells) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set finish(image_width) 800

# the part's own settings, read last
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
