// Slice layout for the east and west copies
module ldpc_slice_we (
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
  input  logic         cmd_rd_row_flag,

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
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  ldpc_slice u_core (.*);

endmodule
