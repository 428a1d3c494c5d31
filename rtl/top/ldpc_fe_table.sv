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

  // One flag a phase, so that each register group is enabled straight from a flop
  logic       prime;
  logic       load;
  logic       multiply;
  logic       resolve_low;
  logic       resolve_high;
  logic       prepare;
  logic       divide;
  logic       scale;
  logic       limit;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime <= 1'b0;
      load <= 1'b0;
      multiply <= 1'b0;
      resolve_low <= 1'b0;
      resolve_high <= 1'b0;
      prepare <= 1'b0;
      divide <= 1'b0;
      scale <= 1'b0;
      limit <= 1'b0;
      done <= 1'b0;
    end else begin
      prime <= start;
      load <= prime;
      if (load) begin
        multiply <= 1'b1;
      end else if (step == 4'd7) begin
        multiply <= 1'b0;
      end
      resolve_low <= multiply && step == 4'd7;
      resolve_high <= resolve_low;
      prepare <= resolve_high;
      if (prepare) begin
        divide <= 1'b1;
      end else if (step == 4'd12) begin
        divide <= 1'b0;
      end
      scale <= divide && step == 4'd12;
      limit <= scale;
      done <= limit;
    end
  end

  always_ff @(posedge clk) begin
    if (load || prepare) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // S1 = 2 sum(m) + L, 3 S1 and S2 = 8 sum(t) + L
  logic [12:0] preamble_length;
  logic [14:0] s1;
  logic [16:0] s1_triple;
  logic [17:0] s2;
  logic [29:0] s2_length;

  // pre_log2 is copied at the burst start, several cycles ahead of start, so the
  // length and two copies for the wide shifts can follow it a cycle late
  logic [3:0] length_log2;
  logic [3:0] dividend_log2;

  always_ff @(posedge clk) begin
    preamble_length <= 13'd1 << pre_log2;
    length_log2 <= pre_log2;
    dividend_log2 <= pre_log2;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s1 <= {sum_m, 1'b0} + {2'd0, preamble_length};
    end
    if (prime) begin
      s1_triple <= {2'd0, s1} + {1'd0, s1, 1'b0};
      s2 <= {sum_t, 3'b000} + {5'd0, preamble_length};
    end
    if (load) begin
      s2_length <= {12'd0, s2} << length_log2;
    end
  end

  // S1^2 two bits a step and G S1 one bit a step, from the low end. The high part
  // is kept as sum and carry, so a step has no carry chain; the low bits leave
  // through a small adder with a carry of its own. Two short additions then resolve
  // the high part, low half first
  logic [15:0] square_digits;
  logic [14:0] square_sum;
  logic [14:0] square_carry;
  logic        square_cin;
  logic [15:0] square_low;
  logic [16:0] square_partial;
  logic [7:0]  gain_bits;
  logic [14:0] gain_sum;
  logic [14:0] gain_carry;
  logic        gain_cin;
  logic [7:0]  gain_low;
  logic [14:0] gain_partial;

  logic [16:0] square_xor;
  logic [15:0] square_majority;
  logic [2:0]  square_out;
  logic [15:0] gain_xor;
  logic [14:0] gain_majority;

  assign square_xor = {2'd0, square_sum} ^ {2'd0, square_carry} ^ square_partial;
  assign square_majority = ({1'b0, square_sum} & {1'b0, square_carry})
                         | ({1'b0, square_sum} & square_partial[15:0])
                         | ({1'b0, square_carry} & square_partial[15:0]);
  assign square_out = {1'b0, square_xor[1:0]} + {1'b0, square_majority[0], 1'b0} + {2'd0, square_cin};
  assign gain_xor = {1'b0, gain_sum} ^ {1'b0, gain_carry} ^ {1'b0, gain_partial};
  assign gain_majority = (gain_sum & gain_carry) | (gain_sum & gain_partial) | (gain_carry & gain_partial);

  // choose each partial product a cycle ahead of its sum
  always_ff @(posedge clk) begin
    if (start) begin
      gain_bits <= gain;
    end else if (prime) begin
      square_digits <= {1'b0, s1};
    end else if (load || multiply) begin
      case (square_digits[1:0])
        2'd0: square_partial <= '0;
        2'd1: square_partial <= {2'd0, s1};
        2'd2: square_partial <= {1'd0, s1, 1'b0};
        default: square_partial <= s1_triple;
      endcase
      gain_partial <= gain_bits[0] ? s1 : 15'd0;
      square_digits <= {2'b00, square_digits[15:2]};
      gain_bits <= {1'b0, gain_bits[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      square_sum <= '0;
      square_carry <= '0;
      square_cin <= 1'b0;
      gain_sum <= '0;
      gain_carry <= '0;
      gain_cin <= 1'b0;
    end else if (multiply) begin
      square_sum <= square_xor[16:2];
      square_carry <= square_majority[15:1];
      square_cin <= square_out[2];
      square_low <= {square_out[1:0], square_low[15:2]};
      gain_sum <= gain_xor[15:1];
      gain_carry <= gain_majority[14:0];
      gain_cin <= gain_xor[0] & gain_cin;
      gain_low <= {gain_xor[0] ^ gain_cin, gain_low[7:1]};
    end else if (resolve_low) begin
      {square_cin, square_sum[7:0]} <= {1'b0, square_sum[7:0]} + {1'b0, square_carry[7:0]} + {8'd0, square_cin};
      {gain_cin, gain_sum[7:0]} <= {1'b0, gain_sum[7:0]} + {1'b0, gain_carry[7:0]} + {8'd0, gain_cin};
    end else if (resolve_high) begin
      square_sum[14:8] <= square_sum[14:8] + square_carry[14:8] + {6'd0, square_cin};
      gain_sum[14:8] <= gain_sum[14:8] + gain_carry[14:8] + {6'd0, gain_cin};
    end
  end

  // D = S2 L - S1^2 and the dividend G S1 L; scale = G S1 L / D by long division, with
  // quotient bit 12 first, and a set bit 12 saturates the scale. The division does not
  // restore: a negative remainder adds D in the next step instead of a compare in this
  // one. The quotient bits are those of restoring division, and the remainder is unused.
  logic [29:0] divisor;
  logic [30:0] remainder;
  logic [12:0] dividend_low;
  logic [12:0] quotient;
  logic [30:0] trial;
  logic [30:0] partial_remainder;

  assign trial = {remainder[29:0], dividend_low[12]};
  assign partial_remainder = remainder[30] ? trial + {1'b0, divisor} : trial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (prepare) begin
      logic [34:0] dividend;
      dividend = {12'd0, gain_sum, gain_low} << dividend_log2;
      divisor <= s2_length - {square_sum[13:0], square_low};
      remainder <= {9'd0, dividend[34:13]};
      dividend_low <= dividend[12:0];
    end else if (divide) begin
      remainder <= partial_remainder;
      dividend_low <= {dividend_low[11:0], 1'b0};
      quotient <= {quotient[11:0], !partial_remainder[30]};
    end
  end

  // scale times each level
  logic [14:0] level_scaled [4];

  always_ff @(posedge clk) begin
    if (scale) begin
      logic [11:0] factor;
      factor = quotient[12] ? 12'd4095 : quotient[11:0];
      level_scaled[0] <= {3'd0, factor};
      level_scaled[1] <= {2'd0, factor, 1'b0} + {3'd0, factor};
      level_scaled[2] <= {1'd0, factor, 2'b00} + {3'd0, factor};
      level_scaled[3] <= {factor, 3'b000} - {3'd0, factor};
    end
  end

  // round, limit to 31 and fill both signs; entry s is code s
  always_ff @(posedge clk) begin
    if (limit) begin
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
