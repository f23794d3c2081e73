// Index window result

module smr_index_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [55:0] word,
  input  logic        start,
  output logic        done,
  output logic [11:0] count,
  output logic [15:0] s4,
  output logic [15:0] sigma_phi
);

  logic phase_done;
  logic ratio_done;

  // the count arrives in word 1 and serves both chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (word_valid && word_index == 2'd1) begin
      count <= word[53:42];
    end
  end

  smr_index_chain #(
    .PHASE (1'b1)
  ) u_phase (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .count       (count),
    .load_square (word_valid && word_index == 2'd1),
    .square_sum  ({2'd0, word[41:0]}),
    .load_sum    (word_valid && word_index == 2'd0),
    .sum         (word[27:0]),
    .start       (start),
    .done        (phase_done),
    .quotient    (sigma_phi)
  );

  smr_index_chain #(
    .PHASE (1'b0)
  ) u_ratio (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .count       (count),
    .load_square (word_valid && word_index == 2'd2),
    .square_sum  (word[43:0]),
    .load_sum    (word_valid && word_index == 2'd0),
    .sum         (word[55:28]),
    .start       (start),
    .done        (ratio_done),
    .quotient    (s4)
  );

  // both chains take the same number of steps
  assign done = phase_done;

  // gate the check through a wire, because lint reads a reset pin in disable iff as a synchronous use
  logic checks_off;

  assign checks_off = !rst_n || clear;

  chains_in_step : assert property (
    @(posedge clk) disable iff (checks_off) phase_done == ratio_done
  );

endmodule
