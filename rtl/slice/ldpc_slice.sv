// Slice partition
module ldpc_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Crossbar
  output logic [191:0] fwd_vn,
  input  logic [191:0] fwd_chk,
  output logic [223:0] inv_chk,
  input  logic [223:0] inv_vn,

  // Read beats
  input  logic         cmd_rd_valid,
  input  logic [6:0]   cmd_rd_col,
  input  logic         cmd_rd_slot,
  input  logic         cmd_rd_half,
  input  logic         cmd_rd_chk_half,
  input  logic [4:0]   cmd_rd_pos,
  input  logic [3:0]   cmd_rd_layer,
  input  logic         cmd_rd_layer_start,
  input  logic         cmd_rd_layer_end,
  input  logic         cmd_rd_first_iter,
  input  logic         cmd_rd_cw_start,
  input  logic [8:0]   cmd_rd_edge,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         cmd_rd_row_flag,
  // verilator lint_on UNUSEDSIGNAL

  // Write-back beats
  input  logic         cmd_wb_valid,
  input  logic [6:0]   cmd_wb_col,
  input  logic         cmd_wb_slot,
  input  logic         cmd_wb_half,
  input  logic         cmd_wb_chk_half,
  input  logic [4:0]   cmd_wb_pos,
  input  logic         cmd_wb_layer_odd,
  input  logic         cmd_wb_hd_buf,

  // Load
  input  logic         cmd_ld_valid,
  input  logic         cmd_ld_half,
  input  logic [6:0]   cmd_ld_col,
  input  logic         cmd_ld_slot,
  input  logic         ld_valid,
  input  logic [1:0]   ld_beat,
  input  logic [95:0]  ld_data,

  // Hard-decision read
  input  logic         hd_rd_valid,
  input  logic         hd_rd_buf,
  input  logic [7:0]   hd_rd_addr,
  output logic [31:0]  hd_rd_data,

  // Registers
  input  logic         cfg_rst_n,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // Status
  output logic         st_parity_fail,
  output logic         st_hd_change,

  // Scan
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic [3:0] core_reset_n;
  logic       config_reset_n;

  ldpc_slice_reset #(
    .COPIES (4)
  ) u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_reset_n   (core_reset_n),
    .config_reset_n (config_reset_n)
  );

  // Registers
  logic [2:0] offset;

  ldpc_slice_config u_config (
    .clk       (clk),
    .reset_n   (config_reset_n),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .offset    (offset)
  );

  // Command pipelines
  logic       read_c0;
  logic       read_half_c0;
  logic [7:0] read_address_c0;
  logic       layer_start_c0;
  logic [3:0] layer_c0;
  logic       codeword_start_c0;
  logic       commit_c0;
  logic       commit_half_c0;
  logic [7:0] commit_address_c0;
  logic       read_c1;
  logic       read_half_c1;
  logic       edge_read_c2;
  logic [7:0] edge_word_c2;
  logic       edge_bank_c2;
  logic       edge_load_c3;
  logic       edge_half_c3;
  logic       edge_bank_c3;
  logic       layer_odd_c3;
  logic       check_half_c3;
  logic [4:0] pos_c4;
  logic       first_iter_c4;
  logic       read_c5;
  logic       check_half_c5;
  logic       first_circulant_c5;
  logic       read_c6;
  logic       half_c6;
  logic [4:0] pos_c6;
  logic       layer_start_c6;
  logic [8:0] edge_c6;
  logic       close_c6;
  logic       layer_odd_c6;
  logic       close_c7;
  logic [3:0] layer_c7;
  logic       write_back_u0;
  logic       write_back_half_u0;
  logic       write_back_check_half_u0;
  logic [4:0] write_back_pos_u0;
  logic       write_back_layer_odd_u0;
  logic       write_back_u1;
  logic       write_back_half_u1;
  logic       write_back_u6;
  logic       write_back_half_u6;
  logic [7:0] write_back_address_u6;
  logic       hard_buffer_u6;

  ldpc_slice_command u_command (
    .clk                      (clk),
    .reset_n                  (core_reset_n[0]),
    .cmd_rd_valid             (cmd_rd_valid),
    .cmd_rd_col               (cmd_rd_col),
    .cmd_rd_slot              (cmd_rd_slot),
    .cmd_rd_half              (cmd_rd_half),
    .cmd_rd_chk_half          (cmd_rd_chk_half),
    .cmd_rd_pos               (cmd_rd_pos),
    .cmd_rd_layer             (cmd_rd_layer),
    .cmd_rd_layer_start       (cmd_rd_layer_start),
    .cmd_rd_layer_end         (cmd_rd_layer_end),
    .cmd_rd_first_iter        (cmd_rd_first_iter),
    .cmd_rd_cw_start          (cmd_rd_cw_start),
    .cmd_rd_edge              (cmd_rd_edge),
    .cmd_wb_valid             (cmd_wb_valid),
    .cmd_wb_col               (cmd_wb_col),
    .cmd_wb_slot              (cmd_wb_slot),
    .cmd_wb_half              (cmd_wb_half),
    .cmd_wb_chk_half          (cmd_wb_chk_half),
    .cmd_wb_pos               (cmd_wb_pos),
    .cmd_wb_layer_odd         (cmd_wb_layer_odd),
    .cmd_wb_hd_buf            (cmd_wb_hd_buf),
    .cmd_ld_valid             (cmd_ld_valid),
    .cmd_ld_half              (cmd_ld_half),
    .cmd_ld_col               (cmd_ld_col),
    .cmd_ld_slot              (cmd_ld_slot),
    .read_c0                  (read_c0),
    .read_half_c0             (read_half_c0),
    .read_address_c0          (read_address_c0),
    .layer_start_c0           (layer_start_c0),
    .layer_c0                 (layer_c0),
    .codeword_start_c0        (codeword_start_c0),
    .commit_c0                (commit_c0),
    .commit_half_c0           (commit_half_c0),
    .commit_address_c0        (commit_address_c0),
    .read_c1                  (read_c1),
    .read_half_c1             (read_half_c1),
    .edge_read_c2             (edge_read_c2),
    .edge_word_c2             (edge_word_c2),
    .edge_bank_c2             (edge_bank_c2),
    .edge_load_c3             (edge_load_c3),
    .edge_half_c3             (edge_half_c3),
    .edge_bank_c3             (edge_bank_c3),
    .layer_odd_c3             (layer_odd_c3),
    .check_half_c3            (check_half_c3),
    .pos_c4                   (pos_c4),
    .first_iter_c4            (first_iter_c4),
    .read_c5                  (read_c5),
    .check_half_c5            (check_half_c5),
    .first_circulant_c5       (first_circulant_c5),
    .read_c6                  (read_c6),
    .half_c6                  (half_c6),
    .pos_c6                   (pos_c6),
    .layer_start_c6           (layer_start_c6),
    .edge_c6                  (edge_c6),
    .close_c6                 (close_c6),
    .layer_odd_c6             (layer_odd_c6),
    .close_c7                 (close_c7),
    .layer_c7                 (layer_c7),
    .write_back_u0            (write_back_u0),
    .write_back_half_u0       (write_back_half_u0),
    .write_back_check_half_u0 (write_back_check_half_u0),
    .write_back_pos_u0        (write_back_pos_u0),
    .write_back_layer_odd_u0  (write_back_layer_odd_u0),
    .write_back_u1            (write_back_u1),
    .write_back_half_u1       (write_back_half_u1),
    .write_back_u6            (write_back_u6),
    .write_back_half_u6       (write_back_half_u6),
    .write_back_address_u6    (write_back_address_u6),
    .hard_buffer_u6           (hard_buffer_u6)
  );

  // Load staging
  logic [191:0] commit_data;

  ldpc_slice_load u_load (
    .clk            (clk),
    .reset_n        (core_reset_n[1]),
    .ld_valid       (ld_valid),
    .ld_beat        (ld_beat),
    .ld_data        (ld_data),
    .commit_c0      (commit_c0),
    .commit_half_c0 (commit_half_c0),
    .commit_data    (commit_data)
  );

  // Inverse port register, u6
  logic [223:0] write_back_u6_data;
  logic [191:0] posterior_u6;
  logic [31:0]  hard_u6;
  logic [31:0]  change_u6;

  always_ff @(posedge clk) begin
    write_back_u6_data <= inv_vn;
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_unpack
    assign posterior_u6[6 * lane +: 6] = write_back_u6_data[7 * lane +: 6];
    assign hard_u6[lane] = write_back_u6_data[7 * lane + 5];
    assign change_u6[lane] = write_back_u6_data[7 * lane + 6];
  end

  // Variable-node banks
  logic [191:0] bank_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_bank
    ldpc_slice_bank #(
      .HALF (half)
    ) u_bank (
      .clk                (clk),
      .reset_n            (core_reset_n[1]),
      .read               (read_c0 & (read_half_c0 == half)),
      .read_address       (read_address_c0),
      .write_back         (write_back_u6 & (write_back_half_u6 == half)),
      .write_back_address (write_back_address_u6),
      .write_back_data    (posterior_u6),
      .commit             (commit_c0 & (commit_half_c0 == half)),
      .commit_address     (commit_address_c0),
      .commit_data        (commit_data),
      .read_data          (bank_data[half])
    );
  end

  // Forward port register, c2
  always_ff @(posedge clk) begin
    if (read_c1) begin
      fwd_vn <= bank_data[read_half_c1];
    end
  end

  // Hard decisions, address {column, half}
  ldpc_slice_hard u_hard (
    .clk           (clk),
    .reset_n       (core_reset_n[1]),
    .write         (write_back_u6),
    .write_buffer  (hard_buffer_u6),
    .write_address ({write_back_address_u6[6:0], write_back_half_u6}),
    .write_data    (hard_u6),
    .hd_rd_valid   (hd_rd_valid),
    .hd_rd_buf     (hd_rd_buf),
    .hd_rd_addr    (hd_rd_addr),
    .hd_rd_data    (hd_rd_data)
  );

  // Change flags, u7
  always_ff @(posedge clk) begin
    if (!core_reset_n[1]) begin
      st_hd_change <= 1'b0;
    end else begin
      st_hd_change <= write_back_u6 & (|change_u6);
    end
  end

  // Edge signs
  logic [31:0] q_sign_c6;
  logic [31:0] edge_sign_c4;

  ldpc_slice_edge u_edge (
    .clk      (clk),
    .read_c2  (edge_read_c2),
    .word_c2  (edge_word_c2),
    .bank_c2  (edge_bank_c2),
    .load_c3  (edge_load_c3),
    .half_c3  (edge_half_c3),
    .bank_c3  (edge_bank_c3),
    .read_c6  (read_c6),
    .half_c6  (half_c6),
    .edge_c6  (edge_c6),
    .sign_c6  (q_sign_c6),
    .sign_c4  (edge_sign_c4)
  );

  // Check state
  logic [15:0] closed_c7 [64];
  logic [4:0]  old_magnitude_c4 [32];
  logic [31:0] old_sign_c4;
  logic [4:0]  new_magnitude_u0 [32];
  logic [31:0] new_sign_u0;

  ldpc_slice_state u_state (
    .clk              (clk),
    .reset_n          (core_reset_n[2]),
    .layer_start_c0   (layer_start_c0),
    .layer_c0         (layer_c0),
    .close_c6         (close_c6),
    .layer_odd_c6     (layer_odd_c6),
    .close_c7         (close_c7),
    .layer_c7         (layer_c7),
    .closed_c7        (closed_c7),
    .layer_odd_c3     (layer_odd_c3),
    .check_half_c3    (check_half_c3),
    .pos_c4           (pos_c4),
    .old_magnitude_c4 (old_magnitude_c4),
    .old_sign_c4      (old_sign_c4),
    .layer_odd_u0     (write_back_layer_odd_u0),
    .check_half_u0    (write_back_check_half_u0),
    .pos_u0           (write_back_pos_u0),
    .new_magnitude_u0 (new_magnitude_u0),
    .new_sign_u0      (new_sign_u0)
  );

  // Message FIFO
  logic [255:0] fifo_data_c6;
  logic [255:0] fifo_data_u1;

  ldpc_slice_fifo u_fifo (
    .clk         (clk),
    .reset_n     (core_reset_n[3]),
    .push        (read_c6),
    .push_half   (half_c6),
    .push_data   (fifo_data_c6),
    .pop         (write_back_u0),
    .pop_half    (write_back_half_u0),
    .pop_half_u1 (write_back_half_u1),
    .pop_data_u1 (fifo_data_u1)
  );

  // Check lanes
  ldpc_slice_check u_check (
    .clk                (clk),
    .reset_n            (core_reset_n[3]),
    .fwd_chk            (fwd_chk),
    .codeword_start_c0  (codeword_start_c0),
    .first_iter_c4      (first_iter_c4),
    .read_c5            (read_c5),
    .check_half_c5      (check_half_c5),
    .first_circulant_c5 (first_circulant_c5),
    .pos_c6             (pos_c6),
    .layer_start_c6     (layer_start_c6),
    .close_c7           (close_c7),
    .write_back_u1      (write_back_u1),
    .old_magnitude_c4   (old_magnitude_c4),
    .old_sign_c4        (old_sign_c4),
    .edge_sign_c4       (edge_sign_c4),
    .offset             (offset),
    .q_sign_c6          (q_sign_c6),
    .fifo_data_c6       (fifo_data_c6),
    .closed_c7          (closed_c7),
    .new_magnitude_u0   (new_magnitude_u0),
    .new_sign_u0        (new_sign_u0),
    .fifo_data_u1       (fifo_data_u1),
    .inv_chk            (inv_chk),
    .st_parity_fail     (st_parity_fail)
  );

endmodule
