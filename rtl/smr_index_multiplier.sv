// Index engine multiplier

module smr_index_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [43:0] multiplicand,
  input  logic [27:0] multiplier,
  output logic        done,
  output logic [55:0] product
);

  logic [43:0] held_multiplicand;
  logic [27:0] remaining;
  logic [2:0]  steps_left;
  logic        busy;
  logic [47:0] partial;

  // four multiplier bits a cycle, most significant first
  assign partial = held_multiplicand * remaining[27:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_multiplicand <= '0;
      remaining         <= '0;
      steps_left        <= '0;
      busy              <= 1'b0;
      done              <= 1'b0;
      product           <= '0;
    end else if (clear) begin
      steps_left <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        held_multiplicand <= multiplicand;
        remaining         <= multiplier;
        product           <= '0;
        steps_left        <= 3'd7;
        busy              <= 1'b1;
      end else if (busy) begin
        product    <= {product[51:0], 4'd0} + {8'd0, partial};
        remaining  <= {remaining[23:0], 4'd0};
        steps_left <= steps_left - 3'd1;
        if (steps_left == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
