// Index spread, root and quotient

module smr_index_chain #(
  parameter bit PHASE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [11:0] count,
  input  logic        load_square,
  input  logic [43:0] square_sum,
  input  logic        load_sum,
  input  logic [27:0] sum,
  input  logic        start,
  output logic        done,
  output logic [15:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    SQUARE,
    ROOT,
    LOAD,
    DIVIDE
  } step_t;

  step_t       step;
  logic [4:0]  steps_left;
  logic [55:0] high;
  logic [27:0] low;
  logic [43:0] operand;
  logic [28:0] root;
  logic [27:0] divisor;
  logic        saturated;

  logic [55:0] adder_a;
  logic [55:0] adder_b;
  logic        adder_subtract;
  logic [56:0] adder_sum;
  logic        fits;

  logic [3:0]  count_bit;
  logic [15:0] count_bits;
  logic [27:0] magnitude;
  logic [1:0]  pair;
  logic [33:0] widened;
  logic [27:0] divisor_used;
  logic [28:0] dividend_top;
  logic [15:0] dividend_low;

  // steps_left runs from 12 to 1 while scaling
  assign count_bit  = 4'(steps_left - 5'd1);
  assign count_bits = 16'(count);

  // phase sums are signed, ratio sums are not
  assign magnitude = (PHASE && sum[27]) ? 28'(-sum) : sum;

  // the radicand is 16 A for phase and A for intensity, taken two bits at a time from the top
  assign pair = PHASE ? high[25:24] : high[29:28];

  assign widened      = {operand[31:0], pair};
  assign divisor_used = PHASE ? 28'(count) : divisor;

  // the quotient of phase is root / n, that of intensity is root * 2^14 / sum(ratio)
  assign dividend_top = PHASE ? 29'(root[28:16]) : 29'(root[28:2]);
  assign dividend_low = PHASE ? root[15:0] : {root[1:0], 14'd0};

  // select the operands of the one adder
  always_comb begin
    adder_a        = '0;
    adder_b        = '0;
    adder_subtract = 1'b1;
    case (step)
      SCALE: begin
        adder_a        = {high[54:0], 1'b0};
        adder_b        = count_bits[count_bit] ? 56'(operand) : 56'd0;
        adder_subtract = 1'b0;
      end
      SQUARE: begin
        adder_a = high;
        adder_b = 56'(operand);
      end
      ROOT: begin
        adder_a = 56'(widened);
        adder_b = 56'({root, 2'b01});
      end
      DIVIDE: begin
        adder_a = 56'({operand[28:0], low[15]});
        adder_b = 56'(divisor_used);
      end
      default: ;
    endcase
  end

  assign adder_sum = {1'b0, adder_a} + {1'b0, adder_subtract ? ~adder_b : adder_b} + 57'(adder_subtract);
  assign fits      = adder_sum[56];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= IDLE;
      steps_left <= '0;
      high       <= '0;
      low        <= '0;
      operand    <= '0;
      root       <= '0;
      divisor    <= '0;
      saturated  <= 1'b0;
      done       <= 1'b0;
    end else if (clear) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      // take the operands as the words arrive
      if (load_square) begin
        operand <= square_sum;
      end
      if (load_sum) begin
        low     <= magnitude;
        divisor <= sum;
      end

      case (step)
        IDLE: begin
          if (start) begin
            high       <= '0;
            steps_left <= 5'd12;
            step       <= SCALE;
          end
        end

        // n times the square sum, most significant count bit first
        SCALE: begin
          high       <= adder_sum[55:0];
          steps_left <= steps_left - 5'd1;
          if (steps_left == 5'd1) begin
            operand    <= 44'(low);
            steps_left <= 5'd28;
            step       <= SQUARE;
          end
        end

        // less the squared sum, least significant bit first, so the scaled sum stays in place
        SQUARE: begin
          if (low[0]) begin
            {high, low} <= {adder_sum[55:0], low} >> 1;
          end else begin
            {high, low} <= {high, low} >> 1;
          end
          steps_left <= steps_left - 5'd1;
          if (steps_left == 5'd1) begin
            operand    <= '0;
            root       <= '0;
            steps_left <= 5'd29;
            step       <= ROOT;
          end
        end

        // one root bit a step
        ROOT: begin
          operand    <= fits ? 44'(adder_sum[33:0]) : 44'(widened);
          root       <= {root[27:0], fits};
          {high, low} <= {high[53:0], low, 2'b00};
          steps_left <= steps_left - 5'd1;
          if (steps_left == 5'd1) begin
            step <= LOAD;
          end
        end

        // load the division, or answer at once when the quotient would not fit
        LOAD: begin
          operand    <= 44'(dividend_top);
          low        <= 28'(dividend_low);
          saturated  <= dividend_top >= 29'(divisor_used);
          steps_left <= 5'd16;
          step       <= DIVIDE;
        end

        // one quotient bit a step
        DIVIDE: begin
          operand    <= fits ? 44'(adder_sum[28:0]) : 44'({operand[28:0], low[15]});
          low        <= {low[26:0], fits};
          steps_left <= steps_left - 5'd1;
          if (steps_left == 5'd1) begin
            done <= 1'b1;
            step <= IDLE;
          end
        end

        default: step <= IDLE;
      endcase
    end
  end

  assign quotient = saturated ? 16'hFFFF : low[15:0];

endmodule
