// Costas arctangent CORDIC

module smr_cordic_atan (
  input  logic               clk,
  input  logic               start,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [17:0] angle
);

  localparam int WIDTH = 20;

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [17:0]      z;
  logic [2:0]              pass;

  // table angles in units of 2^-16 cycle
  function automatic logic signed [17:0] atan_step(input int k);
    case (k)
      0:       atan_step = 18'sd8192;
      1:       atan_step = 18'sd4836;
      2:       atan_step = 18'sd2555;
      3:       atan_step = 18'sd1297;
      4:       atan_step = 18'sd651;
      5:       atan_step = 18'sd326;
      6:       atan_step = 18'sd163;
      7:       atan_step = 18'sd81;
      8:       atan_step = 18'sd41;
      9:       atan_step = 18'sd20;
      10:      atan_step = 18'sd10;
      default: atan_step = 18'sd5;
    endcase
  endfunction

  // fold into the right half plane, with two guard bits
  logic signed [WIDTH-1:0] fold_x;
  logic signed [WIDTH-1:0] fold_y;
  logic                    input_zero;

  always_comb begin
    if (in_i[15]) begin
      fold_x = -(WIDTH'(in_i) <<< 2);
      fold_y = -(WIDTH'(in_q) <<< 2);
    end else begin
      fold_x = WIDTH'(in_i) <<< 2;
      fold_y = WIDTH'(in_q) <<< 2;
    end
    input_zero = (in_i == 16'sd0) && (in_q == 16'sd0);
  end

  // iteration 0 on the folded vector
  logic signed [WIDTH-1:0] first_x;
  logic signed [WIDTH-1:0] first_y;
  logic signed [17:0]      first_z;

  always_comb begin
    if (!fold_y[WIDTH-1]) begin
      first_x = fold_x + fold_y;
      first_y = fold_y - fold_x;
      first_z = atan_step(0);
    end else begin
      first_x = fold_x - fold_y;
      first_y = fold_y + fold_x;
      first_z = -atan_step(0);
    end
  end

  // two iterations a pass, shifts fixed by the pass number
  logic signed [WIDTH-1:0] shift_x_a;
  logic signed [WIDTH-1:0] shift_y_a;
  logic signed [17:0]      angle_a;
  logic signed [17:0]      angle_b;
  logic signed [WIDTH-1:0] mid_x;
  logic signed [WIDTH-1:0] mid_y;
  logic signed [17:0]      mid_z;
  logic signed [WIDTH-1:0] shift_x_b;
  logic signed [WIDTH-1:0] shift_y_b;
  logic signed [WIDTH-1:0] next_x;
  logic signed [WIDTH-1:0] next_y;
  logic signed [17:0]      next_z;

  always_comb begin
    case (pass)
      3'd0: begin
        shift_x_a = x >>> 1;
        shift_y_a = y >>> 1;
        angle_a = atan_step(1);
        angle_b = atan_step(2);
      end
      3'd1: begin
        shift_x_a = x >>> 3;
        shift_y_a = y >>> 3;
        angle_a = atan_step(3);
        angle_b = atan_step(4);
      end
      3'd2: begin
        shift_x_a = x >>> 5;
        shift_y_a = y >>> 5;
        angle_a = atan_step(5);
        angle_b = atan_step(6);
      end
      3'd3: begin
        shift_x_a = x >>> 7;
        shift_y_a = y >>> 7;
        angle_a = atan_step(7);
        angle_b = atan_step(8);
      end
      3'd4: begin
        shift_x_a = x >>> 9;
        shift_y_a = y >>> 9;
        angle_a = atan_step(9);
        angle_b = atan_step(10);
      end
      default: begin
        shift_x_a = x >>> 11;
        shift_y_a = y >>> 11;
        angle_a = atan_step(11);
        angle_b = 18'sd0;
      end
    endcase

    if (!y[WIDTH-1]) begin
      mid_x = x + shift_y_a;
      mid_y = y - shift_x_a;
      mid_z = z + angle_a;
    end else begin
      mid_x = x - shift_y_a;
      mid_y = y + shift_x_a;
      mid_z = z - angle_a;
    end

    case (pass)
      3'd0:    begin shift_x_b = mid_x >>> 2;  shift_y_b = mid_y >>> 2;  end
      3'd1:    begin shift_x_b = mid_x >>> 4;  shift_y_b = mid_y >>> 4;  end
      3'd2:    begin shift_x_b = mid_x >>> 6;  shift_y_b = mid_y >>> 6;  end
      3'd3:    begin shift_x_b = mid_x >>> 8;  shift_y_b = mid_y >>> 8;  end
      default: begin shift_x_b = mid_x >>> 10; shift_y_b = mid_y >>> 10; end
    endcase

    // the last pass has one iteration only
    if (pass == 3'd5) begin
      next_x = mid_x;
      next_y = mid_y;
      next_z = mid_z;
    end else if (!mid_y[WIDTH-1]) begin
      next_x = mid_x + shift_y_b;
      next_y = mid_y - shift_x_b;
      next_z = mid_z + angle_b;
    end else begin
      next_x = mid_x - shift_y_b;
      next_y = mid_y + shift_x_b;
      next_z = mid_z - angle_b;
    end
  end

  // step the passes and zero a null vector
  logic zero_held;

  always_ff @(posedge clk) begin
    if (start) begin
      x <= first_x;
      y <= first_y;
      z <= first_z;
      pass <= 3'd0;
      zero_held <= input_zero;
    end else begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
      if (pass != 3'd7) begin
        pass <= pass + 3'd1;
      end
      if (pass == 3'd5) begin
        angle <= zero_held ? 18'sd0 : next_z;
      end
    end
  end

endmodule
