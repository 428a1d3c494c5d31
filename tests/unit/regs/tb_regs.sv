// Register unit bench

`timescale 1ns/1ps

module tb_regs;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        cfg_rst_n;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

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

  logic        fe_busy = 1'b0;
  logic        ctrl_busy = 1'b0;
  logic        out_busy = 1'b0;
  logic        out_delivered = 1'b0;
  logic        out_passed = 1'b0;

  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic        sch_req_valid;
  logic        sch_req_ready;
  logic        sch_req_write;
  logic [8:0]  sch_req_index;
  logic [16:0] sch_req_wdata;
  logic        sch_rsp_valid;
  logic [16:0] sch_rsp_rdata;
  logic        sch_rsp_error;

  ldpc_regs u_regs (.*);
  ldpc_core_access u_access (.*);

  int errors = 0;
  longint cycle = 0;
  int phase;

  // axi_clk rises on every second clk edge; +phase=1 moves it by one clk cycle
  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    clk = 1'b0;
    axi_clk = 1'b0;
    if (phase != 0) begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
    forever begin
      #0.5 clk = 1'b1;
      axi_clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // AXI reset as delivered into the clk domain
  always @(posedge clk) cfg_rst_n <= axi_rst_n;

  // slice 0: OFFSET at word 0, read data two cycles after the request
  logic [2:0]  offset;
  logic [31:0] slice_stage;
  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      offset <= 3'd1;
    end else if (cfg_valid && cfg_write && cfg_addr == 6'd0) begin
      offset <= cfg_wdata[2:0];
    end
    slice_stage <= cfg_valid && !cfg_write ? (cfg_addr == 6'd0 ? {29'd0, offset} : 32'd0) : 32'hxxxx_xxxx;
    cfg_rdata <= slice_stage;
  end

  // controller: schedule entries, refused writes while RUN or BUSY
  logic [16:0] schedule [384];
  int unsigned rng = 32'h2545_F491;
  logic hold_schedule = 1'b0;
  logic pending = 1'b0;
  int delay;
  logic pending_write;
  logic [8:0] pending_index;
  logic [16:0] pending_wdata;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      sch_req_ready <= 1'b0;
      sch_rsp_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      sch_rsp_valid <= 1'b0;
      sch_req_ready <= !hold_schedule && !pending && rand32() % 2 == 0;
      if (sch_req_valid && sch_req_ready) begin
        pending <= 1'b1;
        delay <= int'(rand32() % 4);
        pending_write <= sch_req_write;
        pending_index <= sch_req_index;
        pending_wdata <= sch_req_wdata;
        sch_req_ready <= 1'b0;
      end
      if (pending && !hold_schedule) begin
        if (delay == 0) begin
          pending <= 1'b0;
          sch_rsp_valid <= 1'b1;
          sch_rsp_error <= pending_write && (cfg_run || fe_busy || ctrl_busy || out_busy);
          sch_rsp_rdata <= schedule[pending_index];
          if (pending_write && !(cfg_run || fe_busy || ctrl_busy || out_busy)) begin
            schedule[pending_index] <= pending_wdata;
          end
        end else begin
          delay <= delay - 1;
        end
      end
    end
  end

  // AXI master
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int w_delay = 0);
    fork
      begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
        do @(posedge axi_clk); while (!s_axil_awready);
        #0.1 s_axil_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) @(posedge axi_clk);
        #0.1 s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        do @(posedge axi_clk); while (!s_axil_wready);
        #0.1 s_axil_wvalid = 1'b0;
      end
    join
    s_axil_bready = 1'b1;
    do @(posedge axi_clk); while (!s_axil_bvalid);
    resp = s_axil_bresp;
    #0.1 s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    do @(posedge axi_clk); while (!s_axil_arready);
    #0.1 s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    #0.1 s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== want || resp !== want_resp) begin
      $display("ERROR cycle %0d: read %h gave %h resp %0d, want %h resp %0d", cycle, addr, data, resp, want, want_resp);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want_resp = OKAY);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want_resp) begin
      $display("ERROR cycle %0d: write %h gave resp %0d, want %0d", cycle, addr, resp, want_resp);
      errors++;
    end
  endtask

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic deliver(input int count, input int failed);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      out_delivered = 1'b1;
      out_passed = k >= failed;
      @(negedge clk);
      out_delivered = 1'b0;
      out_passed = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
    #0.1;
  endtask

  // no response may appear without a request waiting for it
  logic read_waiting = 1'b0;
  logic write_waiting = 1'b0;
  always @(posedge axi_clk) begin
    if (axi_rst_n && s_axil_rvalid && !s_axil_rready && !read_waiting) begin
      $display("ERROR cycle %0d: read response nobody waits for", cycle);
      errors++;
    end
    if (axi_rst_n && s_axil_bvalid && !s_axil_bready && !write_waiting) begin
      $display("ERROR cycle %0d: write response nobody waits for", cycle);
      errors++;
    end
  end

  initial begin
    #100000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] unmapped [8];
    unmapped = '{16'h001C, 16'h00FC, 16'h0200, 16'h0FFC, 16'h1600, 16'h17FC, 16'h2000, 16'hFFFC};

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awprot = 3'd0;
    s_axil_arprot = 3'd0;
    s_axil_awaddr = '0;
    s_axil_araddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("registers: axi_clk phase %0d", phase);

    // both resets
    axi_cycles(10);
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
          "AXI outputs in reset");
    axi_cycles(10);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    axi_cycles(2);

    $display("reset values");
    read_waiting = 1'b1;
    write_waiting = 1'b1;
    expect_read(16'h0000, 32'h4C44_5043);
    expect_read(16'h0004, 32'h0000_00C2);
    expect_read(16'h0008, 32'h0000_0C09);
    expect_read(16'h000C, 32'h0002_0010);
    expect_read(16'h0010, 32'h0000_0000);
    expect_read(16'h0014, 32'h0000_0000);
    expect_read(16'h0018, 32'h0000_0000);
    expect_read(16'h0100, 32'h0000_0001);
    expect_read(16'h0104, 32'h0000_0000);
    check(!cfg_run && cfg_et_en && cfg_max_iter == 12 && cfg_pre_log2 == 9 && cfg_llr_gain == 8'h0C
          && cfg_puncture == 16 && cfg_shorten == 2, "fields at reset");

    $display("byte strobes and limits");
    expect_write(16'h0004, 32'hFFFF_FFF3, 4'hF);
    expect_read(16'h0004, 32'h0000_00F3);
    check(cfg_run && cfg_et_en && cfg_max_iter == 12, "CONTROL fields, MAX_ITER above 12");
    expect_write(16'h0004, 32'h0000_0000, 4'hE);
    expect_read(16'h0004, 32'h0000_00F3);
    expect_write(16'h0004, 32'h0000_0000, 4'h1);
    check(!cfg_run && !cfg_et_en && cfg_max_iter == 1, "MAX_ITER 0 taken as 1");
    expect_write(16'h0008, 32'h0000_AB02, 4'h1);
    expect_read(16'h0008, 32'h0000_0C02);
    check(cfg_pre_log2 == 4, "PRE_LOG2 below 4");
    expect_write(16'h0008, 32'h0000_AB0F, 4'h2);
    expect_read(16'h0008, 32'h0000_AB02);
    expect_write(16'h0008, 32'h0000_000D, 4'h1);
    check(cfg_pre_log2 == 12 && cfg_llr_gain == 8'hAB, "PRE_LOG2 above 12");
    expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF);
    expect_read(16'h000C, 32'h01FF_03FF);
    expect_write(16'h000C, 32'h0055_0000, 4'h4);
    expect_read(16'h000C, 32'h0155_03FF);
    expect_write(16'h000C, 32'h0000_0012, 4'h3);
    expect_read(16'h000C, 32'h0155_0012);
    check(cfg_puncture == 10'h012 && cfg_shorten == 9'h155, "CODE fields");
    expect_write(16'h0004, 32'h0000_00C2, 4'hF);

    $display("unmapped and read-only addresses");
    foreach (unmapped[k]) begin
      expect_read(unmapped[k], 32'h0, DECERR);
      expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    expect_write(16'h0000, 32'h0, 4'hF);
    expect_write(16'h0010, 32'hFFFF_FFFF, 4'hF);
    expect_write(16'h0014, 32'hFFFF_FFFF, 4'hF);
    expect_write(16'h0018, 32'hFFFF_FFFF, 4'hF);
    expect_read(16'h0000, 32'h4C44_5043);
    expect_read(16'h0014, 32'h0);
    expect_read(16'h0003, 32'h4C44_5043);

    $display("slice window");
    expect_write(16'h0100, 32'h0000_0005, 4'hF);
    expect_read(16'h0100, 32'h0000_0005);
    expect_write(16'h0104, 32'hFFFF_FFFF, 4'hF);
    expect_read(16'h01FC, 32'h0);
    expect_write(16'h0100, 32'h0000_0002, 4'h7, SLVERR);
    expect_read(16'h0100, 32'h0000_0005);

    $display("schedule");
    for (int e = 0; e < 384; e += 61) begin
      expect_write(16'h1000 + 16'(4 * e), 32'hFFFE_0000 | 32'(e * 37), 4'hF);
    end
    expect_write(16'h15FC, 32'h0001_ABCD, 4'hF);
    for (int e = 0; e < 384; e += 61) begin
      expect_read(16'h1000 + 16'(4 * e), 32'h0000_0000 | 32'(e * 37));
    end
    expect_read(16'h15FC, 32'h0001_ABCD);
    expect_write(16'h15FC, 32'h0000_1111, 4'hB, SLVERR);
    expect_write(16'h0004, 32'h0000_00C3, 4'hF);
    expect_write(16'h15FC, 32'h0000_2222, 4'hF, SLVERR);
    expect_read(16'h15FC, 32'h0001_ABCD);
    expect_write(16'h0004, 32'h0000_00C2, 4'hF);
    out_busy = 1'b1;
    expect_write(16'h15FC, 32'h0000_3333, 4'hF, SLVERR);
    out_busy = 1'b0;
    expect_read(16'h15FC, 32'h0001_ABCD);

    $display("status and counters");
    fe_busy = 1'b1;
    expect_read(16'h0010, 32'h1);
    fe_busy = 1'b0;
    ctrl_busy = 1'b1;
    expect_read(16'h0010, 32'h1);
    ctrl_busy = 1'b0;
    expect_read(16'h0010, 32'h0);
    deliver(7, 3);
    expect_read(16'h0014, 32'd7);
    expect_read(16'h0018, 32'd3);

    $display("write taken before a read");
    fork
      expect_write(16'h0004, 32'h0000_0051, 4'hF);
      expect_read(16'h0004, 32'h0000_0051);
    join
    fork
      begin
        logic [1:0] r;
        axi_write(16'h0008, 32'h0000_2208, 4'hF, r, 3);
      end
      begin
        axi_cycles(1);
        expect_read(16'h0008, 32'h0000_2208);
      end
    join
    expect_write(16'h0004, 32'h0000_00C2, 4'hF);

    $display("core reset: STATUS at once, others wait");
    @(negedge clk);
    rst_n = 1'b0;
    axi_cycles(3);
    check(core_in_reset, "core_in_reset");
    expect_read(16'h0010, 32'h2);
    fork
      expect_read(16'h0014, 32'd7);
      begin
        axi_cycles(20);
        check(!s_axil_rvalid, "DECODED answered during the core reset");
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    expect_read(16'h0100, 32'h5);

    $display("core reset under a schedule access");
    hold_schedule = 1'b1;
    fork
      expect_write(16'h1004, 32'h0000_0777, 4'hF, SLVERR);
      begin
        axi_cycles(8);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        hold_schedule = 1'b0;
        rst_n = 1'b1;
      end
    join
    $display("access issued as a core reset starts waits for its end");
    fork
      expect_read(16'h0100, 32'h5);
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    expect_read(16'h1000, 32'h0);

    $display("access in the first cycle after a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(posedge axi_clk);
    #0.1;
    expect_read(16'h0018, 32'd3);

    $display("AXI reset under a schedule read");
    hold_schedule = 1'b1;
    fork
      begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 16'h15FC;
        do @(posedge axi_clk); while (!s_axil_arready);
        #0.1 s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
      end
    join
    read_waiting = 1'b0;
    axi_cycles(6);
    axi_rst_n = 1'b0;
    s_axil_rready = 1'b0;
    axi_cycles(4);
    hold_schedule = 1'b0;
    axi_cycles(14);
    axi_rst_n = 1'b1;
    read_waiting = 1'b1;
    expect_read(16'h1000 + 16'(4 * 122), 32'(122 * 37));
    expect_read(16'h0004, 32'h0000_00C2);
    expect_read(16'h0100, 32'h1);
    expect_read(16'h0014, 32'd0);
    expect_read(16'h0018, 32'd0);

    $display("AXI reset while the core finishes, next access at once");
    hold_schedule = 1'b1;
    fork
      begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 16'h15FC;
        do @(posedge axi_clk); while (!s_axil_arready);
        #0.1 s_axil_arvalid = 1'b0;
      end
    join
    read_waiting = 1'b0;
    axi_cycles(3);
    axi_rst_n = 1'b0;
    axi_cycles(16);
    axi_rst_n = 1'b1;
    read_waiting = 1'b1;
    fork
      expect_read(16'h1000, 32'h0);
      begin
        axi_cycles(3);
        hold_schedule = 1'b0;
      end
    join
    expect_read(16'h15FC, 32'h0001_ABCD);

    axi_cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
