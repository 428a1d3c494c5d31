// Noise estimate and LLR table

module ldpc_fe_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [13:0] sum_m,
  input  logic [14:0] sum_t,
  input  logic [3:0]  pre_log2,
  input  logic [7:0]  gain,

  output logic        done,
  output logic [47:0] llr_table
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    PREPARE,
    DIVIDE,
    SCALE,
    LIMIT
  } state_t;

  state_t state;
  logic [3:0] step;

  logic [15:0] s1_digits;
  logic [14:0] s1;
  logic [16:0] s1_triple;
  logic [17:0] s2;
  logic [7:0]  gain_bits;
  logic [29:0] s1_square;
  logic [22:0] gain_s1;

  logic [34:0] remainder;
  logic [41:0] divisor;
  logic [12:0] quotient;

  logic [14:0] level_scaled [4];

  logic [12:0] preamble_length;

  assign preamble_length = 13'd1 << pre_log2;

  logic fits;

  assign fits = divisor[41:35] == '0 && remainder >= divisor[34:0];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      step <= step + 4'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY;
            step <= '0;
          end
        end
        MULTIPLY: begin
          if (step == 4'd7) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          if (step == 4'd12) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= LIMIT;
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // datapath of the sequence
  always_ff @(posedge clk) begin
    case (state)
      // S1, 3 S1 and S2 from the sums
      IDLE: begin
        s1 <= {sum_m, 1'b0} + {2'd0, preamble_length};
        s1_digits <= {1'b0, sum_m, 1'b0} + {3'd0, preamble_length};
        s1_triple <= {1'b0, sum_m, 2'b00} + {2'd0, sum_m, 1'b0} + {3'd0, preamble_length, 1'b0} + {4'd0, preamble_length};
        s2 <= {sum_t, 3'b000} + {5'd0, preamble_length};
        gain_bits <= gain;
        s1_square <= '0;
        gain_s1 <= '0;
      end

      // S1^2 two bits a step and gain * S1 one bit a step, both from the top
      MULTIPLY: begin
        case (s1_digits[15:14])
          2'd0: s1_square <= {s1_square[27:0], 2'b00};
          2'd1: s1_square <= {s1_square[27:0], 2'b00} + {15'd0, s1};
          2'd2: s1_square <= {s1_square[27:0], 2'b00} + {14'd0, s1, 1'b0};
          default: s1_square <= {s1_square[27:0], 2'b00} + {13'd0, s1_triple};
        endcase
        s1_digits <= {s1_digits[13:0], 2'b00};
        gain_s1 <= {gain_s1[21:0], 1'b0} + (gain_bits[7] ? {8'd0, s1} : 23'd0);
        gain_bits <= {gain_bits[6:0], 1'b0};
      end

      // D = S2 L - S1^2 and the dividend G S1 L
      PREPARE: begin
        remainder <= {12'd0, gain_s1} << pre_log2;
        divisor <= {({12'd0, s2} << pre_log2) - s1_square, 12'd0};
        quotient <= '0;
      end

      // restoring division, quotient bit 12 first; a set bit 12 saturates the scale
      DIVIDE: begin
        if (fits) begin
          remainder <= remainder - divisor[34:0];
        end
        divisor <= {1'b0, divisor[41:1]};
        quotient <= {quotient[11:0], fits};
      end

      default: begin
      end
    endcase
  end

  // scale times each level
  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      logic [11:0] scale;
      scale = quotient[12] ? 12'd4095 : quotient[11:0];
      level_scaled[0] <= {3'd0, scale};
      level_scaled[1] <= {2'd0, scale, 1'b0} + {3'd0, scale};
      level_scaled[2] <= {1'd0, scale, 2'b00} + {3'd0, scale};
      level_scaled[3] <= {scale, 3'b000} - {3'd0, scale};
    end
  end

  // round, limit to 31 and fill both signs; entry s is code s
  always_ff @(posedge clk) begin
    if (state == LIMIT) begin
      for (int m = 0; m < 4; m++) begin
        logic [4:0] rounded;
        logic [5:0] llr;
        rounded = level_scaled[m][8:4] + {4'd0, level_scaled[m][3]};
        llr = level_scaled[m] >= 15'd488 ? 6'd31 : {1'b0, rounded};
        llr_table[6 * (4 + m) +: 6] <= llr;
        llr_table[6 * (3 - m) +: 6] <= -llr;
      end
    end
  end

endmodule
