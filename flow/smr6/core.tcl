# smr6_core layout settings, read after those of smr_core

# floorplan: the common step of sites and rows is 30.24 um, which would put
# the outline 0.5% over its goal, so the side is snapped to each alone
set floorplan(snap) separate

# macros: each history centred over its engine column
set macros(north_centring) columns

# Placement: an engine of 0.31 mm2 of scan cells at 60% needs 0.52 mm2 of
# rows, which over a third of the core's width is 790 um under the history
# and its halo, so the columns reach down to half the core's height.
set placement(column_bottom_fraction) 0.50

# timing corners: capture is timed from the first placement
set corner(modes) {func shift capture}

# scan: each chain's end gated with test_mode beside its scan_out pin
set scan(out_gate) sg13g2_and2_1
# The sample and SCK clocks have no functional path between them, so their
# constraints leave them unrelated. A chain that passed from one to the
# other would make a false functional path into a scan input.
set scan(separate_clocks) {smp_clk spi_sck}

# spares: gates as a share of the logic cells, in clusters of this mix at
# the units most likely to change, and flip-flops on the clk_core tree
set spare(percent) 1.0
set spare(cluster) {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_inv_2 2 sg13g2_buf_1 2 sg13g2_buf_2 2 sg13g2_mux2_1 2}
set spare(tie) {sg13g2_tielo L_LO}
set spare(tie_fanout) 8
set spare(clusters_per_unit_min) 2
set spare(units) {loop_engine {^u_loop_engine\.} regs {^u_regs\.} spi {^u_spi_slave\.} mbist {^u_mbist\.} engine_l1 {^g_band\\?\[0\\?\]\.u_engine\.} engine_l2 {^g_band\\?\[1\\?\]\.u_engine\.} engine_l5 {^g_band\\?\[2\\?\]\.u_engine\.} index_engine {^u_index_engine\.}}
set spare(not_logic_masters) {sg13g2_buf_* sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set spare(flop) {sg13g2_dfrbpq_1 D CLK RESET_B}
set spare(flops_per_unit) 1
set spare(register_masters) sg13g2_sdfrbp*

# finish: every SRAM cell once in the GDS
set finish(merge) each_once

# finish: fill boxes keep the kit's filler space from each other (the
# extra rules' MFil.b, which broke 325 times on Metal2 to Metal5 in the
# probe run extra-smr6-1 with the passes of release 1.0)
set finish(fill_spacing) apart
