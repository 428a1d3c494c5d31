// Decoder controller
module ldpc_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_run,
  input  logic        cfg_et_en,
  input  logic [3:0]  cfg_max_iter,
  input  logic        start_enable,

  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [95:0] fe_data,
  input  logic        fe_last,
  input  logic        fe_truncated,
  input  logic [8:0]  fe_shorten,

  output logic        ctrl_busy,
  output logic        decoding,
  output logic        schedule_fault,

  input  logic        sch_req_valid,
  output logic        sch_req_ready,
  input  logic        sch_req_write,
  input  logic [8:0]  sch_req_index,
  input  logic [16:0] sch_req_wdata,
  output logic        sch_rsp_valid,
  output logic [16:0] sch_rsp_rdata,
  output logic        sch_rsp_error,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_buf,
  output logic [7:0]  out_status,
  output logic [8:0]  out_shorten,
  input  logic        out_free,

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

  output logic        cmd_wb_valid,
  output logic [6:0]  cmd_wb_col,
  output logic        cmd_wb_slot,
  output logic        cmd_wb_half,
  output logic        cmd_wb_chk_half,
  output logic [4:0]  cmd_wb_pos,
  output logic        cmd_wb_layer_odd,
  output logic        cmd_wb_hd_buf,

  output logic        cmd_ld_valid,
  output logic        cmd_ld_half,
  output logic [6:0]  cmd_ld_col,
  output logic        cmd_ld_slot,

  output logic [3:0]  ld_valid,
  output logic [1:0]  ld_beat,
  output logic [95:0] ld_data,

  input  logic [3:0]  st_parity_fail,
  input  logic [3:0]  st_hd_change,

  output logic [6:0]  fwd_rot,
  output logic [6:0]  inv_rot
);

  localparam int D = 18;

  logic        write_refused;
  logic        loader_busy;
  logic        sequence_busy;

  logic        sizes_valid;
  logic        head_valid;
  logic [6:0]  head_col;
  logic [7:0]  head_shift;
  logic        head_layer_end;
  logic        head_row_flag;
  logic [4:0]  head_pos;
  logic [3:0]  head_layer;
  logic [8:0]  head_edge;
  logic        head_last_iter;
  logic [5:0]  head_size;
  logic        pop;

  logic        start_ready;
  logic        start_et_en;
  logic [3:0]  start_max_iter;
  logic        start_slot;
  logic        start_hd_buf;
  logic        decision_now;
  logic        decision_pass;
  logic        cw_started;
  logic        iter_end;
  logic [3:0]  iter_count;
  logic        iter_cap;
  logic        iter_et_en;
  logic        iter_slot;
  logic        iter_hd_buf;

  logic        load_pending;
  logic        load_done;
  logic        load_done_slot;
  logic        load_truncated;
  logic [8:0]  load_shorten;
  logic [1:0]  slot_full;

  logic        clear_valid;
  logic [6:0]  clear_col;
  logic        phase;
  logic [1:0]  read_bank;
  logic [1:0]  write_bank;

  logic        push;
  logic [6:0]  push_col;
  logic [7:0]  push_shift;
  logic [6:0]  push_gaps;
  logic        push_layer_end;
  logic        push_layer_odd;
  logic        push_slot;
  logic        push_hd_buf;
  logic        push_last_iter;

  logic        layer_closed;
  logic        layer_closed_last_iter;
  logic        iter_done;

  assign ctrl_busy = loader_busy || sequence_busy;
  // Schedule writes wait for a stop at a codeword boundary, not for the input or output
  assign write_refused = cfg_run || decoding;

  ldpc_ctrl_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_refused  (write_refused),
    .sch_req_valid  (sch_req_valid),
    .sch_req_ready  (sch_req_ready),
    .sch_req_write  (sch_req_write),
    .sch_req_index  (sch_req_index),
    .sch_req_wdata  (sch_req_wdata),
    .sch_rsp_valid  (sch_rsp_valid),
    .sch_rsp_rdata  (sch_rsp_rdata),
    .sch_rsp_error  (sch_rsp_error),
    .sizes_valid    (sizes_valid),
    .schedule_fault (schedule_fault),
    .head_valid     (head_valid),
    .head_col       (head_col),
    .head_shift     (head_shift),
    .head_layer_end (head_layer_end),
    .head_row_flag  (head_row_flag),
    .head_pos       (head_pos),
    .head_layer     (head_layer),
    .head_edge      (head_edge),
    .head_last_iter (head_last_iter),
    .head_size      (head_size),
    .pop            (pop)
  );

  ldpc_ctrl_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_col           (head_col),
    .head_shift         (head_shift),
    .head_layer_end     (head_layer_end),
    .head_row_flag      (head_row_flag),
    .head_pos           (head_pos),
    .head_layer         (head_layer),
    .head_edge          (head_edge),
    .head_last_iter     (head_last_iter),
    .head_size          (head_size),
    .pop                (pop),
    .start_ready        (start_ready),
    .start_et_en        (start_et_en),
    .start_max_iter     (start_max_iter),
    .start_slot         (start_slot),
    .start_hd_buf       (start_hd_buf),
    .decision_now       (decision_now),
    .decision_pass      (decision_pass),
    .cw_started         (cw_started),
    .iter_end           (iter_end),
    .iter_count         (iter_count),
    .iter_cap           (iter_cap),
    .iter_et_en         (iter_et_en),
    .iter_slot          (iter_slot),
    .iter_hd_buf        (iter_hd_buf),
    .load_pending       (load_pending),
    .clear_valid        (clear_valid),
    .clear_col          (clear_col),
    .phase              (phase),
    .read_bank          (read_bank),
    .cmd_rd_valid       (cmd_rd_valid),
    .cmd_rd_col         (cmd_rd_col),
    .cmd_rd_slot        (cmd_rd_slot),
    .cmd_rd_half        (cmd_rd_half),
    .cmd_rd_chk_half    (cmd_rd_chk_half),
    .cmd_rd_pos         (cmd_rd_pos),
    .cmd_rd_layer       (cmd_rd_layer),
    .cmd_rd_layer_start (cmd_rd_layer_start),
    .cmd_rd_layer_end   (cmd_rd_layer_end),
    .cmd_rd_first_iter  (cmd_rd_first_iter),
    .cmd_rd_cw_start    (cmd_rd_cw_start),
    .cmd_rd_edge        (cmd_rd_edge),
    .cmd_rd_row_flag    (cmd_rd_row_flag),
    .fwd_rot            (fwd_rot),
    .push               (push),
    .push_col           (push_col),
    .push_shift         (push_shift),
    .push_gaps          (push_gaps),
    .push_layer_end     (push_layer_end),
    .push_layer_odd     (push_layer_odd),
    .push_slot          (push_slot),
    .push_hd_buf        (push_hd_buf),
    .push_last_iter     (push_last_iter)
  );

  ldpc_ctrl_writeback u_writeback (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .phase                  (phase),
    .push                   (push),
    .push_col               (push_col),
    .push_shift             (push_shift),
    .push_gaps              (push_gaps),
    .push_layer_end         (push_layer_end),
    .push_layer_odd         (push_layer_odd),
    .push_slot              (push_slot),
    .push_hd_buf            (push_hd_buf),
    .push_last_iter         (push_last_iter),
    .cmd_wb_valid           (cmd_wb_valid),
    .cmd_wb_col             (cmd_wb_col),
    .cmd_wb_slot            (cmd_wb_slot),
    .cmd_wb_half            (cmd_wb_half),
    .cmd_wb_chk_half        (cmd_wb_chk_half),
    .cmd_wb_pos             (cmd_wb_pos),
    .cmd_wb_layer_odd       (cmd_wb_layer_odd),
    .cmd_wb_hd_buf          (cmd_wb_hd_buf),
    .inv_rot                (inv_rot),
    .clear_valid            (clear_valid),
    .clear_col              (clear_col),
    .write_bank             (write_bank),
    .layer_closed           (layer_closed),
    .layer_closed_last_iter (layer_closed_last_iter),
    .iter_done              (iter_done)
  );

  ldpc_ctrl_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_data        (fe_data),
    .fe_last        (fe_last),
    .fe_truncated   (fe_truncated),
    .fe_shorten     (fe_shorten),
    .ld_valid       (ld_valid),
    .ld_beat        (ld_beat),
    .ld_data        (ld_data),
    .bank_busy      (read_bank | write_bank),
    .slot_full      (slot_full),
    .cmd_ld_valid   (cmd_ld_valid),
    .cmd_ld_half    (cmd_ld_half),
    .cmd_ld_col     (cmd_ld_col),
    .cmd_ld_slot    (cmd_ld_slot),
    .load_pending   (load_pending),
    .load_done      (load_done),
    .load_done_slot (load_done_slot),
    .load_truncated (load_truncated),
    .load_shorten   (load_shorten),
    .loader_busy    (loader_busy)
  );

  ldpc_ctrl_sequence u_sequence (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_run                (cfg_run),
    .cfg_et_en              (cfg_et_en),
    .cfg_max_iter           (cfg_max_iter),
    .start_enable           (start_enable),
    .sizes_valid            (sizes_valid),
    .load_done              (load_done),
    .load_done_slot         (load_done_slot),
    .load_truncated         (load_truncated),
    .load_shorten           (load_shorten),
    .slot_full              (slot_full),
    .start_ready            (start_ready),
    .start_et_en            (start_et_en),
    .start_max_iter         (start_max_iter),
    .start_slot             (start_slot),
    .start_hd_buf           (start_hd_buf),
    .cw_started             (cw_started),
    .iter_end               (iter_end),
    .iter_count             (iter_count),
    .iter_cap               (iter_cap),
    .iter_et_en             (iter_et_en),
    .iter_slot              (iter_slot),
    .iter_hd_buf            (iter_hd_buf),
    .layer_closed           (layer_closed),
    .layer_closed_last_iter (layer_closed_last_iter),
    .iter_done              (iter_done),
    .st_parity_fail         (st_parity_fail),
    .st_hd_change           (st_hd_change),
    .decision_now           (decision_now),
    .decision_pass          (decision_pass),
    .out_valid              (out_valid),
    .out_ready              (out_ready),
    .out_buf                (out_buf),
    .out_status             (out_status),
    .out_shorten            (out_shorten),
    .out_free               (out_free),
    .sequence_busy          (sequence_busy),
    .decoding               (decoding)
  );

  // Bank use in slice cycles: a read or commit in c0, a write-back in u6
  logic [1:0]  read_use;
  logic [1:0]  commit_use;
  logic [1:0]  write_use [7];
  logic [1:0]  write_slot [7];
  logic [31:0] cycle;
  logic [31:0] last_read [4];
  logic [1:0]  last_read_in;
  logic [1:0]  last_read_out;

  always_ff @(posedge clk) begin
    read_use <= {cmd_rd_valid && cmd_rd_half, cmd_rd_valid && !cmd_rd_half};
    commit_use <= {cmd_ld_valid && cmd_ld_half, cmd_ld_valid && !cmd_ld_half};
    write_use[0] <= {cmd_wb_valid && cmd_wb_half, cmd_wb_valid && !cmd_wb_half};
    write_slot[0] <= {cmd_wb_valid && cmd_wb_slot, cmd_wb_valid && !cmd_wb_slot};
    for (int stage = 1; stage < 7; stage++) begin
      write_use[stage] <= write_use[stage-1];
      write_slot[stage] <= write_slot[stage-1];
    end
  end


  // Check bank accesses, load commits against write-backs of the slot's previous codeword,
  // and the lag from each layer's last read to its first write-back
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      cycle <= 32'd0;
      last_read_in <= 2'd0;
      last_read_out <= 2'd0;
    end else begin
      cycle <= cycle + 32'd1;
      for (int bank = 0; bank < 2; bank++) begin
        assert ($realtime < 50ns || (32'(read_use[bank]) + 32'(commit_use[bank]) + 32'(write_use[6][bank]) <= 32'd1))
          else $error("%m: bank %0d given two accesses in one cycle", bank);
      end
      // A write-back commanded up to five cycles before a commit reaches the bank after it
      assert ($realtime < 50ns || !(cmd_ld_valid && ((cmd_wb_valid && cmd_wb_slot == cmd_ld_slot)
              || write_slot[0][cmd_ld_slot] || write_slot[1][cmd_ld_slot] || write_slot[2][cmd_ld_slot]
              || write_slot[3][cmd_ld_slot] || write_slot[4][cmd_ld_slot] || write_slot[5][cmd_ld_slot])))
        else $error("%m: load commit into slot %0d with its last write-backs under way", cmd_ld_slot);
      assert ($realtime < 50ns || !(cmd_wb_valid && !slot_full[cmd_wb_slot]))
        else $error("%m: write-back into slot %0d, which is being loaded", cmd_wb_slot);
      if (cmd_rd_valid && cmd_rd_layer_end) begin
        last_read[last_read_in] <= cycle + 32'd1;
        last_read_in <= last_read_in + 2'd1;
      end
      if (cmd_wb_valid && !cmd_wb_half && cmd_wb_pos == 5'd0) begin
        assert ($realtime < 50ns || (cycle + 32'd7 - last_read[last_read_out] == 32'(D)))
          else $error("%m: layer write-back %0d cycles after its last read",
                      cycle + 32'd7 - last_read[last_read_out]);
        last_read_out <= last_read_out + 2'd1;
      end
    end
  end

endmodule
