// Jamnagar-SMR core partition

module smr_core
  import smr_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic       smp_clk,
  input  logic [1:0] smp_l1_i,
  input  logic [1:0] smp_l1_q,
  input  logic [1:0] smp_l2_i,
  input  logic [1:0] smp_l2_q,
  input  logic [1:0] smp_l5_i,
  input  logic [1:0] smp_l5_q,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  output logic       irq,
  input  logic       pps,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  output logic       bist_done,
  output logic       bist_fail,
  input  logic       test_spare
);

  localparam int N = NUM_CHANNELS;

  // clocks and resets
  logic clk;
  logic smp_clk_int;
  logic sck;
  logic sck_n;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_frame_n;
  logic rst_chip_sck_n;
  logic smp_hold;

  smr_clock_reset u_clock_reset (
    .clk_core_in    (clk_core),
    .smp_clk_in     (smp_clk),
    .spi_sck_in     (spi_sck),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_cs_n       (spi_cs_n),
    .smp_hold       (smp_hold),
    .clk_core       (clk),
    .smp_clk        (smp_clk_int),
    .spi_sck        (sck),
    .spi_sck_n      (sck_n),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n)
  );

  // register outputs
  logic        rx_reset_bit;
  logic        smp_reset_bit;
  logic        rx_reset;
  logic        loop_open;
  logic        aiding_en;
  logic        test_window_en;
  logic [11:0] dump_samples;
  logic [7:0]  record_dumps;
  logic [11:0] window_records;
  logic [31:0] if_word [NUM_BANDS];
  logic [31:0] loop_config0;
  logic [31:0] loop_config1;
  logic        capture_en;
  logic [1:0]  capture_band;
  logic [2:0]  capture_channel;
  logic        record_en;
  logic        buffer_release;
  logic        bist_start;

  // sample FIFOs
  logic [3:0] smp_data  [NUM_BANDS];
  logic [3:0] fifo_data [NUM_BANDS];
  logic       fifo_empty [NUM_BANDS];
  logic       fifo_pop   [NUM_BANDS];
  logic       fifo_overflow [NUM_BANDS];

  assign smp_data[BAND_L1] = {smp_l1_i, smp_l1_q};
  assign smp_data[BAND_L2] = {smp_l2_i, smp_l2_q};
  assign smp_data[BAND_L5] = {smp_l5_i, smp_l5_q};

  // correlator engine ports
  logic [31:0]           sample_count [NUM_BANDS];
  logic                  engine_busy  [NUM_BANDS];
  logic                  setup_we     [NUM_BANDS];
  logic [2:0]            setup_channel;
  logic [2:0]            setup_field;
  logic [31:0]           setup_wdata;
  logic [2:0]            setup_rd_channel;
  logic [2:0]            setup_rd_field;
  logic [31:0]           setup_rdata  [NUM_BANDS];
  logic [N-1:0]          channel_enabled [NUM_BANDS];
  logic [N-1:0]          enable_rise  [NUM_BANDS];
  logic                  nco_we       [NUM_BANDS];
  logic [2:0]            nco_channel  [NUM_BANDS];
  logic                  nco_carrier_we [NUM_BANDS];
  logic [31:0]           nco_carrier  [NUM_BANDS];
  logic                  nco_code_we  [NUM_BANDS];
  logic [31:0]           nco_code     [NUM_BANDS];
  logic [N-1:0]          dump_valid   [NUM_BANDS];
  logic                  dump_read    [NUM_BANDS];
  logic [2:0]            dump_channel [NUM_BANDS];
  logic [DUMP_RECORD_BITS-1:0] dump_record [NUM_BANDS];
  logic [N-1:0]          dump_overrun [NUM_BANDS];
  logic [N-1:0]          overrun_clear [NUM_BANDS];

  // history SRAM ports
  logic        hist_req   [NUM_BANDS];
  logic        hist_we    [NUM_BANDS];
  logic [8:0]  hist_addr  [NUM_BANDS];
  logic [31:0] hist_wdata [NUM_BANDS];
  logic [31:0] hist_rdata [NUM_BANDS];

  // loop state SRAM, loop engine first, index engine when free
  logic        ls_loop_req;
  logic        ls_loop_we;
  logic [7:0]  ls_loop_addr;
  logic [63:0] ls_loop_wdata;
  logic        ls_index_req;
  logic        ls_index_gnt;
  logic        ls_index_we;
  logic [7:0]  ls_index_addr;
  logic [63:0] ls_index_wdata;
  logic [63:0] ls_rdata;

  // index sums SRAM
  logic        is_req;
  logic        is_we;
  logic [5:0]  is_addr;
  logic [63:0] is_wdata;
  logic [63:0] is_rdata;

  // host buffers, host writer first, SPI reads when free
  logic        hb_write_req   [2];
  logic [8:0]  hb_write_addr;
  logic [31:0] hb_write_data;
  logic        hb_read_req    [2];
  logic        hb_read_gnt    [2];
  logic [8:0]  hb_read_addr;
  logic [31:0] hb_rdata       [2];

  // loop engine reports
  logic        report_valid;
  logic [1:0]  report_band;
  logic [2:0]  report_channel;
  logic [15:0] report_prompt_i;
  logic [15:0] report_prompt_q;
  logic        record_valid;
  logic [1:0]  record_band;
  logic [2:0]  record_channel;
  logic [31:0] record_phase;
  logic [31:0] record_intensity;
  logic [N-1:0] lock_flags [NUM_BANDS];
  logic [N-1:0] fade_flags [NUM_BANDS];
  logic [7:0]  fade_switch_last;
  logic [7:0]  fade_switch_max;

  // index engine results
  logic        result_valid;
  logic [1:0]  result_band;
  logic [2:0]  result_channel;
  logic [15:0] result_s4;
  logic [15:0] result_sigma_phi;
  logic [11:0] result_count;
  logic        window_done;
  logic [15:0] window_count;
  logic        pps_edge;

  // host writer status
  logic        buffer_host_index;
  logic        buffer_host_held;
  logic [9:0]  buffer_fill;
  logic [15:0] records_dropped;
  logic        buffer_swap_event;
  logic        record_drop_event;

  // MBIST broadcast and results
  logic        bist_busy;
  logic        bist_done_flag;
  logic        bist_fail_flag;
  logic [6:0]  bist_macro_fail;
  logic [15:0] bist_cycles;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;

  // SPI register bus, core side
  logic        bus_req;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        spi_late_event;

  // receiver reset, also held by a BIST run
  assign rx_reset = rx_reset_bit | bist_busy;

  // sample reset follows the receiver reset, so no stale sample is replayed
  assign smp_hold = smp_reset_bit | rx_reset;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    smr_sample_fifo u_fifo (
      .smp_clk   (smp_clk_int),
      .smp_rst_n (rst_smp_n),
      .smp_data  (smp_data[b]),
      .clk       (clk),
      .rst_n     (rst_core_n),
      .clear     (smp_hold),
      .pop       (fifo_pop[b]),
      .empty     (fifo_empty[b]),
      .data      (fifo_data[b]),
      .overflow  (fifo_overflow[b])
    );

    smr_corr_engine #(
      .BAND         (b),
      .NUM_CHANNELS (N)
    ) u_engine (
      .clk              (clk),
      .rst_n            (rst_core_n),
      .rx_reset         (rx_reset),
      .scan_en          (scan_en),
      .fifo_empty       (fifo_empty[b]),
      .fifo_data        (fifo_data[b]),
      .fifo_pop         (fifo_pop[b]),
      .sample_count     (sample_count[b]),
      .busy             (engine_busy[b]),
      .test_window_en   (test_window_en),
      .dump_samples     (dump_samples),
      .setup_we         (setup_we[b]),
      .setup_channel    (setup_channel),
      .setup_field      (setup_field),
      .setup_wdata      (setup_wdata),
      .setup_rd_channel (setup_rd_channel),
      .setup_rd_field   (setup_rd_field),
      .setup_rdata      (setup_rdata[b]),
      .channel_enabled  (channel_enabled[b]),
      .enable_rise      (enable_rise[b]),
      .nco_we           (nco_we[b]),
      .nco_channel      (nco_channel[b]),
      .nco_carrier_we   (nco_carrier_we[b]),
      .nco_carrier      (nco_carrier[b]),
      .nco_code_we      (nco_code_we[b]),
      .nco_code         (nco_code[b]),
      .dump_valid       (dump_valid[b]),
      .dump_read        (dump_read[b]),
      .dump_channel     (dump_channel[b]),
      .dump_record      (dump_record[b]),
      .dump_overrun     (dump_overrun[b]),
      .overrun_clear    (overrun_clear[b])
    );
  end

  smr_loop_engine #(
    .NUM_CHANNELS (N)
  ) u_loop_engine (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rx_reset         (rx_reset),
    .loop_open        (loop_open),
    .aiding_en        (aiding_en),
    .if_word          (if_word),
    .loop_config0     (loop_config0),
    .loop_config1     (loop_config1),
    .test_window_en   (test_window_en),
    .dump_samples     (dump_samples),
    .record_dumps     (record_dumps),
    .dump_valid       (dump_valid),
    .dump_read        (dump_read),
    .dump_channel     (dump_channel),
    .dump_record      (dump_record),
    .channel_enabled  (channel_enabled),
    .enable_rise      (enable_rise),
    .nco_we           (nco_we),
    .nco_channel      (nco_channel),
    .nco_carrier_we   (nco_carrier_we),
    .nco_carrier      (nco_carrier),
    .nco_code_we      (nco_code_we),
    .nco_code         (nco_code),
    .hist_req         (hist_req),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_rdata       (hist_rdata),
    .ls_req           (ls_loop_req),
    .ls_we            (ls_loop_we),
    .ls_addr          (ls_loop_addr),
    .ls_wdata         (ls_loop_wdata),
    .ls_rdata         (ls_rdata),
    .report_valid     (report_valid),
    .report_band      (report_band),
    .report_channel   (report_channel),
    .report_prompt_i  (report_prompt_i),
    .report_prompt_q  (report_prompt_q),
    .record_valid     (record_valid),
    .record_band      (record_band),
    .record_channel   (record_channel),
    .record_phase     (record_phase),
    .record_intensity (record_intensity),
    .lock_flags       (lock_flags),
    .fade_flags       (fade_flags),
    .fade_switch_last (fade_switch_last),
    .fade_switch_max  (fade_switch_max)
  );

  smr_index_engine #(
    .NUM_CHANNELS (N)
  ) u_index_engine (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rx_reset         (rx_reset),
    .test_window_en   (test_window_en),
    .window_records   (window_records),
    .pps              (pps),
    .pps_edge         (pps_edge),
    .enable_rise      (enable_rise),
    .record_valid     (record_valid),
    .record_band      (record_band),
    .record_channel   (record_channel),
    .record_phase     (record_phase),
    .record_intensity (record_intensity),
    .ls_req           (ls_index_req),
    .ls_gnt           (ls_index_gnt),
    .ls_we            (ls_index_we),
    .ls_addr          (ls_index_addr),
    .ls_wdata         (ls_index_wdata),
    .ls_rdata         (ls_rdata),
    .is_req           (is_req),
    .is_we            (is_we),
    .is_addr          (is_addr),
    .is_wdata         (is_wdata),
    .is_rdata         (is_rdata),
    .result_valid     (result_valid),
    .result_band      (result_band),
    .result_channel   (result_channel),
    .result_s4        (result_s4),
    .result_sigma_phi (result_sigma_phi),
    .result_count     (result_count),
    .window_done      (window_done),
    .window_count     (window_count)
  );

  smr_host_writer u_host_writer (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rx_reset          (rx_reset),
    .record_en         (record_en),
    .capture_en        (capture_en),
    .capture_band      (capture_band),
    .capture_channel   (capture_channel),
    .report_valid      (report_valid),
    .report_band       (report_band),
    .report_channel    (report_channel),
    .report_prompt_i   (report_prompt_i),
    .report_prompt_q   (report_prompt_q),
    .record_valid      (record_valid),
    .record_band       (record_band),
    .record_channel    (record_channel),
    .record_phase      (record_phase),
    .record_intensity  (record_intensity),
    .result_valid      (result_valid),
    .result_band       (result_band),
    .result_channel    (result_channel),
    .result_s4         (result_s4),
    .result_sigma_phi  (result_sigma_phi),
    .result_count      (result_count),
    .window_count      (window_count),
    .buffer_release    (buffer_release),
    .hb_write_req      (hb_write_req),
    .hb_write_addr     (hb_write_addr),
    .hb_write_data     (hb_write_data),
    .buffer_host_index (buffer_host_index),
    .buffer_host_held  (buffer_host_held),
    .buffer_fill       (buffer_fill),
    .records_dropped   (records_dropped),
    .buffer_swap_event (buffer_swap_event),
    .record_drop_event (record_drop_event)
  );

  smr_spi_slave u_spi_slave (
    .sck            (sck),
    .sck_n          (sck_n),
    .rst_frame_n    (rst_frame_n),
    .rst_chip_sck_n (rst_chip_sck_n),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_miso_oe    (spi_miso_oe),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .late_event     (spi_late_event)
  );

  smr_regs #(
    .NUM_CHANNELS (N)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .spi_late_event    (spi_late_event),
    .rx_reset_bit      (rx_reset_bit),
    .smp_reset_bit     (smp_reset_bit),
    .rx_reset          (rx_reset),
    .loop_open         (loop_open),
    .aiding_en         (aiding_en),
    .test_window_en    (test_window_en),
    .dump_samples      (dump_samples),
    .record_dumps      (record_dumps),
    .window_records    (window_records),
    .if_word           (if_word),
    .loop_config0      (loop_config0),
    .loop_config1      (loop_config1),
    .capture_en        (capture_en),
    .capture_band      (capture_band),
    .capture_channel   (capture_channel),
    .record_en         (record_en),
    .buffer_release    (buffer_release),
    .setup_we          (setup_we),
    .setup_channel     (setup_channel),
    .setup_field       (setup_field),
    .setup_wdata       (setup_wdata),
    .setup_rd_channel  (setup_rd_channel),
    .setup_rd_field    (setup_rd_field),
    .setup_rdata       (setup_rdata),
    .sample_count      (sample_count[BAND_L1]),
    .engine_busy       (engine_busy[BAND_L1]),
    .pps_edge          (pps_edge),
    .fifo_overflow     (fifo_overflow),
    .dump_overrun      (dump_overrun),
    .overrun_clear     (overrun_clear),
    .lock_flags        (lock_flags),
    .fade_flags        (fade_flags),
    .fade_switch_last  (fade_switch_last),
    .fade_switch_max   (fade_switch_max),
    .window_done       (window_done),
    .window_count      (window_count),
    .buffer_host_index (buffer_host_index),
    .buffer_host_held  (buffer_host_held),
    .buffer_fill       (buffer_fill),
    .records_dropped   (records_dropped),
    .buffer_swap_event (buffer_swap_event),
    .record_drop_event (record_drop_event),
    .hb_read_req       (hb_read_req),
    .hb_read_gnt       (hb_read_gnt),
    .hb_read_addr      (hb_read_addr),
    .hb_rdata          (hb_rdata),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done_flag),
    .bist_fail         (bist_fail_flag),
    .bist_macro_fail   (bist_macro_fail),
    .bist_cycles       (bist_cycles),
    .test_spare        (test_spare),
    .irq               (irq)
  );

  // MBIST sequencer, one collar in each SRAM wrapper
  logic [6:0] collar_fail;

  smr_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done_flag),
    .fail        (bist_fail_flag),
    .macro_fail  (bist_macro_fail),
    .cycles      (bist_cycles),
    .collar_fail (collar_fail),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  assign bist_done = bist_done_flag;
  assign bist_fail = bist_fail_flag;

  // SRAMs
  smr_sram_512x32 u_history_l1 (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (hist_req[BAND_L1]), .m0_we (hist_we[BAND_L1]), .m0_addr (hist_addr[BAND_L1]), .m0_wdata (hist_wdata[BAND_L1]),
    .m1_req (1'b0), .m1_gnt (), .m1_we (1'b0), .m1_addr (9'd0), .m1_wdata (32'd0),
    .rdata (hist_rdata[BAND_L1]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[0])
  );

  smr_sram_512x32 u_history_l2 (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (hist_req[BAND_L2]), .m0_we (hist_we[BAND_L2]), .m0_addr (hist_addr[BAND_L2]), .m0_wdata (hist_wdata[BAND_L2]),
    .m1_req (1'b0), .m1_gnt (), .m1_we (1'b0), .m1_addr (9'd0), .m1_wdata (32'd0),
    .rdata (hist_rdata[BAND_L2]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[1])
  );

  smr_sram_512x32 u_history_l5 (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (hist_req[BAND_L5]), .m0_we (hist_we[BAND_L5]), .m0_addr (hist_addr[BAND_L5]), .m0_wdata (hist_wdata[BAND_L5]),
    .m1_req (1'b0), .m1_gnt (), .m1_we (1'b0), .m1_addr (9'd0), .m1_wdata (32'd0),
    .rdata (hist_rdata[BAND_L5]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[2])
  );

  smr_sram_512x32 u_host_buffer0 (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (hb_write_req[0]), .m0_we (1'b1), .m0_addr (hb_write_addr), .m0_wdata (hb_write_data),
    .m1_req (hb_read_req[0]), .m1_gnt (hb_read_gnt[0]), .m1_we (1'b0), .m1_addr (hb_read_addr), .m1_wdata (32'd0),
    .rdata (hb_rdata[0]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[3])
  );

  smr_sram_512x32 u_host_buffer1 (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (hb_write_req[1]), .m0_we (1'b1), .m0_addr (hb_write_addr), .m0_wdata (hb_write_data),
    .m1_req (hb_read_req[1]), .m1_gnt (hb_read_gnt[1]), .m1_we (1'b0), .m1_addr (hb_read_addr), .m1_wdata (32'd0),
    .rdata (hb_rdata[1]),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[4])
  );

  smr_sram_256x64 u_loop_state (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (ls_loop_req), .m0_we (ls_loop_we), .m0_addr (ls_loop_addr), .m0_wdata (ls_loop_wdata),
    .m1_req (ls_index_req), .m1_gnt (ls_index_gnt), .m1_we (ls_index_we), .m1_addr (ls_index_addr), .m1_wdata (ls_index_wdata),
    .rdata (ls_rdata),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[5])
  );

  smr_sram_64x64 u_index_sums (
    .clk (clk), .rst_n (rst_core_n),
    .m0_req (is_req), .m0_we (is_we), .m0_addr (is_addr), .m0_wdata (is_wdata),
    .m1_req (1'b0), .m1_gnt (), .m1_we (1'b0), .m1_addr (6'd0), .m1_wdata (64'd0),
    .rdata (is_rdata),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (collar_fail[6])
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule
