// Preamble statistics

module ldpc_fe_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [47:0] beat_data,

  output logic        sum_valid,
  output logic [13:0] sum_m,
  output logic [14:0] sum_t
);

  // A level v = 2s - 7 has abs(v) = 2m + 1 and v^2 = 8t + 1, with m = abs(v) div 2 and
  // t = m(m + 1) / 2, so S1 = 2 sum(m) + L and S2 = 8 sum(t) + L need no multiplier.

  logic [47:0] data_0;
  logic        valid_0;
  logic        first_0;
  logic        last_0;

  logic [3:0] group_m [4];
  logic [4:0] group_t [4];
  logic       valid_1;
  logic       first_1;
  logic       last_1;

  logic [5:0] beat_m;
  logic [6:0] beat_t;
  logic       valid_2;
  logic       first_2;
  logic       last_2;

  // take the beat off the input buffer's read multiplexer
  always_ff @(posedge clk) begin
    data_0 <= beat_data;
    first_0 <= beat_first;
    last_0 <= beat_last;
  end

  // sum groups of four samples
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] m_total;
      logic [4:0] t_total;
      m_total = '0;
      t_total = '0;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        logic [1:0] m;
        m = data_0[3 * i + 2] ? data_0[3 * i +: 2] : ~data_0[3 * i +: 2];
        m_total = m_total + {2'd0, m};
        case (m)
          2'd0: t_total = t_total + 5'd0;
          2'd1: t_total = t_total + 5'd1;
          2'd2: t_total = t_total + 5'd3;
          default: t_total = t_total + 5'd6;
        endcase
      end
      group_m[g] <= m_total;
      group_t[g] <= t_total;
    end
    first_1 <= first_0;
    last_1 <= last_0;
  end

  // sum the beat
  always_ff @(posedge clk) begin
    beat_m <= {2'd0, group_m[0]} + {2'd0, group_m[1]} + {2'd0, group_m[2]} + {2'd0, group_m[3]};
    beat_t <= {2'd0, group_t[0]} + {2'd0, group_t[1]} + {2'd0, group_t[2]} + {2'd0, group_t[3]};
    first_2 <= first_1;
    last_2 <= last_1;
  end

  // accumulate the preamble
  always_ff @(posedge clk) begin
    if (valid_2 && first_2) begin
      sum_m <= {8'd0, beat_m};
      sum_t <= {8'd0, beat_t};
    end
    if (valid_2 && !first_2) begin
      sum_m <= sum_m + {8'd0, beat_m};
      sum_t <= sum_t + {8'd0, beat_t};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_0 <= beat_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      sum_valid <= valid_2 && last_2;
    end
  end

endmodule
