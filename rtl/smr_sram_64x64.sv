// Index sums SRAM, 64x64

module smr_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        m0_req,
  input  logic        m0_we,
  input  logic [5:0]  m0_addr,
  input  logic [63:0] m0_wdata,

  input  logic        m1_req,
  output logic        m1_gnt,
  input  logic        m1_we,
  input  logic [5:0]  m1_addr,
  input  logic [63:0] m1_wdata,

  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;
  localparam int ADDR_BITS = 6;

  logic                 macro_men;
  logic                 macro_wen;
  logic                 macro_ren;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_din;
  logic [WIDTH-1:0]     macro_dout;
  logic                 macro_bist_en;
  logic                 macro_bist_men;
  logic                 macro_bist_wen;
  logic                 macro_bist_ren;
  logic [ADDR_BITS-1:0] macro_bist_addr;
  logic [WIDTH-1:0]     macro_bist_din;

  // arbitrate, m0 first
  logic bist_owned;
  logic request;
  logic write;

  assign m1_gnt = m1_req & ~m0_req;
  assign write = m0_req ? m0_we : m1_we;

  // drop functional requests while the BIST owns the macro
  assign bist_owned = bist_en | macro_bist_en;
  assign request = (m0_req | m1_req) & ~bist_owned;

  // load the launch registers, which drive the macro pins directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_men <= request;
      macro_wen <= request & write;
      macro_ren <= request & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      macro_addr <= m0_req ? m0_addr : m1_addr;
      macro_din  <= m0_req ? m0_wdata : m1_wdata;
    end
  end

  // capture DOUT every cycle
  // Nothing may sit between DOUT and this register, so it has no enable and
  // holds the last read until the next one.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // BIST collar on the macro's BIST pins
  smr_mbist_collar #(
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .capture     (rdata),
    .macro_en    (macro_bist_en),
    .macro_men   (macro_bist_men),
    .macro_wen   (macro_bist_wen),
    .macro_ren   (macro_bist_ren),
    .macro_addr  (macro_bist_addr),
    .macro_din   (macro_bist_din),
    .fail        (bist_fail)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // keep both ports idle in the cycles before and after A_BIST_EN changes
  /* verilator lint_off SYNCASYNCNET */
  property bist_switch_idle;
    @(posedge clk) disable iff (!rst_n)
      $changed(macro_bist_en) |-> !$past(macro_men) && !$past(macro_bist_men) && !macro_men && !macro_bist_men;
  endproperty

  bist_switch_idle_check : assert property (bist_switch_idle);
  /* verilator lint_on SYNCASYNCNET */

endmodule
