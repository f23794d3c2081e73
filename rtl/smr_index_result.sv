// Index window result

module smr_index_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [11:0] count,
  input  logic [27:0] sum_phi,
  input  logic [41:0] sum_phi_square,
  input  logic [27:0] sum_ratio,
  input  logic [43:0] sum_ratio_square,
  output logic        done,
  output logic [15:0] s4,
  output logic [15:0] sigma_phi
);

  typedef enum logic [3:0] {
    IDLE,
    PHASE_SCALED,
    PHASE_SQUARED,
    PHASE_ROOT,
    RATIO_SCALED,
    RATIO_SQUARED,
    RATIO_ROOT,
    SIGMA_DIVIDE,
    S4_DIVIDE
  } step_t;

  step_t       step;
  logic [55:0] scaled_square;
  logic [28:0] phase_root;
  logic [27:0] phi_magnitude;

  logic        multiply_start;
  logic [43:0] multiplicand;
  logic [27:0] multiplier;
  logic        multiply_done;
  logic [55:0] product;
  logic        root_start;
  logic [57:0] radicand;
  logic        root_done;
  logic [28:0] root;
  logic        divide_start;
  logic [41:0] dividend;
  logic [27:0] divisor;
  logic        divide_done;
  logic [15:0] quotient;
  logic [55:0] spread;

  assign phi_magnitude = sum_phi[27] ? 28'(-sum_phi) : sum_phi;

  // n times the square sum less the squared sum, never negative
  assign spread = scaled_square - product;

  // operands for the unit that starts in each step
  always_comb begin
    multiplicand = '0;
    multiplier   = '0;
    radicand     = '0;
    dividend     = '0;
    divisor      = '0;
    case (step)
      IDLE: begin
        multiplicand = {2'd0, sum_phi_square};
        multiplier   = {16'd0, count};
      end
      PHASE_SCALED: begin
        multiplicand = {16'd0, phi_magnitude};
        multiplier   = phi_magnitude;
      end
      PHASE_SQUARED: begin
        radicand = {spread[53:0], 4'd0};
      end
      PHASE_ROOT: begin
        multiplicand = sum_ratio_square;
        multiplier   = {16'd0, count};
      end
      RATIO_SCALED: begin
        multiplicand = {16'd0, sum_ratio};
        multiplier   = sum_ratio;
      end
      RATIO_SQUARED: begin
        radicand = {2'd0, spread};
      end
      RATIO_ROOT: begin
        dividend = {13'd0, phase_root};
        divisor  = {16'd0, count};
      end
      SIGMA_DIVIDE: begin
        dividend = {root[27:0], 14'd0};
        divisor  = sum_ratio;
      end
      default: ;
    endcase
  end

  assign multiply_start = (step == IDLE && start)
                       || (step == PHASE_SCALED && multiply_done)
                       || (step == PHASE_ROOT && root_done)
                       || (step == RATIO_SCALED && multiply_done);

  smr_index_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiply_done),
    .product      (product)
  );

  assign root_start = multiply_done && (step == PHASE_SQUARED || step == RATIO_SQUARED);

  smr_index_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (root_start),
    .radicand (radicand),
    .done     (root_done),
    .root     (root)
  );

  assign divide_start = (step == RATIO_ROOT && root_done) || (step == SIGMA_DIVIDE && divide_done);

  smr_index_divider #(
    .DIVIDEND_BITS (42),
    .DIVISOR_BITS  (28)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= IDLE;
      scaled_square <= '0;
      phase_root    <= '0;
      s4            <= '0;
      sigma_phi     <= '0;
      done          <= 1'b0;
    end else if (clear) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= PHASE_SCALED;
          end
        end
        PHASE_SCALED: begin
          if (multiply_done) begin
            scaled_square <= product;
            step          <= PHASE_SQUARED;
          end
        end
        PHASE_SQUARED: begin
          if (multiply_done) begin
            step <= PHASE_ROOT;
          end
        end
        PHASE_ROOT: begin
          if (root_done) begin
            phase_root <= root;
            step       <= RATIO_SCALED;
          end
        end
        RATIO_SCALED: begin
          if (multiply_done) begin
            scaled_square <= product;
            step          <= RATIO_SQUARED;
          end
        end
        RATIO_SQUARED: begin
          if (multiply_done) begin
            step <= RATIO_ROOT;
          end
        end
        RATIO_ROOT: begin
          if (root_done) begin
            step <= SIGMA_DIVIDE;
          end
        end
        SIGMA_DIVIDE: begin
          if (divide_done) begin
            sigma_phi <= quotient;
            step      <= S4_DIVIDE;
          end
        end
        S4_DIVIDE: begin
          if (divide_done) begin
            s4   <= quotient;
            done <= 1'b1;
            step <= IDLE;
          end
        end
        default: step <= IDLE;
      endcase
    end
  end

endmodule
