// Controller unit bench
module tb_controller;

  localparam int D = 18;
  localparam int COLUMNS = 69;

  // Run settings
  int codewords = 4;
  int et_enable = 1;
  int max_iter = 5;
  int seed = 1;
  int big_layers = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint now = 0;
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // DUT ports
  logic        cfg_run = 1'b0;
  logic        cfg_et_en = 1'b0;
  logic [3:0]  cfg_max_iter = 4'd1;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [95:0] fe_data = '0;
  logic        fe_last = 1'b0;
  logic        fe_truncated = 1'b0;
  logic [8:0]  fe_shorten = '0;
  logic        ctrl_busy;
  logic        sch_req_valid = 1'b0;
  logic        sch_req_ready;
  logic        sch_req_write = 1'b0;
  logic [8:0]  sch_req_index = '0;
  logic [16:0] sch_req_wdata = '0;
  logic        sch_rsp_valid;
  logic [16:0] sch_rsp_rdata;
  logic        sch_rsp_error;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_buf;
  logic [7:0]  out_status;
  logic [8:0]  out_shorten;
  logic        out_free = 1'b0;
  logic        cmd_rd_valid;
  logic [6:0]  cmd_rd_col;
  logic        cmd_rd_slot;
  logic        cmd_rd_half;
  logic        cmd_rd_chk_half;
  logic [4:0]  cmd_rd_pos;
  logic [3:0]  cmd_rd_layer;
  logic        cmd_rd_layer_start;
  logic        cmd_rd_layer_end;
  logic        cmd_rd_first_iter;
  logic        cmd_rd_cw_start;
  logic [8:0]  cmd_rd_edge;
  logic        cmd_rd_row_flag;
  logic        cmd_wb_valid;
  logic [6:0]  cmd_wb_col;
  logic        cmd_wb_slot;
  logic        cmd_wb_half;
  logic        cmd_wb_chk_half;
  logic [4:0]  cmd_wb_pos;
  logic        cmd_wb_layer_odd;
  logic        cmd_wb_hd_buf;
  logic        cmd_ld_valid;
  logic        cmd_ld_half;
  logic [6:0]  cmd_ld_col;
  logic        cmd_ld_slot;
  logic [3:0]  ld_valid;
  logic [1:0]  ld_beat;
  logic [95:0] ld_data;
  logic [3:0]  st_parity_fail = 4'd0;
  logic [3:0]  st_hd_change = 4'd0;
  logic [6:0]  fwd_rot;
  logic [6:0]  inv_rot;

  ldpc_controller u_dut (.*, .fe_busy(1'b0), .out_busy(1'b0));

  // Schedule under test
  int layer_size [12];
  int sched_col [$];
  int sched_shift [$];
  int sched_end [$];
  int sched_flag [$];
  int sched_layer [$];
  int sched_pos [$];
  int layer_first_entry [12];

  // Per-codeword plan and expectations
  int pass_iter [$];
  int last_beat_change [$];
  int truncated [$];
  int shorten [$];
  int cw_slot [$];
  longint cw_loaded_at [$];

  function automatic void report(string text);
    errors++;
    $display("tb_controller: ERROR at cycle %0d: %s", now, text);
  endfunction

  // Build a schedule of 12 layers with distinct columns in each layer
  task automatic build_schedule();
    int entry = 0;
    for (int layer = 0; layer < 12; layer++) begin
      int pool [$];
      if (big_layers != 0) begin
        layer_size[layer] = (layer % 3 == 0) ? 32 : 2 + $urandom_range(0, 4);
      end else begin
        layer_size[layer] = 2 + $urandom_range(0, 7);
      end
      for (int col = 0; col < COLUMNS; col++) begin
        pool.push_back(col);
      end
      pool.shuffle();
      layer_first_entry[layer] = entry;
      for (int pos = 0; pos < layer_size[layer]; pos++) begin
        sched_col.push_back(pool[pos]);
        sched_shift.push_back($urandom_range(0, 255));
        sched_end.push_back(pos == layer_size[layer] - 1);
        sched_flag.push_back($urandom_range(0, 1));
        sched_layer.push_back(layer);
        sched_pos.push_back(pos);
        entry++;
      end
    end
    $display("tb_controller: schedule of %0d entries, layer sizes %p", sched_col.size(), layer_size);
  endtask

  function automatic logic [16:0] entry_word(int entry);
    return {1'(sched_flag[entry]), 1'(sched_end[entry]), 8'(sched_shift[entry]), 7'(sched_col[entry])};
  endfunction

  task automatic schedule_access(input bit write, input int index, input logic [16:0] data,
                                 output logic [16:0] rdata, output bit error);
    sch_req_valid <= 1'b1;
    sch_req_write <= write;
    sch_req_index <= 9'(index);
    sch_req_wdata <= data;
    do @(posedge clk); while (!sch_req_ready);
    sch_req_valid <= 1'b0;
    do @(posedge clk); while (!sch_rsp_valid);
    rdata = sch_rsp_rdata;
    error = sch_rsp_error;
  endtask

  task automatic load_schedule();
    logic [16:0] rdata;
    bit error;
    for (int entry = 0; entry < sched_col.size(); entry++) begin
      schedule_access(1'b1, entry, entry_word(entry), rdata, error);
      if (error) begin
        report($sformatf("schedule write %0d refused", entry));
      end
    end
    for (int entry = 0; entry < sched_col.size(); entry++) begin
      schedule_access(1'b0, entry, '0, rdata, error);
      if (rdata !== entry_word(entry) || error) begin
        report($sformatf("schedule entry %0d reads %h, wrote %h", entry, rdata, entry_word(entry)));
      end
    end
    $display("tb_controller: schedule written and read back at cycle %0d", now);
  endtask

  // Front end: 1,104 beats a codeword with random pauses
  logic [95:0] beat_data [longint];
  task automatic send_codewords();
    for (int cw = 0; cw < codewords; cw++) begin
      truncated.push_back($urandom_range(0, 1));
      shorten.push_back($urandom_range(0, 511));
      for (int beat = 0; beat < 1104; beat++) begin
        logic [95:0] data;
        while ($urandom_range(0, 7) == 0) begin
          fe_valid <= 1'b0;
          @(posedge clk);
        end
        data = {$urandom, $urandom, $urandom};
        fe_valid <= 1'b1;
        fe_data <= data;
        fe_last <= beat == 1103;
        fe_truncated <= truncated[cw];
        fe_shorten <= 9'(shorten[cw]);
        do @(posedge clk); while (!fe_ready);
        beat_data[cw * 1104 + beat] = data;
      end
      fe_valid <= 1'b0;
      fe_last <= 1'b0;
    end
  endtask

  // Load port and commit checks
  longint ld_beats_seen = 0;
  longint commit_seen [$];
  int commits_done = 0;
  longint column_last_port [longint];
  longint column_freed [longint];
  int load_half0 [longint];

  always @(posedge clk) begin
    if (rst_n) begin
      if (ld_valid != 4'd0) begin
        automatic longint cw = ld_beats_seen / 1104;
        automatic int beat = int'(ld_beats_seen % 1104);
        automatic int column_beat = beat % 16;
        automatic longint column = ld_beats_seen / 16;
        if (ld_valid != 4'(1 << (column_beat / 4)) || ld_beat != 2'(column_beat % 4)) begin
          report($sformatf("load beat %0d sent to slices %b as beat %0d", beat, ld_valid, ld_beat));
        end
        if (ld_data !== beat_data[ld_beats_seen]) begin
          report($sformatf("load beat %0d data differs", beat));
        end
        if (column_beat == 0 && column >= 2 && !column_freed.exists(column - 2)) begin
          report($sformatf("column %0d of codeword %0d sent with two columns staged", column % 69, cw));
        end
        if (column_beat == 0 && column >= 2 && column_freed.exists(column - 2)
            && column_freed[column - 2] >= now) begin
          report("staging entry reused in the cycle of its commit");
        end
        if (column_beat == 15) begin
          column_last_port[column] = now;
        end
        ld_beats_seen++;
      end
      if (cmd_ld_valid) begin
        automatic longint column = longint'(commits_done);
        automatic int cw = commits_done / 69;
        if (int'(cmd_ld_col) != commits_done % 69) begin
          report($sformatf("commit of column %0d, expected %0d", cmd_ld_col, commits_done % 69));
        end
        if (!column_last_port.exists(column) || now + 1 < column_last_port[column] + 3) begin
          report($sformatf("commit of column %0d too early after its last beat", cmd_ld_col));
        end
        if (cmd_ld_slot !== 1'(cw % 2)) begin
          report($sformatf("codeword %0d committed to slot %0d", cw, cmd_ld_slot));
        end
        if (!cmd_ld_half) begin
          if (load_half0.exists(column)) begin
            report("half 0 committed twice");
          end
          load_half0[column] = 1;
        end else begin
          if (!load_half0.exists(column)) begin
            report("half 1 committed before half 0");
          end
          column_freed[column] = now + 1;
          commits_done++;
          if (commits_done % 69 == 0) begin
            cw_loaded_at.push_back(now + 1);
            cw_slot.push_back(cmd_ld_slot);
          end
        end
        commit_seen.push_back(now + 1);
      end
    end
  end

  // Slice stand-in: read beats kept in order for the write-back checks
  typedef struct {
    int     cw;
    int     iter;
    int     entry;
    int     half;
    longint c0;
    longint layer_first_c0;
    longint layer_last_c0;
  } beat_t;

  beat_t  read_beats [$];
  beat_t  layer_beats [$];
  int     cw_count = 0;
  int     iter = 0;
  int     next_entry = 0;
  longint layer_first [$];
  longint layer_last [$];
  int     layer_span [$];
  longint prev_layer_first = -1000;
  int     pending [COLUMNS][2];
  longint release_at [$];
  int     release_col [$];
  int     release_half [$];
  bit     parity_at [longint];
  bit     change_at [longint];
  longint read_bank_at [longint];
  longint iteration_last_u7 [string];
  longint expected_fwd_rot [longint];
  longint expected_inv_rot [longint];
  int     circulants_run = 0;
  longint decision_gap = -1;

  function automatic int rotation(int shift, int half);
    return ((shift >> 1) + (shift & 1) * (1 - half)) % 128;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // Release write-backs whose bank write is before this cycle's read
      for (int index = release_at.size() - 1; index >= 0; index--) begin
        if (release_at[index] < now + 1) begin
          pending[release_col[index]][release_half[index]]--;
          release_at.delete(index);
          release_col.delete(index);
          release_half.delete(index);
        end
      end

      if (cmd_rd_valid) begin
        automatic beat_t beat;
        automatic int entry = next_entry;
        automatic int half = int'(cmd_rd_half);
        automatic longint c0 = now + 1;
        if (half == 0 && cmd_rd_cw_start) begin
          cw_count++;
          iter = 1;
          if (entry != 0) begin
            report("codeword start away from entry 0");
          end
          if (cw_loaded_at.size() < cw_count || cw_loaded_at[cw_count-1] >= c0) begin
            report("codeword started before its load was committed");
          end else if (cmd_rd_slot !== 1'(cw_slot[cw_count-1])) begin
            report("codeword read from the wrong slot");
          end
        end else if (half == 0 && entry == 0) begin
          iter++;
          if (et_enable != 0) begin
            automatic string key = $sformatf("%0d.%0d", cw_count, iter - 1);
            if (!iteration_last_u7.exists(key) || c0 <= iteration_last_u7[key]) begin
              report("iteration started before the previous decision was possible");
            end else if (decision_gap < 0 || c0 - iteration_last_u7[key] < decision_gap) begin
              decision_gap = c0 - iteration_last_u7[key];
            end
          end
        end
        // Fields against the schedule
        if (int'(cmd_rd_col) != sched_col[entry] || int'(cmd_rd_pos) != sched_pos[entry]
            || int'(cmd_rd_layer) != sched_layer[entry] || int'(cmd_rd_edge) != entry
            || int'(cmd_rd_row_flag) != sched_flag[entry]
            || int'(cmd_rd_chk_half) != (half ^ (sched_shift[entry] & 1))) begin
          report($sformatf("read beat fields differ at entry %0d half %0d", entry, half));
        end
        if (cmd_rd_layer_start !== (half == 0 && sched_pos[entry] == 0)
            || cmd_rd_layer_end !== (half == 1 && sched_end[entry] == 1)) begin
          report($sformatf("layer markers wrong at entry %0d", entry));
        end
        if (cmd_rd_first_iter !== (iter == 1)) begin
          report("first-iteration flag wrong");
        end
        if (half == 1 && (layer_beats.size() == 0 || layer_beats[$].c0 != c0 - 1 || layer_beats[$].half != 0)) begin
          report("beat of half 1 not right after half 0");
        end
        // Scoreboard: no read of a column with a write-back pending
        if (pending[sched_col[entry]][half] != 0) begin
          report($sformatf("column %0d read with a write-back pending", sched_col[entry]));
        end
        pending[sched_col[entry]][half]++;
        expected_fwd_rot[c0 + 2] = rotation(sched_shift[entry], half);
        read_bank_at[c0] = half;
        // Layer bookkeeping
        if (half == 0 && sched_pos[entry] == 0) begin
          if (c0 - prev_layer_first < 32) begin
            report($sformatf("first reads of two layers %0d cycles apart", c0 - prev_layer_first));
          end
          prev_layer_first = c0;
          layer_first.push_back(c0);
        end
        beat.cw = cw_count;
        beat.iter = iter;
        beat.entry = entry;
        beat.half = half;
        beat.c0 = c0;
        beat.layer_first_c0 = layer_first[$];
        beat.layer_last_c0 = 0;
        layer_beats.push_back(beat);
        if (half == 1 && sched_end[entry] == 1) begin
          automatic longint span = c0 - layer_first[$] + 1;
          // Rule 1: the last read of a layer is not earlier than the previous one plus its stream
          if (layer_last.size() > 0 && c0 < layer_last[$] + layer_span[$]) begin
            report($sformatf("layer streams overlap: last read %0d, previous %0d + %0d",
                             c0, layer_last[$], layer_span[$]));
          end
          layer_last.push_back(c0);
          layer_span.push_back(int'(span));
          foreach (layer_beats[index]) begin
            layer_beats[index].layer_last_c0 = c0;
            read_beats.push_back(layer_beats[index]);
          end
          layer_beats.delete();
          // Stand-in parity: fail in each iteration before the planned one, except where the
          // last write-back's change flag carries the failure
          if (sched_layer[entry] == 5 && iter < pass_iter[cw_count-1]
              && !(last_beat_change[cw_count-1] != 0 && iter == pass_iter[cw_count-1] - 1)) begin
            parity_at[c0 + 9] = 1'b1;
          end
        end
        if (half == 1) begin
          next_entry = sched_end[entry] == 1 && sched_layer[entry] == 11 ? 0 : entry + 1;
          circulants_run++;
        end
      end

      // Write-back: a copy of the read stream, D after the layer's last read
      if (cmd_wb_valid) begin
        automatic longint u6 = now + 7;
        automatic beat_t beat;
        automatic int entry;
        if (read_beats.size() == 0) begin
          report("write-back beat with no read");
        end else begin
          beat = read_beats.pop_front();
          entry = beat.entry;
          if (u6 != beat.layer_last_c0 + D + (beat.c0 - beat.layer_first_c0)) begin
            report($sformatf("write-back of entry %0d half %0d at u6 %0d, read stream asks %0d",
                             entry, beat.half, u6, beat.layer_last_c0 + D + (beat.c0 - beat.layer_first_c0)));
          end
          if (int'(cmd_wb_col) != sched_col[entry] || int'(cmd_wb_half) != beat.half
              || int'(cmd_wb_pos) != sched_pos[entry] || int'(cmd_wb_layer_odd) != sched_layer[entry] % 2
              || int'(cmd_wb_chk_half) != (beat.half ^ (sched_shift[entry] & 1))
              || cmd_wb_slot !== 1'(cw_slot[beat.cw-1]) || cmd_wb_hd_buf !== 1'((beat.cw - 1) % 2)) begin
            report($sformatf("write-back fields differ at entry %0d half %0d", entry, beat.half));
          end
          expected_inv_rot[u6 - 3] = rotation(sched_shift[entry], beat.half);
          release_at.push_back(u6);
          release_col.push_back(sched_col[entry]);
          release_half.push_back(beat.half);
          if (read_bank_at.exists(u6) && read_bank_at[u6] == beat.half) begin
            report("write-back and read in one bank in one cycle");
          end
          if (beat.half == 1 && sched_end[entry] == 1 && sched_layer[entry] == 11) begin
            iteration_last_u7[$sformatf("%0d.%0d", beat.cw, beat.iter)] = u6 + 1;
            if (last_beat_change[beat.cw-1] != 0 && beat.iter == pass_iter[beat.cw-1] - 1) begin
              change_at[u6 + 1] = 1'b1;
            end
          end
        end
      end

      // Rotations at the crossbar ports
      if (expected_fwd_rot.exists(now) && int'(fwd_rot) != expected_fwd_rot[now]) begin
        report($sformatf("fwd_rot %0d, expected %0d", fwd_rot, expected_fwd_rot[now]));
      end
      if (expected_inv_rot.exists(now) && int'(inv_rot) != expected_inv_rot[now]) begin
        report($sformatf("inv_rot %0d, expected %0d", inv_rot, expected_inv_rot[now]));
      end

      // Commits against the banks' reads and write-backs
      if (cmd_ld_valid) begin
        if (read_bank_at.exists(now + 1) && read_bank_at[now + 1] == int'(cmd_ld_half)) begin
          report("commit and read in one bank in one cycle");
        end
        foreach (release_at[index]) begin
          if (release_at[index] == now + 1 && release_half[index] == int'(cmd_ld_half)) begin
            report("commit and write-back in one bank in one cycle");
          end
        end
      end
    end
  end

  // Status pulses for the cycle after this edge
  always @(posedge clk) begin
    st_parity_fail <= parity_at.exists(now + 1) ? 4'b0100 : 4'd0;
    st_hd_change <= change_at.exists(now + 1) ? 4'b1000 : 4'd0;
  end

  // Output unit stand-in
  int cw_out = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      out_ready <= $urandom_range(0, 3) == 0;
      if (out_valid && out_ready) begin
        automatic int expect_iter;
        automatic int expect_pass;
        if (et_enable != 0) begin
          expect_iter = pass_iter[cw_out] <= max_iter ? pass_iter[cw_out] : max_iter;
        end else begin
          expect_iter = max_iter;
        end
        expect_pass = pass_iter[cw_out] <= expect_iter;
        if (out_status !== {2'd0, 1'(truncated[cw_out]), 1'(expect_pass), 4'(expect_iter)}
            || out_shorten !== 9'(shorten[cw_out]) || out_buf !== 1'(cw_out % 2)) begin
          report($sformatf("codeword %0d status %h shorten %0d buffer %0d, expected %0d iterations, passed %0d",
                           cw_out, out_status, out_shorten, out_buf, expect_iter, expect_pass));
        end
        $display("tb_controller: codeword %0d out at cycle %0d, status %h", cw_out, now, out_status);
        cw_out++;
        fork
          begin
            repeat (40) @(posedge clk);
            out_free <= 1'b1;
            @(posedge clk);
            out_free <= 1'b0;
          end
        join_none
      end
    end
  end

  initial begin
    logic [16:0] rdata;
    bit error;
    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("et=%d", et_enable));
    void'($value$plusargs("max_iter=%d", max_iter));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("big=%d", big_layers));
    void'($urandom(seed));
    $display("tb_controller: %0d codewords, early termination %0d, cap %0d, seed %0d, big layers %0d",
             codewords, et_enable, max_iter, seed, big_layers);
    for (int cw = 0; cw < codewords; cw++) begin
      pass_iter.push_back($urandom_range(1, max_iter + 1));
      last_beat_change.push_back($urandom_range(0, 1));
    end
    $display("tb_controller: planned passing iterations %p", pass_iter);
    build_schedule();
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    load_schedule();
    cfg_et_en <= 1'(et_enable);
    cfg_max_iter <= 4'(max_iter);
    cfg_run <= 1'b1;
    @(posedge clk);
    schedule_access(1'b1, 0, '0, rdata, error);
    if (!error) begin
      report("schedule write accepted while RUN is 1");
    end
    schedule_access(1'b0, 0, '0, rdata, error);
    if (rdata !== entry_word(0)) begin
      report("refused schedule write changed the entry");
    end
    fork
      send_codewords();
      begin
        automatic longint limit = now + 4000 + longint'(codewords) * 3000 * max_iter;
        while (cw_out < codewords && now < limit) begin
          @(posedge clk);
        end
      end
    join
    repeat (50) @(posedge clk);
    if (cw_out != codewords) begin
      report($sformatf("%0d of %0d codewords out", cw_out, codewords));
    end
    if (read_beats.size() != 0 || layer_beats.size() != 0) begin
      report($sformatf("%0d read beats without write-back", read_beats.size()));
    end
    if (ctrl_busy) begin
      report("controller busy after the last codeword");
    end
    $display("tb_controller: %0d circulants issued, %0d column commits", circulants_run, commits_done);
    if (decision_gap >= 0) begin
      $display("tb_controller: first read of an iteration at least %0d cycles after u7 of the last write-back",
               decision_gap);
    end
    if (errors != 0) begin
      $error("tb_controller: FAIL, %0d errors", errors);
    end else begin
      $display("tb_controller: PASS");
    end
    $finish;
  end

endmodule
