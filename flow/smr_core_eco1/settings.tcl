# smr_core release 1.1 change settings

# The settings of release 1.0 are read first and stay as they are. Each line
# below is one setting of one stage of the change, so that the make rules can
# tell which stage a change touches.
source [file dirname [info script]]/../smr_core/settings.tcl

# edit: modes timed in the flow, where make passes them in; bist takes the
# func constraints whole, so it needs no scene of its own
set edit(modes) {func shift capture}

# edit: scan_out gates beside the pins, and the buffer that brings them test_mode
set edit(scan_out_gate) sg13g2_and2_1
set edit(scan_out_enable_buffer) sg13g2_buf_2

# edit: spare gates as a share of the logic cells, in clusters of this mix
set edit(spare_percent) 1.0
set edit(spare_cluster) {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_inv_2 2 sg13g2_buf_1 2 sg13g2_buf_2 2 sg13g2_mux2_1 2}
set edit(spare_tie) {sg13g2_tielo L_LO}
set edit(spare_tie_fanout) 8
set edit(spare_clusters_per_unit_min) 2
# edit: spare flip-flops, without scan, on the nearest clk_core leaf that
# stays within the fanout limit and whose registers have slack to spare,
# D tied low and the reset tied high
set edit(spare_flops_per_unit) 1
set edit(spare_flop_leaf_setup_ns) 2.0
set edit(spare_flop_leaf_hold_ns) 0.1
set edit(spare_flop) {sg13g2_dfrbpq_1 D CLK RESET_B}
set edit(spare_tie_high) {sg13g2_tiehi L_HI}
set edit(spare_flop_leaves) {clkbuf_leaf_*_clk_core}
set edit(clock_fanout_max) 8
set edit(spare_units) {loop_engine {^u_loop_engine\.} regs {^u_regs\.} spi {^u_spi_slave\.} mbist {^u_mbist\.} engine_l1 {^g_band\\?\[0\\?\]\.u_engine\.} engine_l2 {^g_band\\?\[1\\?\]\.u_engine\.} engine_l5 {^g_band\\?\[2\\?\]\.u_engine\.} index_engine {^u_index_engine\.}}
# cells that are not logic: fill, antenna diodes, ties, the clock tree and
# its SRAM branch, and the buffers of repair, hold and port buffering
set edit(not_logic_masters) {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_tiehi sg13g2_tielo}
set edit(not_logic_names) {clkbuf_* *_u_macro_clock* *_u_macro_launch_* rebuffer* max_cap* load_slew* fanout* hold* input* output* sram_fanout_* scan_en_port* test_mode_port*}

# edit: new cells keep this far from the macros, as the placer kept the logic
set edit(macro_clearance_um) 10

# edit: repair of slew, load and fanout, and of hold in every mode
set edit(slew_margin_pct) 20
set edit(cap_margin_pct) 25
# a margin just under zero leaves the ends that meet hold unpadded, and the
# ends that miss are aimed beyond it by the second figure
set edit(hold_margin_ns) -0.001
set edit(hold_beyond_ns) 0.1
set edit(max_buffer_percent) 2

# route: antenna rounds after the detailed route of the changes
set eco_route(antenna_rounds) 3
set eco_route(fill_prefix) eco1_fill_

# finish: the SRAMs' GDS files in order of precedence for the cells they
# share; the 256x64 and 64x64 copies draw the boundary on prBoundary
set eco_finish(sram_order) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
