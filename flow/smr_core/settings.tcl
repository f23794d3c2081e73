# smr_core layout settings

# Each line is one setting of one stage, so that the make rules can tell
# which stage a change touches.

# part: the level's cell name, which make passes for the six-channel part
set part(design) [expr {[info exists ::env(CORE_DESIGN)] ? $::env(CORE_DESIGN) : "smr_core"}]

# kit
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(macros) {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set kit(corner) slow_1p08V_125C
set kit(site) CoreSite
set kit(threads) 8

# floorplan
set floorplan(utilization) 0.53
set floorplan(utilization_tolerance) 0.02
set floorplan(default_core_side_um) 1650
# snap the side to the common step of sites and rows, so the core is exactly
# square, or to sites and rows each
set floorplan(snap) common
# whole tracks both ways, wide enough for the edge rails and their via stacks
set floorplan(die_margin_um) 3.36
set floorplan(track_pitch_x) 0.48
set floorplan(track_pitch_y) 0.42
set floorplan(track_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
# Take the synthesis buffers out before the floorplan, so that it holds the
# cells that the core was sized for and placement repair buffers the placed
# wires. Releases 1.0 to 1.5 kept them.
set floorplan(remove_buffers) 1

# macros
set macros(north) {u_history_l1 u_history_l2 u_history_l5}
set macros(north_centring) gaps
set macros(north_spacing_um) 60
set macros(keepout_to_loop_state_um) 40
set macros(clock_gap_min_um) 80
set macros(host_buffer_channel_um) 100
set macros(index_sums_gap_um) 2.0
set macros(halo_um) 10
set macros(grid_um) 0.005
set macros(margin_blocked_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

# keep-out
set keepout(side_um) 200
set keepout(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

# pins
set pins(horizontal_layer) Metal3
set pins(vertical_layer) Metal2
set pins(pitch_um) 4.8
set pins(clearance_um) 15
set pins(east_span_um) 240

# scan
set scan(masters) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan(tie_cell) sg13g2_tielo
set scan(tie_pin) L_LO
# SCD and SCE stay open from the swap to the stitching, which connects both.
# Releases 1.0 to 1.5 tied them low through a tie cell for every 4
# flip-flops, which the stitching removed, and counted those in the starting
# utilization (0.7 to 0.8 points).
set scan(flops_per_tie) 0
set scan(stitched) 1
# a 2-input AND and its enable buffer between each chain's end and its
# scan_out pin, or none
set scan(out_gate) {}
set scan(out_enable_buffer) sg13g2_buf_2
# clocks whose runs a chain never joins directly, or none
set scan(separate_clocks) {}

# spares: a share of the logic cells as spare gates, none here
set spare(percent) 0

# grid
set grid(rail_width_um) 0.44
set grid(strap_layer) Metal5
set grid(macro_strap_width_um) 2.0
set grid(macro_strap_pitch_um) 22.68
set grid(macro_strap_offset_um) 6
set grid(stripe_layer) TopMetal1
set grid(stripe_width_um) 4.0
set grid(stripe_pitch_um) 75.6
set grid(stripe_offset_um) 13.6

# placement
set placement(density) 0.60
set placement(column_density_max) 0.65
set placement(column_bottom_fraction) 0.40
set placement(seed) 1
set placement(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set placement(engine_regions) 0
set placement(engine_pattern) {^g_band\W+%d\W+u_engine\W}
set placement(scan_chains) 4
set placement(scan_lockup_cell) sg13g2_dllrq_1
set placement(scan_tie_high) {sg13g2_tiehi L_HI}
set placement(scan_clock_inverters) {sg13g2_inv_*}
set placement(scan_sync_first) {\.stage1(\\?\[[0-9]+\\?\])?\$}
set placement(sram_pins) {^A_(ADDR|DIN|MEN|WEN|REN)}
set placement(sram_launch_registers) sg13g2_sdfrbp*
set placement(sram_net_buffers) {sg13g2_buf_* sg13g2_dlygate*}
set placement(sram_net_inverters) {sg13g2_inv_*}
set placement(sram_fanout_buffer) sg13g2_buf_1
set placement(port_buffer) sg13g2_buf_2
set placement(slew_margin_pct) 10
set placement(cap_margin_pct) 10
set placement(corridor_box_um) {-120 -60 20 40}
set placement(corridor_density_pct) 40
# watched paths: the engines' state read into stage N, and the loop
# engine's NCO words into the engines' in-use words
set placement(watched_paths) {state_read {g_band*.u_engine.g_channel*.u_channel.*} {g_band*.u_engine.n_*} fade {u_loop_engine.nco_*} {g_band*.u_engine.g_channel*.u_channel.*_now*}}

# timing corners: standard cell and SRAM Liberty of each
set corner(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner(fast) {fast_1p32V_m40C fast_1p32V_m55C}
set corner(typical) {typ_1p20V_25C typ_1p20V_25C}
set corner(modes) {func shift}

# clock tree
set cts(sink_cluster_size) 8
set cts(max_skew_ns) 0.15
set cts(mend_buffer) sg13g2_buf_4
set cts(sram_clock_pins) {A_CLK A_BIST_CLK}
set cts(sram_clock_buffer) sg13g2_buf_8
set cts(sram_feed_buffer) sg13g2_buf_8
set cts(sram_feed_spacing_um) 2000
set cts(launch_clock_buffer) sg13g2_buf_2
set cts(launch_clock_buffers) 2
set cts(sram_lead_ns) 1.1
set cts(sram_tap_tries) 60
set cts(sram_delay_cell) sg13g2_dlygate4sd1_1
set cts(sram_delay_cells_max) 6
set cts(sram_lead_window_ns) {0.8 1.5}
set cts(sram_hold_margin_ns) 0.15
set cts(sram_held_inputs) {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*}
set cts(setup_margin_ns) 0.0
set cts(hold_margin_ns) 0.1

# routing
set route(threads) 8
set route(signal_layers) Metal2-Metal5
set route(layer_adjustments) {Metal2 0.15 Metal3 0.05 Metal4 0.0 Metal5 0.05}
set route(setup_margin_ns) 0.0
set route(hold_margin_ns) 0.1
# The repair margins cover sign-off's slow extraction, 12% over the
# flow's, and detailed routes that run longer than their global routes.
set route(slew_margin_pct) 20
set route(cap_margin_pct) 25
set route(diode) sg13g2_antennanp
set route(antenna_margin_pct) 30
set route(antenna_rounds) 3
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# finish: fill of each layer as GDS layer, space to other shapes, then fill
# boxes as width, height and space between boxes, largest first, in um, none
# under the kit's least filler width; the device layers keep off every cell;
# the kit's density as least and most over the die, then least and most over
# any window
set finish(metal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set finish(device_layers) {Activ GatPoly}
set finish(fill_Metal1) {8 0.42 {5.0 2.0 0.5} {2.0 1.0 0.42}}
set finish(fill_Metal2) {10 0.42 {2.0 5.0 0.42} {1.0 5.0 0.42} {1.0 2.0 0.42} {1.0 1.0 0.42}}
set finish(fill_Metal3) {30 0.42 {5.0 2.0 0.42} {2.0 1.0 0.42} {1.0 1.0 0.42}}
set finish(fill_Metal4) {50 0.42 {2.0 5.0 0.5} {1.0 2.0 0.42} {1.0 1.0 0.42}}
set finish(fill_Metal5) {67 0.42 {5.0 2.0 0.6} {2.0 1.0 0.5} {1.0 1.0 0.42}}
set finish(fill_TopMetal1) {126 3.0 {10.0 5.0 3.0} {5.0 5.0 3.0}}
set finish(fill_Activ) {1 1.1 {3.4 3.4 0.6} {1.0 1.0 0.6}}
set finish(fill_GatPoly) {5 1.1 {5.0 1.4 1.1}}
set finish(fill_datatype) 22
set finish(over_macros) {Metal5 TopMetal1}
set finish(keepout_free_layers) {}
set finish(density_window_um) 800
set finish(density_Metal1) {0.35 0.60 0.25 0.75}
set finish(density_Metal2) {0.35 0.60 0.25 0.75}
set finish(density_Metal3) {0.35 0.60 0.25 0.75}
set finish(density_Metal4) {0.35 0.60 0.25 0.75}
set finish(density_Metal5) {0.35 0.60 0.25 0.75}
set finish(density_TopMetal1) {0.25 0.70 0.0 1.0}
set finish(density_Activ) {0.35 0.55 0.25 0.65}
set finish(density_GatPoly) {0.15 1.0 0.0 1.0}
set finish(cell_clearance_um) 1.2
# Fill boxes of one pass that come nearer to each other than the layer's
# least box space are dropped ("apart"), or kept as in the GDS of releases
# 1.0 and 1.1 ("as_released"); both count such spacings in the stage's log.
set finish(fill_spacing) as_released
set finish(pin_datatypes) {2 0}
# merge: the flow's stock merge, or each cell once (each_once) with the
# SRAMs' GDS files in order of precedence for the cells they share
set finish(merge) stock
set finish(sram_order) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set finish(empty_cells) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set finish(image_width) 800
set finish(processes) 4

# the part's own settings, read last
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
