// Channel LLR loading and bank commits
module ldpc_ctrl_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [95:0] fe_data,
  input  logic        fe_last,
  input  logic        fe_truncated,
  input  logic [8:0]  fe_shorten,

  output logic [3:0]  ld_valid,
  output logic [1:0]  ld_beat,
  output logic [95:0] ld_data,

  input  logic [1:0]  bank_busy,
  input  logic [1:0]  slot_full,
  output logic        cmd_ld_valid,
  output logic        cmd_ld_half,
  output logic [6:0]  cmd_ld_col,
  output logic        cmd_ld_slot,

  output logic        load_pending,
  output logic        load_done,
  output logic        load_done_slot,
  output logic        load_truncated,
  output logic [8:0]  load_shorten,
  output logic        loader_busy
);

  logic [3:0] receive_beat;
  logic [6:0] receive_col;
  logic [1:0] allocated;
  logic [1:0] last_beat_age;
  logic [1:0] ready;
  logic       freeing;
  logic [6:0] commit_col;
  logic       half0_done;
  logic       load_slot;

  logic       accept;
  logic       open;
  logic       commit0;
  logic       commit1;

  // Take a beat while a staging entry is held or free
  assign fe_ready = receive_beat != 4'd0 || allocated != 2'd2;
  assign accept = fe_valid && fe_ready;

  // Commit the oldest staged column, half 0 then half 1, in cycles with a free bank
  assign open = ready != 2'd0 && !slot_full[load_slot];
  assign commit0 = open && !half0_done && !bank_busy[0];
  assign commit1 = open && half0_done && !bank_busy[1];
  assign load_pending = open;

  // Beat j of a column goes to slice j/4 as its beat j mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 4'd0;
    end else if (accept) begin
      ld_valid <= 4'b0001 << receive_beat[3:2];
    end else begin
      ld_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ld_data <= fe_data;
      ld_beat <= receive_beat[1:0];
    end
    if (accept && fe_last) begin
      load_truncated <= fe_truncated;
      load_shorten <= fe_shorten;
    end
  end

  // Staging entries: taken by a column's first beat, freed two cycles after its half-1 commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_beat <= 4'd0;
      receive_col <= 7'd0;
      allocated <= 2'd0;
      last_beat_age <= 2'd0;
      ready <= 2'd0;
      freeing <= 1'b0;
    end else begin
      if (accept) begin
        receive_beat <= receive_beat + 4'd1;
      end
      if (accept && receive_beat == 4'd15) begin
        receive_col <= receive_col == 7'd68 ? 7'd0 : receive_col + 7'd1;
      end
      allocated <= allocated + {1'b0, accept && receive_beat == 4'd0} - {1'b0, freeing};
      last_beat_age <= {last_beat_age[0], accept && receive_beat == 4'd15};
      ready <= ready + {1'b0, last_beat_age[1]} - {1'b0, commit1};
      freeing <= commit1;
    end
  end

  // Commit commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ld_valid <= 1'b0;
      half0_done <= 1'b0;
      commit_col <= 7'd0;
      load_slot <= 1'b0;
      load_done <= 1'b0;
    end else begin
      cmd_ld_valid <= commit0 || commit1;
      load_done <= 1'b0;
      if (commit0) begin
        half0_done <= 1'b1;
      end
      if (commit1) begin
        half0_done <= 1'b0;
        commit_col <= commit_col == 7'd68 ? 7'd0 : commit_col + 7'd1;
      end
      if (commit1 && commit_col == 7'd68) begin
        load_done <= 1'b1;
        load_slot <= !load_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit0 || commit1) begin
      cmd_ld_half <= half0_done;
      cmd_ld_col <= commit_col;
      cmd_ld_slot <= load_slot;
    end
    if (commit1 && commit_col == 7'd68) begin
      load_done_slot <= load_slot;
    end
  end

  assign loader_busy = receive_beat != 4'd0 || receive_col != 7'd0 || allocated != 2'd0 || load_done;


  // Check that the front end's last beat closes column 68
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime < 50ns || (!(accept && fe_last) || (receive_col == 7'd68 && receive_beat == 4'd15)))
        else $error("%m: codeword end at column %0d beat %0d", receive_col, receive_beat);
      assert ($realtime < 50ns || (!(accept && receive_col == 7'd68 && receive_beat == 4'd15) || fe_last))
        else $error("%m: codeword end without fe_last");
    end
  end

endmodule
