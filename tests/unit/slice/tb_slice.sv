// Slice unit testbench
module tb_slice;

  // Field order of slice_case.py
  typedef struct packed {
    logic        rst_n;
    logic        cfg_rst_n;
    logic        rd_valid;
    logic [6:0]  rd_col;
    logic        rd_slot;
    logic        rd_half;
    logic        rd_chk_half;
    logic [4:0]  rd_pos;
    logic [3:0]  rd_layer;
    logic        rd_layer_start;
    logic        rd_layer_end;
    logic        rd_first_iter;
    logic        rd_cw_start;
    logic [8:0]  rd_edge;
    logic        rd_row_flag;
    logic        wb_valid;
    logic [6:0]  wb_col;
    logic        wb_slot;
    logic        wb_half;
    logic        wb_chk_half;
    logic [4:0]  wb_pos;
    logic        wb_layer_odd;
    logic        wb_hd_buf;
    logic        ld_commit;
    logic        ld_half;
    logic [6:0]  ld_col;
    logic        ld_slot;
    logic        ld_valid;
    logic [1:0]  ld_beat;
    logic [95:0] ld_data;
    logic        hd_valid;
    logic        hd_buf;
    logic [7:0]  hd_addr;
    logic        cfg_valid;
    logic        cfg_write;
    logic [5:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic [4:0]  fwd_rot;
    logic [4:0]  inv_rot;
  } stimulus_t;

  typedef struct packed {
    logic         fwd_check;
    logic [191:0] fwd_vn;
    logic         inv_check;
    logic [223:0] inv_chk;
    logic         status_check;
    logic         parity_fail;
    logic         hd_change;
    logic         hd_check;
    logic [31:0]  hd_data;
    logic         cfg_check;
    logic [31:0]  cfg_rdata;
  } expected_t;

  localparam int MAX_CYCLES = 16384;

  stimulus_t stimulus [MAX_CYCLES];
  expected_t expected [MAX_CYCLES];
  stimulus_t now;
  int        cycles;
  int        cycle;
  int        checks;
  int        errors;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Device
  logic [191:0] fwd_vn;
  logic [191:0] fwd_chk;
  logic [223:0] inv_chk;
  logic [223:0] inv_vn;
  logic [31:0]  hd_rd_data;
  logic [31:0]  cfg_rdata;
  logic         st_parity_fail;
  logic         st_hd_change;
  logic [7:0]   scan_out;

  ldpc_slice u_slice (
    .clk                (clk),
    .rst_n              (now.rst_n),
    .fwd_vn             (fwd_vn),
    .fwd_chk            (fwd_chk),
    .inv_chk            (inv_chk),
    .inv_vn             (inv_vn),
    .cmd_rd_valid       (now.rd_valid),
    .cmd_rd_col         (now.rd_col),
    .cmd_rd_slot        (now.rd_slot),
    .cmd_rd_half        (now.rd_half),
    .cmd_rd_chk_half    (now.rd_chk_half),
    .cmd_rd_pos         (now.rd_pos),
    .cmd_rd_layer       (now.rd_layer),
    .cmd_rd_layer_start (now.rd_layer_start),
    .cmd_rd_layer_end   (now.rd_layer_end),
    .cmd_rd_first_iter  (now.rd_first_iter),
    .cmd_rd_cw_start    (now.rd_cw_start),
    .cmd_rd_edge        (now.rd_edge),
    .cmd_rd_row_flag    (now.rd_row_flag),
    .cmd_wb_valid       (now.wb_valid),
    .cmd_wb_col         (now.wb_col),
    .cmd_wb_slot        (now.wb_slot),
    .cmd_wb_half        (now.wb_half),
    .cmd_wb_chk_half    (now.wb_chk_half),
    .cmd_wb_pos         (now.wb_pos),
    .cmd_wb_layer_odd   (now.wb_layer_odd),
    .cmd_wb_hd_buf      (now.wb_hd_buf),
    .cmd_ld_valid       (now.ld_commit),
    .cmd_ld_half        (now.ld_half),
    .cmd_ld_col         (now.ld_col),
    .cmd_ld_slot        (now.ld_slot),
    .ld_valid           (now.ld_valid),
    .ld_beat            (now.ld_beat),
    .ld_data            (now.ld_data),
    .hd_rd_valid        (now.hd_valid),
    .hd_rd_buf          (now.hd_buf),
    .hd_rd_addr         (now.hd_addr),
    .hd_rd_data         (hd_rd_data),
    .cfg_rst_n          (now.cfg_rst_n),
    .cfg_valid          (now.cfg_valid),
    .cfg_write          (now.cfg_write),
    .cfg_addr           (now.cfg_addr),
    .cfg_wdata          (now.cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .st_parity_fail     (st_parity_fail),
    .st_hd_change       (st_hd_change),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Crossbar loop-back inside the slice's 32 lanes, two registers each way
  logic [191:0] forward_stage;
  logic [223:0] inverse_stage;

  always @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      forward_stage[6 * lane +: 6] <= fwd_vn[6 * ((lane + int'(now.fwd_rot)) % 32) +: 6];
      inverse_stage[7 * lane +: 7] <= inv_chk[7 * ((lane + 32 - int'(now.inv_rot)) % 32) +: 7];
    end
    fwd_chk <= forward_stage;
    inv_vn <= inverse_stage;
  end

  // Load the case
  initial begin
    string folder;
    int    file;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "tb_slice: no +case=FOLDER");
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    file = $fopen({folder, "/cycles.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", cycles) != 1) begin
      $fatal(1, "tb_slice: cannot read %s/cycles.txt", folder);
    end
    $fclose(file);
    $display("tb_slice: %0d cycles from %s", cycles, folder);
    cycle = 0;
    checks = 0;
    errors = 0;
    now = stimulus[0];
  end

  // Hold the assertions off until the resets have reached every register
  initial begin
    $assertoff;
    wait (cycle == 24);
    $asserton;
  end

  // Report one mismatch
  task automatic mismatch(input string name, input logic [255:0] got, input logic [255:0] want);
    errors++;
    if (errors <= 10) begin
      $display("tb_slice: cycle %0d %s: got %h, expected %h", cycle, name, got, want);
    end
  endtask

  // Compare the outputs of this cycle, then drive the next one
  always @(posedge clk) begin
    expected_t want;
    want = expected[cycle];
    if (want.fwd_check) begin
      checks++;
      if (fwd_vn !== want.fwd_vn) mismatch("fwd_vn", 256'(fwd_vn), 256'(want.fwd_vn));
    end
    if (want.inv_check) begin
      checks++;
      if (inv_chk !== want.inv_chk) mismatch("inv_chk", 256'(inv_chk), 256'(want.inv_chk));
    end
    if (want.status_check) begin
      if (st_parity_fail !== want.parity_fail) mismatch("st_parity_fail", 256'(st_parity_fail), 256'(want.parity_fail));
      if (st_hd_change !== want.hd_change) mismatch("st_hd_change", 256'(st_hd_change), 256'(want.hd_change));
      if (scan_out !== 8'd0) mismatch("scan_out", 256'(scan_out), 256'(0));
    end
    if (want.hd_check) begin
      checks++;
      if (hd_rd_data !== want.hd_data) mismatch("hd_rd_data", 256'(hd_rd_data), 256'(want.hd_data));
    end
    if (want.cfg_check) begin
      checks++;
      if (cfg_rdata !== want.cfg_rdata) mismatch("cfg_rdata", 256'(cfg_rdata), 256'(want.cfg_rdata));
    end
    if (cycle % 1000 == 0) begin
      $display("tb_slice: cycle %0d, %0d checks, %0d errors", cycle, checks, errors);
    end
    if (cycle + 1 == cycles) begin
      if (errors != 0 || checks == 0) begin
        $fatal(1, "tb_slice: FAIL, %0d errors in %0d checks", errors, checks);
      end
      $display("tb_slice: PASS, %0d checks", checks);
      $finish;
    end
    cycle <= cycle + 1;
    now <= stimulus[cycle + 1];
  end

endmodule
