// MBIST sequencer

module smr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [6:0]  macro_fail,
  output logic [15:0] cycles,
  input  logic [6:0]  collar_fail,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_FINISH
  } phase_t;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1 = 3'd4;
  localparam logic [2:0] ELEMENT_R0      = 3'd5;

  // finish steps after the last operation
  localparam logic [2:0] FINISH_DROP_EN = 3'd1;
  localparam logic [2:0] FINISH_END     = 3'd4;

  phase_t     phase;
  logic [2:0] element;
  logic [8:0] address_count;
  logic       second_op;
  logic [2:0] finish_count;
  logic       check_delay1;
  logic       check_delay2;
  logic       expect_delay1;
  logic       expect_delay2;

  // decode the current operation
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       last_op;
  logic       issue;

  assign two_ops = (element == ELEMENT_R0_W1) || (element == ELEMENT_R1_W0)
                || (element == ELEMENT_DOWN_R0) || (element == ELEMENT_DOWN_R1);
  assign descending = (element == ELEMENT_DOWN_R0) || (element == ELEMENT_DOWN_R1);
  assign op_read = (element == ELEMENT_R0) || (two_ops && !second_op);
  assign last_op = (element == ELEMENT_R0) && (address_count == 9'd511);
  assign issue = (phase == PHASE_MARCH);

  // the value read in an element is the one written by the element before
  always_comb begin
    if (op_read) begin
      op_value = (element == ELEMENT_R1_W0) || (element == ELEMENT_DOWN_R1);
    end else begin
      op_value = (element == ELEMENT_R0_W1) || (element == ELEMENT_DOWN_R0);
    end
  end

  // step through phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      element       <= ELEMENT_W0;
      address_count <= '0;
      second_op     <= 1'b0;
      finish_count  <= '0;
      busy          <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
      macro_fail    <= '0;
      cycles        <= '0;
      bist_en       <= 1'b0;
      bist_clear    <= 1'b0;
    end else begin
      unique case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase         <= PHASE_CLEAR;
            element       <= ELEMENT_W0;
            address_count <= '0;
            second_op     <= 1'b0;
            finish_count  <= '0;
            busy          <= 1'b1;
            done          <= 1'b0;
            fail          <= 1'b0;
            macro_fail    <= '0;
            cycles        <= 16'd1;
            bist_clear    <= 1'b1;
          end
        end

        PHASE_CLEAR: begin
          phase      <= PHASE_MARCH;
          bist_clear <= 1'b0;
          bist_en    <= 1'b1;
        end

        PHASE_MARCH: begin
          if (last_op) begin
            phase <= PHASE_FINISH;
          end
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op     <= 1'b0;
            address_count <= address_count + 1'b1;
            if (address_count == 9'd511) begin
              element <= element + 1'b1;
            end
          end
        end

        PHASE_FINISH: begin
          finish_count <= finish_count + 1'b1;
          if (finish_count == FINISH_DROP_EN) begin
            bist_en <= 1'b0;
          end
          if (finish_count == FINISH_END) begin
            phase      <= PHASE_IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            fail       <= |collar_fail;
            macro_fail <= collar_fail;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (busy) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  // broadcast the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= issue;
      bist_wen <= issue && !op_read;
      bist_ren <= issue && op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~address_count : address_count;
    bist_data <= op_value;
  end

  // delay the compare to the cycle its data sits in the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay1 <= 1'b0;
      check_delay2 <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      check_delay1 <= bist_men & bist_ren;
      check_delay2 <= check_delay1;
      bist_check   <= check_delay2;
    end
  end

  always_ff @(posedge clk) begin
    expect_delay1 <= bist_data;
    expect_delay2 <= expect_delay1;
    bist_expect   <= expect_delay2;
  end

endmodule
