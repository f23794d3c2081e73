// MBIST collar

module smr_mbist_collar #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  input  logic [WIDTH-1:0]     capture,

  output logic                 macro_en,
  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_din,
  output logic                 fail
);

  logic in_range;
  logic read_valid;
  logic data_bit;

  // suppress addresses beyond the macro, and their compares
  if (ADDR_BITS < 9) begin : g_partial
    logic read_output;
    logic read_captured;

    assign in_range = (bist_addr[8:ADDR_BITS] == '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_output   <= 1'b0;
        read_captured <= 1'b0;
      end else begin
        read_output   <= macro_men & macro_ren;
        read_captured <= read_output;
      end
    end

    assign read_valid = read_captured;
  end else begin : g_full
    assign in_range = 1'b1;
    assign read_valid = 1'b1;
  end

  // drive the BIST pins from own registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_en  <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_en  <= bist_en;
      macro_men <= bist_men & in_range;
      macro_wen <= bist_wen;
      macro_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= bist_addr[ADDR_BITS-1:0];
    data_bit   <= bist_data;
  end

  // One register holds the solid background for every data pin.
  assign macro_din = {WIDTH{data_bit}};

  // compare the capture register, keep a sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && read_valid && (capture != {WIDTH{bist_expect}})) begin
      fail <= 1'b1;
    end
  end

endmodule
