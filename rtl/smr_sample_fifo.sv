// Sample FIFO

module smr_sample_fifo (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic [3:0] smp_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       pop,
  output logic       empty,
  output logic [3:0] data,
  output logic       overflow
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  logic [3:0]              sample;
  logic [3:0]              store [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_smp;
  logic                    full;
  logic                    dropped;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    hold;

  // capture the sample pins
  always_ff @(posedge smp_clk) begin
    sample <= smp_data;
  end

  // bring the read pointer into the sample domain
  smr_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign full = (write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]});

  // write every edge, or drop the sample and flag it
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      dropped      <= 1'b0;
    end else if (full) begin
      dropped      <= 1'b1;
    end else begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (!full) begin
      store[write_binary[2:0]] <= sample;
    end
  end

  // bring the write pointer and the drop flag into the core domain
  smr_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  smr_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dropped),
    .q     (overflow)
  );

  // register the clear, so empty depends on local flops only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= clear;
    end
  end

  // read first word through, advance on pop
  // The clear also resets the write side at once, so after a clear of at
  // least 3 cycles the synchronized write pointer is zero when hold falls
  // and no old sample is seen again.
  assign empty = hold | (read_gray == write_gray_core);
  assign data = store[read_binary[2:0]];
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (hold) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule
