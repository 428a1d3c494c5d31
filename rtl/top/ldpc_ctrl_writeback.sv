// Write-back replay
module ldpc_ctrl_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        push,
  input  logic [6:0]  push_col,
  input  logic [7:0]  push_shift,
  input  logic [6:0]  push_gaps,
  input  logic        push_layer_end,
  input  logic        push_layer_odd,
  input  logic        push_slot,
  input  logic        push_hd_buf,
  input  logic        push_last_iter,

  output logic        cmd_wb_valid,
  output logic [6:0]  cmd_wb_col,
  output logic        cmd_wb_slot,
  output logic        cmd_wb_half,
  output logic        cmd_wb_chk_half,
  output logic [4:0]  cmd_wb_pos,
  output logic        cmd_wb_layer_odd,
  output logic        cmd_wb_hd_buf,
  output logic [6:0]  inv_rot,

  output logic        clear_valid,
  output logic [6:0]  clear_col,
  output logic [1:0]  write_bank,
  output logic        layer_closed,
  output logic        layer_closed_last_iter,
  output logic        iter_done
);

  localparam int DEPTH = 48;
  // From the decision on a layer's last read to its first write-back decision, so that D is 18
  localparam int START_DELAY = 12;

  typedef struct packed {
    logic [6:0] col;
    logic [7:0] shift;
    logic [6:0] gaps;
    logic       layer_end;
  } entry_t;

  typedef struct packed {
    logic valid;
    logic layer_odd;
    logic slot;
    logic hd_buf;
    logic last_iter;
  } layer_t;

  entry_t     fifo [DEPTH];
  logic [5:0] fifo_read;
  logic [5:0] fifo_write;
  logic [5:0] fifo_count;
  entry_t     head;

  layer_t     start_pipe [START_DELAY];
  layer_t     starting;
  logic       layer_odd;
  logic       layer_slot;
  logic       layer_hd_buf;
  logic       layer_last_iter;

  logic       busy;
  logic       half1_due;
  logic [6:0] gaps_left;
  logic [7:0] current_shift;
  logic       current_layer_end;
  logic [4:0] pos;
  logic [3:0] done_count;

  logic       emit0;
  logic       emit1;
  logic       trigger;

  logic [6:0] rot_stage [4];
  logic [7:0] clear_stage [3];
  logic [1:0] bank_stage [5];

  // Write-back entries, one a circulant, in read order
  assign head = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 6'd0;
      fifo_write <= 6'd0;
      fifo_count <= 6'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write == 6'(DEPTH - 1) ? 6'd0 : fifo_write + 6'd1;
      end
      if (emit0) begin
        fifo_read <= fifo_read == 6'(DEPTH - 1) ? 6'd0 : fifo_read + 6'd1;
      end
      fifo_count <= fifo_count + {5'd0, push} - {5'd0, emit0};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= '{col: push_col, shift: push_shift, gaps: push_gaps, layer_end: push_layer_end};
    end
  end

  // Layer start, timed from its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < START_DELAY; stage++) begin
        start_pipe[stage].valid <= 1'b0;
      end
    end else begin
      start_pipe[0] <= '{valid: push && push_layer_end, layer_odd: push_layer_odd, slot: push_slot,
                         hd_buf: push_hd_buf, last_iter: push_last_iter};
      for (int stage = 1; stage < START_DELAY; stage++) begin
        start_pipe[stage] <= start_pipe[stage-1];
      end
    end
  end

  assign starting = start_pipe[START_DELAY-1];
  assign trigger = starting.valid;
  assign layer_closed = trigger;
  assign layer_closed_last_iter = starting.last_iter;

  // Replay: half 0 in phase 1, half 1 in phase 0, a recorded gap as a skipped slot
  assign emit0 = phase && (trigger || (busy && !half1_due && gaps_left == 7'd0));
  assign emit1 = !phase && half1_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half1_due <= 1'b0;
    end else begin
      if (emit0) begin
        busy <= 1'b1;
        half1_due <= 1'b1;
      end
      if (emit1) begin
        half1_due <= 1'b0;
        busy <= !current_layer_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      layer_odd <= starting.layer_odd;
      layer_slot <= starting.slot;
      layer_hd_buf <= starting.hd_buf;
      layer_last_iter <= starting.last_iter;
    end
    if (emit0) begin
      current_shift <= head.shift;
      current_layer_end <= head.layer_end;
      pos <= trigger ? 5'd0 : pos + 5'd1;
    end
    if (emit1) begin
      gaps_left <= head.gaps;
    end else if (phase && busy && !half1_due && gaps_left != 7'd0) begin
      gaps_left <= gaps_left - 7'd1;
    end
  end

  // Write-back commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wb_valid <= 1'b0;
    end else begin
      cmd_wb_valid <= emit0 || emit1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit0) begin
      cmd_wb_col <= head.col;
      cmd_wb_slot <= trigger ? starting.slot : layer_slot;
      cmd_wb_half <= 1'b0;
      cmd_wb_chk_half <= head.shift[0];
      cmd_wb_pos <= trigger ? 5'd0 : pos + 5'd1;
      cmd_wb_layer_odd <= trigger ? starting.layer_odd : layer_odd;
      cmd_wb_hd_buf <= trigger ? starting.hd_buf : layer_hd_buf;
    end
    if (emit1) begin
      cmd_wb_half <= 1'b1;
      cmd_wb_chk_half <= !current_shift[0];
    end
  end

  // Inverse rotation reaches the crossbar in u3
  always_ff @(posedge clk) begin
    if (emit0) begin
      rot_stage[0] <= head.shift[7:1] + {6'd0, head.shift[0]};
    end else begin
      rot_stage[0] <= current_shift[7:1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      rot_stage[stage] <= rot_stage[stage-1];
    end
    inv_rot <= rot_stage[3];
  end

  // Scoreboard clear: a read decided after u6 of half 0 - 1 finds both halves written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_stage[0][7] <= 1'b0;
      clear_stage[1][7] <= 1'b0;
      clear_stage[2][7] <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      clear_stage[0] <= {cmd_wb_valid && !cmd_wb_half, cmd_wb_col};
      clear_stage[1] <= clear_stage[0];
      clear_stage[2] <= clear_stage[1];
      clear_valid <= clear_stage[2][7];
    end
    clear_col <= clear_stage[2][6:0];
  end

  // Bank written in u6, seen from a load commit decided six cycles after the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        bank_stage[stage] <= 2'd0;
      end
    end else begin
      bank_stage[0] <= {cmd_wb_valid && cmd_wb_half, cmd_wb_valid && !cmd_wb_half};
      for (int stage = 1; stage < 5; stage++) begin
        bank_stage[stage] <= bank_stage[stage-1];
      end
    end
  end

  assign write_bank = bank_stage[4];

  // Iteration result: st_hd_change of the last write-back beat is in the input register in u8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 4'd0;
    end else if (emit1 && current_layer_end && layer_last_iter) begin
      done_count <= 4'd10;
    end else if (done_count != 4'd0) begin
      done_count <= done_count - 4'd1;
    end
  end

  assign iter_done = done_count == 4'd1;


  // Check the replay store and the order of the write-back streams
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime < 50ns || (!(push && fifo_count == 6'(DEPTH))))
        else $error("%m: write-back store overflow");
      assert ($realtime < 50ns || (!(emit0 && fifo_count == 6'd0)))
        else $error("%m: write-back store empty at a replay");
      assert ($realtime < 50ns || (!(trigger && busy)))
        else $error("%m: write-back streams of two layers overlap");
      assert ($realtime < 50ns || (!(trigger && !phase)))
        else $error("%m: layer write-back started in the wrong phase");
    end
  end

endmodule
