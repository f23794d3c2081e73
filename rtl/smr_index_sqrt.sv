// Index engine square root

module smr_index_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [57:0] radicand,
  output logic        done,
  output logic [28:0] root
);

  logic [57:0] pending_bits;
  logic [31:0] remainder;
  logic [4:0]  steps_left;
  logic        busy;
  logic [33:0] widened;
  logic [33:0] trial;
  logic        fits;

  // bring down two radicand bits and try a one
  assign widened = {remainder, pending_bits[57:56]};
  assign trial   = {3'd0, root, 2'b01};
  assign fits    = widened >= trial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= '0;
      remainder    <= '0;
      steps_left   <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      root         <= '0;
    end else if (clear) begin
      steps_left <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pending_bits <= radicand;
        remainder    <= '0;
        root         <= '0;
        steps_left   <= 5'd29;
        busy         <= 1'b1;
      end else if (busy) begin
        // remainder stays below 2 * root + 1, so 32 bits hold it
        remainder    <= fits ? 32'(widened - trial) : widened[31:0];
        root         <= {root[27:0], fits};
        pending_bits <= {pending_bits[55:0], 2'b00};
        steps_left   <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
