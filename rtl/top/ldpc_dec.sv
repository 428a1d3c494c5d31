// Decoder top level
module ldpc_dec (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [47:0] rx_data,
  input  logic        rx_sob,
  input  logic        rx_eob,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic       frontend_rst_n;
  logic       controller_rst_n;
  logic       output_rst_n;
  logic       access_rst_n;
  logic [3:0] slice_rst_n;
  logic       port_enable;
  logic       regs_rst_n;
  logic       access_cfg_rst_n;
  logic [3:0] slice_cfg_rst_n;
  logic       axi_port_enable;
  logic       start_enable;

  ldpc_reset_tree u_reset (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .frontend_rst_n   (frontend_rst_n),
    .controller_rst_n (controller_rst_n),
    .output_rst_n     (output_rst_n),
    .access_rst_n     (access_rst_n),
    .slice_rst_n      (slice_rst_n),
    .port_enable      (port_enable),
    .regs_rst_n       (regs_rst_n),
    .access_cfg_rst_n (access_cfg_rst_n),
    .slice_cfg_rst_n  (slice_cfg_rst_n),
    .axi_port_enable  (axi_port_enable),
    .start_enable     (start_enable)
  );

  // Registers and core-side accesses
  logic        cfg_run;
  logic        cfg_et_en;
  logic [3:0]  cfg_max_iter;
  logic [3:0]  cfg_pre_log2;
  logic [7:0]  cfg_llr_gain;
  logic [9:0]  cfg_puncture;
  logic [8:0]  cfg_shorten;

  logic        acc_req;
  logic        acc_write;
  logic [1:0]  acc_space;
  logic [8:0]  acc_index;
  logic [31:0] acc_wdata;
  logic        acc_rsp_toggle;
  logic [31:0] acc_rsp_rdata;
  logic        acc_rsp_error;
  logic        core_in_reset;
  logic        access_in_reset;

  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  // Only slice 0 answers register reads
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] cfg_rdata [4];
  // verilator lint_on UNUSEDSIGNAL

  logic        sch_req_valid;
  logic        sch_req_ready;
  logic        sch_req_write;
  logic [8:0]  sch_req_index;
  logic [16:0] sch_req_wdata;
  logic        sch_rsp_valid;
  logic [16:0] sch_rsp_rdata;
  logic        sch_rsp_error;

  logic        fe_busy;
  logic        ctrl_busy;
  logic        decoding;
  logic        schedule_fault;
  logic        out_busy;
  logic        out_delivered;
  logic        out_passed;

  ldpc_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (regs_rst_n),
    .port_rst_n     (axi_rst_n),
    .port_enable    (axi_port_enable),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg_run        (cfg_run),
    .cfg_et_en      (cfg_et_en),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_pre_log2   (cfg_pre_log2),
    .cfg_llr_gain   (cfg_llr_gain),
    .cfg_puncture   (cfg_puncture),
    .cfg_shorten    (cfg_shorten),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_space      (acc_space),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_rsp_toggle (acc_rsp_toggle),
    .acc_rsp_rdata  (acc_rsp_rdata),
    .acc_rsp_error  (acc_rsp_error),
    .core_in_reset  (core_in_reset)
  );

  // The registers see the core reset from the edge that samples it, a cycle before the access unit does
  assign core_in_reset = access_in_reset || !port_enable;

  ldpc_core_access u_core_access (
    .clk            (clk),
    .rst_n          (access_rst_n),
    .cfg_rst_n      (access_cfg_rst_n),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_space      (acc_space),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_rsp_toggle (acc_rsp_toggle),
    .acc_rsp_rdata  (acc_rsp_rdata),
    .acc_rsp_error  (acc_rsp_error),
    .core_in_reset  (access_in_reset),
    .fe_busy        (fe_busy),
    .ctrl_busy      (ctrl_busy),
    .decoding       (decoding),
    .schedule_fault (schedule_fault),
    .out_busy       (out_busy),
    .out_delivered  (out_delivered),
    .out_passed     (out_passed),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[0]),
    .sch_req_valid  (sch_req_valid),
    .sch_req_ready  (sch_req_ready),
    .sch_req_write  (sch_req_write),
    .sch_req_index  (sch_req_index),
    .sch_req_wdata  (sch_req_wdata),
    .sch_rsp_valid  (sch_rsp_valid),
    .sch_rsp_rdata  (sch_rsp_rdata),
    .sch_rsp_error  (sch_rsp_error)
  );

  // Front end
  logic        fe_valid;
  logic        fe_ready;
  logic [95:0] fe_data;
  logic        fe_last;
  logic        fe_truncated;
  logic [8:0]  fe_shorten;

  logic        frontend_rx_ready;

  ldpc_frontend u_frontend (
    .clk          (clk),
    .rst_n        (frontend_rst_n),
    .rx_valid     (rx_valid && port_enable),
    .rx_ready     (frontend_rx_ready),
    .rx_data      (rx_data),
    .rx_sob       (rx_sob),
    .rx_eob       (rx_eob),
    .cfg_pre_log2 (cfg_pre_log2),
    .cfg_llr_gain (cfg_llr_gain),
    .cfg_puncture (cfg_puncture),
    .cfg_shorten  (cfg_shorten),
    .fe_valid     (fe_valid),
    .fe_ready     (fe_ready),
    .fe_data      (fe_data),
    .fe_last      (fe_last),
    .fe_truncated (fe_truncated),
    .fe_shorten   (fe_shorten),
    .fe_busy      (fe_busy)
  );

  assign rx_ready = frontend_rx_ready && port_enable;

  // Controller
  logic        out_valid;
  logic        out_ready;
  logic        out_buf;
  logic [7:0]  out_status;
  logic [8:0]  out_shorten;
  logic        out_free;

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
  logic [3:0]  st_parity_fail;
  logic [3:0]  st_hd_change;
  logic [6:0]  fwd_rot;
  logic [6:0]  inv_rot;

  ldpc_controller u_controller (
    .clk                (clk),
    .rst_n              (controller_rst_n),
    .cfg_run            (cfg_run),
    .cfg_et_en          (cfg_et_en),
    .cfg_max_iter       (cfg_max_iter),
    .start_enable       (start_enable),
    .fe_valid           (fe_valid),
    .fe_ready           (fe_ready),
    .fe_data            (fe_data),
    .fe_last            (fe_last),
    .fe_truncated       (fe_truncated),
    .fe_shorten         (fe_shorten),
    .ctrl_busy          (ctrl_busy),
    .decoding           (decoding),
    .schedule_fault     (schedule_fault),
    .sch_req_valid      (sch_req_valid),
    .sch_req_ready      (sch_req_ready),
    .sch_req_write      (sch_req_write),
    .sch_req_index      (sch_req_index),
    .sch_req_wdata      (sch_req_wdata),
    .sch_rsp_valid      (sch_rsp_valid),
    .sch_rsp_rdata      (sch_rsp_rdata),
    .sch_rsp_error      (sch_rsp_error),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_buf            (out_buf),
    .out_status         (out_status),
    .out_shorten        (out_shorten),
    .out_free           (out_free),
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
    .cmd_wb_valid       (cmd_wb_valid),
    .cmd_wb_col         (cmd_wb_col),
    .cmd_wb_slot        (cmd_wb_slot),
    .cmd_wb_half        (cmd_wb_half),
    .cmd_wb_chk_half    (cmd_wb_chk_half),
    .cmd_wb_pos         (cmd_wb_pos),
    .cmd_wb_layer_odd   (cmd_wb_layer_odd),
    .cmd_wb_hd_buf      (cmd_wb_hd_buf),
    .cmd_ld_valid       (cmd_ld_valid),
    .cmd_ld_half        (cmd_ld_half),
    .cmd_ld_col         (cmd_ld_col),
    .cmd_ld_slot        (cmd_ld_slot),
    .ld_valid           (ld_valid),
    .ld_beat            (ld_beat),
    .ld_data            (ld_data),
    .st_parity_fail     (st_parity_fail),
    .st_hd_change       (st_hd_change),
    .fwd_rot            (fwd_rot),
    .inv_rot            (inv_rot)
  );

  // Output
  logic        hd_rd_valid;
  logic        hd_rd_buf;
  logic [7:0]  hd_rd_addr;
  logic [31:0] hd_rd_data [4];

  logic        output_dec_valid;

  ldpc_output u_output (
    .clk           (clk),
    .rst_n         (output_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_buf       (out_buf),
    .out_status    (out_status),
    .out_shorten   (out_shorten),
    .out_free      (out_free),
    .out_delivered (out_delivered),
    .out_passed    (out_passed),
    .out_busy      (out_busy),
    .hd_rd_valid   (hd_rd_valid),
    .hd_rd_buf     (hd_rd_buf),
    .hd_rd_addr    (hd_rd_addr),
    .hd_rd_data_0  (hd_rd_data[0]),
    .hd_rd_data_1  (hd_rd_data[1]),
    .hd_rd_data_2  (hd_rd_data[2]),
    .hd_rd_data_3  (hd_rd_data[3]),
    .dec_valid     (output_dec_valid),
    .dec_ready     (dec_ready && port_enable),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_status    (dec_status)
  );

  assign dec_valid = output_dec_valid && port_enable;

  // Slices and crossbar
  logic [191:0] fwd_vn [4];
  logic [191:0] fwd_chk [4];
  logic [223:0] inv_chk [4];
  logic [223:0] inv_vn [4];
  logic [7:0]   slice_scan_in [4];
  logic [7:0]   slice_scan_out [4];
  logic [3:0]   xbar_scan_out;

  // North and south copies take the wide layout, east and west the tall one
  for (genvar n = 0; n < 4; n++) begin : g_slice
    if (n % 2 == 0) begin : g_ns
      ldpc_slice_ns u_slice (
        .clk                (clk),
        .rst_n              (slice_rst_n[n]),
        .fwd_vn             (fwd_vn[n]),
        .fwd_chk            (fwd_chk[n]),
        .inv_chk            (inv_chk[n]),
        .inv_vn             (inv_vn[n]),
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
        .cmd_wb_valid       (cmd_wb_valid),
        .cmd_wb_col         (cmd_wb_col),
        .cmd_wb_slot        (cmd_wb_slot),
        .cmd_wb_half        (cmd_wb_half),
        .cmd_wb_chk_half    (cmd_wb_chk_half),
        .cmd_wb_pos         (cmd_wb_pos),
        .cmd_wb_layer_odd   (cmd_wb_layer_odd),
        .cmd_wb_hd_buf      (cmd_wb_hd_buf),
        .cmd_ld_valid       (cmd_ld_valid),
        .cmd_ld_half        (cmd_ld_half),
        .cmd_ld_col         (cmd_ld_col),
        .cmd_ld_slot        (cmd_ld_slot),
        .ld_valid           (ld_valid[n]),
        .ld_beat            (ld_beat),
        .ld_data            (ld_data),
        .hd_rd_valid        (hd_rd_valid),
        .hd_rd_buf          (hd_rd_buf),
        .hd_rd_addr         (hd_rd_addr),
        .hd_rd_data         (hd_rd_data[n]),
        .cfg_rst_n          (slice_cfg_rst_n[n]),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rdata          (cfg_rdata[n]),
        .st_parity_fail     (st_parity_fail[n]),
        .st_hd_change       (st_hd_change[n]),
        .scan_en            (scan_en),
        .scan_in            (slice_scan_in[n]),
        .scan_out           (slice_scan_out[n])
      );
    end else begin : g_we
      ldpc_slice_we u_slice (
        .clk                (clk),
        .rst_n              (slice_rst_n[n]),
        .fwd_vn             (fwd_vn[n]),
        .fwd_chk            (fwd_chk[n]),
        .inv_chk            (inv_chk[n]),
        .inv_vn             (inv_vn[n]),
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
        .cmd_wb_valid       (cmd_wb_valid),
        .cmd_wb_col         (cmd_wb_col),
        .cmd_wb_slot        (cmd_wb_slot),
        .cmd_wb_half        (cmd_wb_half),
        .cmd_wb_chk_half    (cmd_wb_chk_half),
        .cmd_wb_pos         (cmd_wb_pos),
        .cmd_wb_layer_odd   (cmd_wb_layer_odd),
        .cmd_wb_hd_buf      (cmd_wb_hd_buf),
        .cmd_ld_valid       (cmd_ld_valid),
        .cmd_ld_half        (cmd_ld_half),
        .cmd_ld_col         (cmd_ld_col),
        .cmd_ld_slot        (cmd_ld_slot),
        .ld_valid           (ld_valid[n]),
        .ld_beat            (ld_beat),
        .ld_data            (ld_data),
        .hd_rd_valid        (hd_rd_valid),
        .hd_rd_buf          (hd_rd_buf),
        .hd_rd_addr         (hd_rd_addr),
        .hd_rd_data         (hd_rd_data[n]),
        .cfg_rst_n          (slice_cfg_rst_n[n]),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rdata          (cfg_rdata[n]),
        .st_parity_fail     (st_parity_fail[n]),
        .st_hd_change       (st_hd_change[n]),
        .scan_en            (scan_en),
        .scan_in            (slice_scan_in[n]),
        .scan_out           (slice_scan_out[n])
      );
    end
  end

  ldpc_xbar u_xbar (
    .clk       (clk),
    .fwd_in_0  (fwd_vn[0]),
    .fwd_in_1  (fwd_vn[1]),
    .fwd_in_2  (fwd_vn[2]),
    .fwd_in_3  (fwd_vn[3]),
    .fwd_out_0 (fwd_chk[0]),
    .fwd_out_1 (fwd_chk[1]),
    .fwd_out_2 (fwd_chk[2]),
    .fwd_out_3 (fwd_chk[3]),
    .fwd_rot   (fwd_rot),
    .inv_in_0  (inv_chk[0]),
    .inv_in_1  (inv_chk[1]),
    .inv_in_2  (inv_chk[2]),
    .inv_in_3  (inv_chk[3]),
    .inv_out_0 (inv_vn[0]),
    .inv_out_1 (inv_vn[1]),
    .inv_out_2 (inv_vn[2]),
    .inv_out_3 (inv_vn[3]),
    .inv_rot   (inv_rot),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_out[3][3:0]),
    .scan_out  (xbar_scan_out)
  );

  // Scan chains: chain k through slices 2(k/8) and 2(k/8) + 1, chains 8 to 11 on through the crossbar
  assign slice_scan_in[0] = scan_in[7:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = scan_in[15:8];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign scan_out[7:0] = slice_scan_out[1];
  assign scan_out[11:8] = xbar_scan_out;
  assign scan_out[15:12] = slice_scan_out[3][7:4];

endmodule
