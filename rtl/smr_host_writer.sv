// Host buffer writer

module smr_host_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_reset,
  input  logic        record_en,
  input  logic        capture_en,
  input  logic [1:0]  capture_band,
  input  logic [2:0]  capture_channel,

  input  logic        report_valid,
  input  logic [1:0]  report_band,
  input  logic [2:0]  report_channel,
  input  logic [15:0] report_prompt_i,
  input  logic [15:0] report_prompt_q,

  input  logic        record_valid,
  input  logic [1:0]  record_band,
  input  logic [2:0]  record_channel,
  input  logic [31:0] record_phase,
  input  logic [31:0] record_intensity,

  input  logic        result_valid,
  input  logic [1:0]  result_band,
  input  logic [2:0]  result_channel,
  input  logic [15:0] result_s4,
  input  logic [15:0] result_sigma_phi,
  input  logic [11:0] result_count,
  input  logic [15:0] window_count,

  input  logic        buffer_release,
  output logic        hb_write_req [2],
  output logic [8:0]  hb_write_addr,
  output logic [31:0] hb_write_data,
  output logic        buffer_host_index,
  output logic        buffer_host_held,
  output logic [9:0]  buffer_fill,
  output logic [15:0] records_dropped,
  output logic        buffer_swap_event,
  output logic        record_drop_event
);

  localparam int DEPTH = 4;
  localparam logic [3:0] TYPE_RECORD  = 4'd1;
  localparam logic [3:0] TYPE_CAPTURE = 4'd2;
  localparam logic [3:0] TYPE_RESULT  = 4'd3;

  // queued record: type, band, channel and two payload words
  logic [3:0]  queue_type    [DEPTH];
  logic [1:0]  queue_band    [DEPTH];
  logic [2:0]  queue_channel [DEPTH];
  logic [31:0] queue_first   [DEPTH];
  logic [31:0] queue_second  [DEPTH];
  logic [1:0]  queue_read;
  logic [2:0]  queue_used;

  logic        capture_hit;
  logic        record_hit;
  logic [2:0]  offered;
  logic [2:0]  accepted;
  logic [1:0]  drops;
  logic        pop;

  logic        fill_index;
  logic [7:0]  fill_records;
  logic [1:0]  word;
  logic        writing;
  logic [15:0] sequence_number;
  logic        buffer_full;

  assign record_hit  = record_valid && record_en;
  assign capture_hit = report_valid && capture_en && report_band == capture_band
                    && report_channel == capture_channel;

  // take results first, then records, then captures, while there is room
  always_comb begin
    logic [2:0] room;
    room     = 3'(DEPTH) - queue_used + 3'(pop);
    offered  = {capture_hit, record_hit, result_valid};
    accepted = '0;
    drops    = '0;
    for (int k = 0; k < 3; k++) begin
      if (offered[k]) begin
        if (room != '0) begin
          accepted[k] = 1'b1;
          room        = room - 3'd1;
        end else begin
          drops = drops + 2'd1;
        end
      end
    end
    if (rx_reset) begin
      accepted = '0;
      drops    = '0;
    end
  end

  assign buffer_full = fill_records == 8'd128;
  assign pop         = writing && word == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_used <= '0;
    end else if (rx_reset) begin
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      queue_read <= queue_read + 2'(pop);
      queue_used <= queue_used - 3'(pop) + 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]);
    end
  end

  // write accepted entries behind the ones already queued
  always_ff @(posedge clk) begin
    logic [1:0] slot;
    slot = queue_read + 2'(queue_used);
    if (accepted[0]) begin
      queue_type[slot]    <= TYPE_RESULT;
      queue_band[slot]    <= result_band;
      queue_channel[slot] <= result_channel;
      queue_first[slot]   <= {result_s4, result_sigma_phi};
      queue_second[slot]  <= {4'd0, result_count, window_count};
      slot = slot + 2'd1;
    end
    if (accepted[1]) begin
      queue_type[slot]    <= TYPE_RECORD;
      queue_band[slot]    <= record_band;
      queue_channel[slot] <= record_channel;
      queue_first[slot]   <= record_phase;
      queue_second[slot]  <= record_intensity;
      slot = slot + 2'd1;
    end
    if (accepted[2]) begin
      queue_type[slot]    <= TYPE_CAPTURE;
      queue_band[slot]    <= report_band;
      queue_channel[slot] <= report_channel;
      queue_first[slot]   <= {report_prompt_i, report_prompt_q};
      queue_second[slot]  <= '0;
    end
  end

  // four words of the oldest entry, one a cycle
  always_comb begin
    hb_write_addr = {fill_records[6:0], word};
    case (word)
      2'd0: hb_write_data = {queue_type[queue_read], queue_band[queue_read], queue_channel[queue_read],
                             7'd0, sequence_number};
      2'd1: hb_write_data = queue_first[queue_read];
      2'd2: hb_write_data = queue_second[queue_read];
      default: hb_write_data = '0;
    endcase
    hb_write_req[0] = writing && !fill_index;
    hb_write_req[1] = writing && fill_index;
  end

  assign writing = queue_used != '0 && !buffer_full && !rx_reset;
  assign buffer_host_index = !fill_index;
  assign buffer_fill = {fill_records[7:0], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index        <= 1'b0;
      fill_records      <= '0;
      word              <= '0;
      sequence_number   <= '0;
      buffer_host_held  <= 1'b0;
      buffer_swap_event <= 1'b0;
      records_dropped   <= '0;
      record_drop_event <= 1'b0;
    end else if (rx_reset) begin
      fill_index        <= 1'b0;
      fill_records      <= '0;
      word              <= '0;
      sequence_number   <= '0;
      buffer_host_held  <= 1'b0;
      buffer_swap_event <= 1'b0;
      records_dropped   <= '0;
      record_drop_event <= 1'b0;
    end else begin
      buffer_swap_event <= 1'b0;

      if (writing) begin
        word <= word + 2'd1;
        if (word == 2'd3) begin
          fill_records    <= fill_records + 8'd1;
          sequence_number <= sequence_number + 16'd1;
        end
      end

      // hand over a full buffer once the host has let go of the other
      if (buffer_release) begin
        buffer_host_held <= 1'b0;
      end
      if (buffer_full && !buffer_host_held) begin
        fill_index        <= !fill_index;
        fill_records      <= '0;
        buffer_host_held  <= 1'b1;
        buffer_swap_event <= 1'b1;
      end

      // count drops, saturating
      record_drop_event <= drops != '0;
      if (drops != '0) begin
        records_dropped <= (records_dropped > 16'hFFFF - 16'(drops)) ? 16'hFFFF : records_dropped + 16'(drops);
      end
    end
  end

endmodule
