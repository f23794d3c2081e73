# Layout settings of the mended parts

# These follow the core flow's settings on the four-channel part, and the
# six-channel part's own settings on the six-channel part. They set no size
# or floorplan, so each part keeps the outline and macro places it had.

# Threads. A run given THREADS by make keeps to that share of the machine,
# since two parts may be laid out side by side.
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set kit(threads) $::env(THREADS)
  set route(threads) $::env(THREADS)
}

# timing corners: capture is timed from the first placement
set corner(modes) {func shift capture}

# scan: each chain's end gated with test_mode beside its scan_out pin
set scan(out_gate) sg13g2_and2_1
# The sample and SCK clocks have no functional path between them, so a
# chain that passed from one to the other would make a false path into a
# scan input.
set scan(separate_clocks) {smp_clk spi_sck}

# spares: the rule of release 1.1, counted on the placed netlist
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

# Parasitics as the sign-off extracts them: each corner's wire capacitance
# as its SPEF files declare it, and the technology LEF's via resistance in
# place of the platform's 2 ohms a cut (run correlation-1).
set corner(cap_scale) {slow 1.12 typical 1.0 fast 0.88}
set route(via_resistance) lef

# Placement repair. In run enable-records-1 the routed
# four-channel core missed setup by 0.57 ns at slow on a path from the host
# writer into u_host_buffer0's data registers, through nets of 0.14 to
# 0.24 pF driven by size-1 cells at 0.9 to 1.2 ns of slew. Repair holds every
# net to a tenth of the 8.51 ns period, in place of the kit's 2.5 ns, and
# may not use the size-1 buffer and inverter, as on the fast grade.
set placement(max_slew_ns) 0.85
set placement(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_buf_1 sg13g2_inv_1}

# Routing repair margins. The scaling above already holds sign-off's
# heavier slow wires, so the margins cover only detailed routes that run
# longer than their global routes.
set route(slew_margin_pct) 10
set route(cap_margin_pct) 15

# ECO stage slew margin. The nets that the ECO's own repair splits are
# estimated, not extracted, and in run enable-records-1 one of them came out
# of detailed routing at 0.89 ns against the 0.85 ns target above. The ECO
# repairs to 20% under the target, as on the fast grade.
set eco(slew_margin_pct) 20

# ECO stage: hold repaired again on the extracted wires, to 50 ps, which
# also covers what a block's hold can lose in flat timing at the top
set route(eco_hold_margin_ns) 0.05

# ECO stage: a clock leaf whose far sinks see over 150 ps of slew at slow is
# split behind a buffer at the sinks. A leaf buffer placed two macros away
# from its registers broke the specification's 150 ps at typical on the
# fast grade's trials.
set route(eco_leaf_slew_ns) 0.15
set route(eco_leaf_buffer) sg13g2_buf_8

# finish: every SRAM cell once in the GDS
set finish(merge) each_once

# finish: fill boxes keep the kit's filler space from each other
set finish(fill_spacing) apart

# Metal2 and Metal3 fill. With the engine mends the cells start near 58% of
# the core, where the six-channel boxes left these layers under the kit's
# 35% of global density; smaller boxes fill the narrow room between wires
# (run engine-mends-1).
set finish(fill_Metal2) {10 0.42 {2.0 5.0 0.42} {1.0 5.0 0.42} {5.0 2.0 0.42} {5.0 1.0 0.42} {2.0 2.0 0.42} {1.0 3.0 0.42} {3.0 1.0 0.42} {1.0 2.0 0.42} {2.0 1.0 0.42} {1.0 1.5 0.42} {1.5 1.0 0.42} {1.0 1.0 0.42}}
set finish(fill_Metal3) {30 0.42 {5.0 2.0 0.42} {2.0 5.0 0.42} {5.0 1.0 0.42} {1.0 5.0 0.42} {2.0 2.0 0.42} {3.0 1.0 0.42} {1.0 3.0 0.42} {2.0 1.0 0.42} {1.0 2.0 0.42} {1.5 1.0 0.42} {1.0 1.5 0.42} {1.0 1.0 0.42}}

# SRAM clock lead range of the own skew check, as on the fast grade. The
# clock tree stage aims every lead at 0.8 to 1.5 ns on estimated wires, and
# routing took release 1.7's host buffers to 1.656 and 1.687 ns at slow. The
# upper end guards the capture registers' hold from DOUT at fast and the
# macros' input setup at slow, which the sign-off of 1.7's core met with
# +0.095 ns of hold and +0.707 ns of setup over the whole core, and which
# have more time at 8.51 ns than at the fast grade's 7.636 ns.
set skew(sram_lead_window_ns) {0.8 1.8}
