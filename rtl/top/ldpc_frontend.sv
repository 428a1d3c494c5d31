// Decoder front end

module ldpc_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [47:0] rx_data,
  input  logic        rx_sob,
  input  logic        rx_eob,

  input  logic [3:0]  cfg_pre_log2,
  input  logic [7:0]  cfg_llr_gain,
  input  logic [9:0]  cfg_puncture,
  input  logic [8:0]  cfg_shorten,

  output logic        fe_valid,
  input  logic        fe_ready,
  output logic [95:0] fe_data,
  output logic        fe_last,
  output logic        fe_truncated,
  output logic [8:0]  fe_shorten,
  output logic        fe_busy
);

  localparam logic [10:0] SHORTEN_END = 11'd912;
  localparam logic [10:0] LAST_BEAT = 11'd1103;

  typedef enum logic [2:0] {
    OUTSIDE,
    PREAMBLE,
    BETWEEN,
    CODEWORD
  } state_t;

  state_t state;

  // input buffer of two beats; the head is a register of its own, so that the framing
  // decisions start from flops
  logic        head_valid;
  logic [80:0] head;
  logic        spare_valid;
  logic [80:0] spare;
  logic [80:0] arrival;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        push;
  logic        pop;

  logic        head_sob;
  logic        head_eob;
  logic [47:0] head_data;
  logic [3:0]  head_pre_log2;
  logic [7:0]  head_gain;
  logic [9:0]  head_puncture;
  logic [8:0]  head_shorten;

  // Each beat carries FRONT_END and CODE as they were when the port took it. A beat can
  // wait at the head for a truncated codeword's fill or a table, and a register write or
  // AXI reset in that time must not reach its burst or codeword.
  assign arrival = {cfg_shorten, cfg_puncture, cfg_llr_gain, cfg_pre_log2, rx_eob, rx_sob, rx_data};
  assign push = rx_valid && rx_ready;
  assign {head_shorten, head_puncture, head_gain, head_pre_log2, head_eob, head_sob, head_data} = head;
  assign head_valid_next = pop ? spare_valid || push : head_valid || push;
  assign spare_valid_next = pop ? spare_valid && push : spare_valid || (head_valid && push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      rx_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head <= spare_valid ? spare : arrival;
    end
    if (push) begin
      spare <= arrival;
    end
  end

  // burst copies
  logic [3:0]  pre_log2;
  logic [7:0]  gain;
  logic [7:0]  preamble_count;
  logic [7:0]  preamble_last;
  logic [8:0]  preamble_beats;

  // codeword copies and position
  logic [9:0]  puncture_beats;
  logic [10:0] shorten_start;
  logic [10:0] position;
  logic [10:0] position_step;
  logic        is_punctured;
  logic        is_shortened;
  logic        is_last;
  logic        truncated;
  logic [8:0]  shorten;
  logic        table_pending;

  // statistics and table
  logic        sum_valid;
  logic [13:0] sum_m;
  logic [14:0] sum_t;
  logic        table_done;
  logic [47:0] llr_table;

  // framing decisions
  logic advance;
  logic burst_start;
  logic drop;
  logic preamble_beat;
  logic preamble_end;
  logic open;
  logic fill;
  logic take;
  logic emit;
  logic close_burst;

  assign preamble_beats = 9'd1 << (head_pre_log2 - 4'd4);
  assign advance = !fe_valid || fe_ready;
  assign burst_start = head_valid && head_sob && (state == OUTSIDE || state == PREAMBLE || (state == BETWEEN && !table_pending));
  assign drop = head_valid && !head_sob && state == OUTSIDE;
  assign preamble_beat = burst_start || (head_valid && state == PREAMBLE);
  assign preamble_end = burst_start ? preamble_beats == 9'd1 : preamble_count == preamble_last;
  assign open = head_valid && !head_sob && state == BETWEEN;
  assign fill = state == CODEWORD && !is_punctured && !is_shortened && (truncated || (head_valid && head_sob));
  assign take = state == CODEWORD && !is_punctured && !is_shortened && !truncated && head_valid && !head_sob && !table_pending;
  assign emit = advance && (fill || take || (state == CODEWORD && (is_punctured || is_shortened)));
  assign pop = drop || preamble_beat || (advance && take);
  assign close_burst = truncated || fill || (take && head_eob);
  assign position_step = position + 11'd1;

  // The first codeword may open and send its punctured beats while the table is computed,
  // which keeps the input stall after the preamble short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OUTSIDE;
      table_pending <= 1'b0;
    end else begin
      if (preamble_beat && preamble_end && !head_eob) begin
        table_pending <= 1'b1;
      end
      if (table_done) begin
        table_pending <= 1'b0;
      end
      case (state)
        OUTSIDE, PREAMBLE, BETWEEN: begin
          if (preamble_beat) begin
            state <= head_eob ? OUTSIDE : preamble_end ? BETWEEN : PREAMBLE;
          end
          if (open) begin
            state <= CODEWORD;
          end
        end
        default: begin
          if (emit && is_last) begin
            state <= close_burst ? OUTSIDE : BETWEEN;
          end
        end
      endcase
    end
  end

  // copy the rx_sob beat's FRONT_END at each burst start
  always_ff @(posedge clk) begin
    if (burst_start) begin
      pre_log2 <= head_pre_log2;
      gain <= head_gain;
      preamble_last <= preamble_beats[7:0] - 8'd1;
      preamble_count <= 8'd1;
    end else if (preamble_beat) begin
      preamble_count <= preamble_count + 8'd1;
    end
  end

  // copy the first beat's CODE at each codeword start; the beat kinds are registered one beat ahead
  always_ff @(posedge clk) begin
    if (open) begin
      puncture_beats <= head_puncture;
      shorten_start <= SHORTEN_END - {head_shorten, 2'b00};
      shorten <= head_shorten;
      position <= '0;
      is_punctured <= head_puncture != 10'd0;
      is_shortened <= head_shorten == 9'd228;
      is_last <= 1'b0;
      truncated <= 1'b0;
    end else if (emit) begin
      position <= position_step;
      is_punctured <= position_step < {1'b0, puncture_beats};
      is_shortened <= position_step >= shorten_start && position_step < SHORTEN_END;
      is_last <= position_step == LAST_BEAT;
      truncated <= truncated || fill || (take && head_eob);
    end
  end

  // preamble statistics and the LLR table
  ldpc_fe_stats u_stats (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (preamble_beat),
    .beat_first (burst_start),
    .beat_last  (preamble_end && !head_eob),
    .beat_data  (head_data),
    .sum_valid  (sum_valid),
    .sum_m      (sum_m),
    .sum_t      (sum_t)
  );

  ldpc_fe_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (sum_valid),
    .sum_m      (sum_m),
    .sum_t      (sum_t),
    .pre_log2   (pre_log2),
    .gain       (gain),
    .done       (table_done),
    .llr_table  (llr_table)
  );

  // assembled beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
    end else if (advance) begin
      fe_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int i = 0; i < 16; i++) begin
        if (take) begin
          fe_data[6 * i +: 6] <= llr_table[6 * head_data[3 * i +: 3] +: 6];
        end else begin
          fe_data[6 * i +: 6] <= is_shortened ? 6'd31 : 6'd0;
        end
      end
      fe_last <= is_last;
      fe_truncated <= truncated || fill;
      fe_shorten <= shorten;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_busy <= 1'b0;
    end else begin
      fe_busy <= state == PREAMBLE || state == CODEWORD || table_pending || head_valid || fe_valid;
    end
  end

endmodule
