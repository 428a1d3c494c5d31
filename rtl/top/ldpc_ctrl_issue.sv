// Read issue engine
module ldpc_ctrl_issue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [6:0]  head_col,
  input  logic [7:0]  head_shift,
  input  logic        head_layer_end,
  input  logic        head_row_flag,
  input  logic [4:0]  head_pos,
  input  logic [3:0]  head_layer,
  input  logic [8:0]  head_edge,
  input  logic        head_last_iter,
  input  logic [5:0]  head_size,
  output logic        pop,

  input  logic        start_ready,
  input  logic        start_et_en,
  input  logic [3:0]  start_max_iter,
  input  logic        start_slot,
  input  logic        start_hd_buf,
  input  logic        decision_now,
  input  logic        decision_pass,
  output logic        cw_started,
  output logic        iter_end,
  output logic [3:0]  iter_count,
  output logic        iter_cap,
  output logic        iter_et_en,
  output logic        iter_slot,
  output logic        iter_hd_buf,

  input  logic        load_pending,
  input  logic        clear_valid,
  input  logic [6:0]  clear_col,

  output logic        phase,
  output logic [1:0]  read_bank,

  output logic        cmd_rd_valid,
  output logic [6:0]  cmd_rd_col,
  output logic        cmd_rd_slot,
  output logic        cmd_rd_half,
  output logic        cmd_rd_chk_half,
  output logic [4:0]  cmd_rd_pos,
  output logic [3:0]  cmd_rd_layer,
  output logic        cmd_rd_layer_start,
  output logic        cmd_rd_layer_end,
  output logic        cmd_rd_first_iter,
  output logic        cmd_rd_cw_start,
  output logic [8:0]  cmd_rd_edge,
  output logic        cmd_rd_row_flag,
  output logic [6:0]  fwd_rot,

  output logic        push,
  output logic [6:0]  push_col,
  output logic [7:0]  push_shift,
  output logic [6:0]  push_gaps,
  output logic        push_layer_end,
  output logic        push_layer_odd,
  output logic        push_slot,
  output logic        push_hd_buf,
  output logic        push_last_iter
);

  // Codeword in issue
  logic       active;
  logic       et_wait;
  logic [3:0] iter;
  logic [3:0] max_iter;
  logic       et_en;
  logic       cw_slot;
  logic       cw_hd_buf;
  logic       at_cap;

  // Stall bookkeeping, in slots of two cycles
  logic [68:0] marked;
  logic        in_layer;
  logic [7:0]  span;
  logic [7:0]  span_prev;
  logic [7:0]  gaps_since;
  logic [6:0]  gap_run;
  logic [4:0]  since_gap;

  // Conditions computed in the cycle before a decision
  logic       head_ok;
  logic       go_continue;
  logic       go_start;
  logic       go_et_en;
  logic [3:0] go_max_iter;
  logic       go_decide;
  logic       first_iter_next;

  logic       lead_ok;
  logic       load_gap;
  logic       issue;
  logic       new_cw;
  logic       new_et_en;
  logic [3:0] new_max_iter;
  logic [3:0] max_iter_clamped;
  logic [7:0] span_next;
  logic       circ_last_iter;
  logic       circ_layer_end;
  logic [7:0] circ_shift;
  logic [6:0] circ_gaps;
  logic [6:0] rot_stage [3];

  // Decisions fall in phase 0, the beat of half 1 in phase 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  // Rules 1 and 3 before a layer's first circulant, rule 4 while a column waits for a commit
  assign lead_ok = {1'b0, gaps_since} + {3'd0, head_size} >= {1'b0, span_prev}
                && {1'b0, gaps_since} + {1'b0, span_prev} >= 9'd16;
  assign load_gap = load_pending && since_gap == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok <= 1'b0;
      go_continue <= 1'b0;
      go_start <= 1'b0;
      go_decide <= 1'b0;
    end else begin
      head_ok <= head_valid && !marked[head_col] && (in_layer || lead_ok) && !load_gap;
      go_continue <= active && !et_wait;
      go_start <= !active && start_ready;
      go_decide <= et_wait;
    end
    first_iter_next <= iter == 4'd1 && head_edge != 9'd0;
    go_et_en <= start_et_en;
    go_max_iter <= start_max_iter;
  end

  // Issue decision; with early termination the decision of the last iteration joins here
  assign issue = !phase && head_ok
              && (go_continue || go_start || (go_decide && decision_now && (!decision_pass || start_ready)));
  assign new_cw = !active || (et_wait && decision_pass);
  assign pop = issue;

  // A codeword takes the copies of the cycle whose RUN started it: go_start's from idle,
  // start_ready's at an early-termination decision
  assign new_et_en = active ? start_et_en : go_et_en;
  assign new_max_iter = active ? start_max_iter : go_max_iter;
  assign max_iter_clamped = new_max_iter == 4'd0 ? 4'd1 : (new_max_iter > 4'd12 ? 4'd12 : new_max_iter);
  assign at_cap = iter == max_iter;
  assign span_next = in_layer ? span + 8'd1 : 8'd1;

  // Codeword and iteration state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      et_wait <= 1'b0;
    end else if (issue) begin
      active <= !(head_last_iter && at_cap);
      et_wait <= head_last_iter && !at_cap && et_en;
    end else if (!phase && et_wait && decision_now) begin
      active <= !decision_pass;
      et_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && new_cw) begin
      iter <= 4'd1;
      max_iter <= max_iter_clamped;
      et_en <= new_et_en;
      cw_slot <= start_slot;
      cw_hd_buf <= start_hd_buf;
    end else if (issue && head_edge == 9'd0) begin
      iter <= iter + 4'd1;
    end
  end

  // Scoreboard: set at the read, cleared after the write-back of half 0 reaches the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else begin
      for (int col = 0; col < 69; col++) begin
        if (issue && head_col == 7'(col)) begin
          marked[col] <= 1'b1;
        end else if (clear_valid && clear_col == 7'(col)) begin
          marked[col] <= 1'b0;
        end
      end
    end
  end

  // Layer spans and gaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_layer <= 1'b0;
      span <= 8'd0;
      span_prev <= 8'd0;
      gaps_since <= 8'hff;
      gap_run <= 7'd0;
      since_gap <= 5'd0;
    end else if (issue) begin
      in_layer <= !head_layer_end;
      span <= span_next;
      gap_run <= 7'd0;
      if (since_gap != 5'd16) begin
        since_gap <= since_gap + 5'd1;
      end
      if (head_layer_end) begin
        span_prev <= span_next;
        gaps_since <= 8'd0;
      end
    end else if (!phase) begin
      since_gap <= 5'd0;
      if (gaps_since != 8'hff) begin
        gaps_since <= gaps_since + 8'd1;
      end
      if (in_layer) begin
        span <= span + 8'd1;
        gap_run <= gap_run + 7'd1;
      end
    end
  end

  // Read commands: half 0 from the decision, half 1 in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd_valid <= 1'b0;
    end else if (!phase) begin
      cmd_rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_rd_col <= head_col;
      cmd_rd_slot <= new_cw ? start_slot : cw_slot;
      cmd_rd_half <= 1'b0;
      cmd_rd_chk_half <= head_shift[0];
      cmd_rd_pos <= head_pos;
      cmd_rd_layer <= head_layer;
      cmd_rd_layer_start <= head_pos == 5'd0;
      cmd_rd_layer_end <= 1'b0;
      cmd_rd_first_iter <= new_cw || first_iter_next;
      cmd_rd_cw_start <= new_cw;
      cmd_rd_edge <= head_edge;
      cmd_rd_row_flag <= head_row_flag;
      circ_shift <= head_shift;
      circ_layer_end <= head_layer_end;
      circ_last_iter <= head_last_iter;
      circ_gaps <= gap_run;
    end else if (phase) begin
      cmd_rd_half <= 1'b1;
      cmd_rd_chk_half <= !cmd_rd_chk_half;
      cmd_rd_layer_start <= 1'b0;
      cmd_rd_layer_end <= circ_layer_end;
      cmd_rd_cw_start <= 1'b0;
    end
  end

  // Forward rotation reaches the crossbar in c2: t + b for half 0, t for half 1
  always_ff @(posedge clk) begin
    if (issue) begin
      rot_stage[0] <= head_shift[7:1] + {6'd0, head_shift[0]};
    end else begin
      rot_stage[0] <= circ_shift[7:1];
    end
    rot_stage[1] <= rot_stage[0];
    rot_stage[2] <= rot_stage[1];
    fwd_rot <= rot_stage[2];
  end

  // Bank read in the slice cycle of a load commit decided now
  assign read_bank[0] = issue;
  assign read_bank[1] = phase && cmd_rd_valid;

  // Write-back entry, pushed with the beat of half 0
  assign push = phase && cmd_rd_valid;
  assign push_col = cmd_rd_col;
  assign push_shift = circ_shift;
  assign push_gaps = circ_gaps;
  assign push_layer_end = circ_layer_end;
  assign push_layer_odd = cmd_rd_layer[0];
  assign push_slot = cmd_rd_slot;
  assign push_hd_buf = cw_hd_buf;
  assign push_last_iter = circ_last_iter;

  // Codeword start and iteration end, for the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_started <= 1'b0;
      iter_end <= 1'b0;
    end else begin
      cw_started <= issue && new_cw;
      iter_end <= issue && head_last_iter;
    end
  end

  assign iter_count = iter;
  assign iter_cap = at_cap;
  assign iter_et_en = et_en;
  assign iter_slot = cw_slot;
  assign iter_hd_buf = cw_hd_buf;


  // Check the scoreboard, the decision phase and the gap counters
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime < 50ns || (!(issue && marked[head_col])))
        else $error("%m: read issued for column %0d with a write-back pending", head_col);
      assert ($realtime < 50ns || (!(clear_valid && !marked[clear_col])))
        else $error("%m: scoreboard clear of column %0d that is not marked", clear_col);
      assert ($realtime < 50ns || (!(decision_now && phase)))
        else $error("%m: early-termination decision outside a decision cycle");
      assert ($realtime < 50ns || (!(!phase && !issue && in_layer && (gap_run == 7'h7f || span == 8'hff))))
        else $error("%m: gap count overflow inside a layer");
      assert ($realtime < 50ns || (!(issue && head_layer_end && span_next == 8'hff)))
        else $error("%m: layer span overflow");
    end
  end

endmodule
