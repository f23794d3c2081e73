// Index engine divider

module smr_index_divider #(
  parameter int DIVIDEND_BITS = 46,
  parameter int DIVISOR_BITS  = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [15:0]              quotient
);

  localparam int WIDTH = DIVISOR_BITS + 16;

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] shifted_divisor;
  logic [4:0]       steps_left;
  logic             overflow;
  logic [WIDTH-1:0] difference;
  logic             fits;
  logic             busy;

  // a quotient of 17 bits or more reads as all ones
  assign overflow = {{(WIDTH-DIVIDEND_BITS){1'b0}}, dividend} >= {divisor, 16'd0};

  assign difference = remainder - shifted_divisor;
  assign fits       = remainder >= shifted_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder       <= '0;
      shifted_divisor <= '0;
      steps_left      <= '0;
      busy            <= 1'b0;
      done            <= 1'b0;
      quotient        <= '0;
    end else if (clear) begin
      steps_left <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;

      // load, or answer at once on overflow
      if (start) begin
        remainder       <= {{(WIDTH-DIVIDEND_BITS){1'b0}}, dividend};
        shifted_divisor <= {1'b0, divisor, 15'd0};
        quotient        <= overflow ? 16'hFFFF : 16'd0;
        steps_left      <= overflow ? 5'd0 : 5'd16;
        busy            <= !overflow;
        done            <= overflow;
      end else if (busy) begin
        // restoring step, one quotient bit a cycle
        if (fits) begin
          remainder <= difference;
        end
        quotient        <= {quotient[14:0], fits};
        shifted_divisor <= shifted_divisor >> 1;
        steps_left      <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
