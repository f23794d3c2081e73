# Chip pad order

# Each side is listed from the corner that starts it: west and east from the
# south, north and south from the west. Supply pads are spread so that no two
# abut, and the partition's pins lie in the same order on its edges.

set pads(west) {
  u_pad_iovss_west
  u_pad_smp_l1_i_0 u_pad_smp_l1_i_1 u_pad_smp_l1_q_0
  u_pad_vdd_west
  u_pad_smp_l1_q_1 u_pad_smp_l2_i_0 u_pad_smp_l2_i_1
  u_pad_smp_clk
  u_pad_smp_l2_q_0 u_pad_smp_l2_q_1 u_pad_smp_l5_i_0
  u_pad_vss_west
  u_pad_smp_l5_i_1 u_pad_smp_l5_q_0 u_pad_smp_l5_q_1
  u_pad_iovdd_west
}

set pads(north) {
  u_pad_iovdd_north
  u_pad_test_mode u_pad_scan_en u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_test_spare
  u_pad_vdd_north
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2
  u_pad_vss_north
  u_pad_scan_out_3 u_pad_bist_done u_pad_bist_fail
  u_pad_iovss_north
}

set pads(east) {
  u_pad_iovss_east_0 u_pad_vdd_east_0
  u_pad_spi_sck
  u_pad_vss_east_0
  u_pad_spi_cs_n
  u_pad_iovdd_east_0
  u_pad_spi_mosi
  u_pad_iovss_east_1
  u_pad_spi_miso
  u_pad_vdd_east_1
  u_pad_irq
  u_pad_vss_east_1
  u_pad_pps
  u_pad_iovdd_east_1
}

set pads(south) {
  u_pad_vdd_south_0 u_pad_iovss_south u_pad_vss_south_0
  u_pad_clk_core u_pad_rst_n
  u_pad_vdd_south_1 u_pad_iovdd_south u_pad_vss_south_1
}
