// AXI4-Lite registers

module ldpc_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        port_rst_n,
  input  logic        port_enable,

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

  output logic        cfg_run,
  output logic        cfg_et_en,
  output logic [3:0]  cfg_max_iter,
  output logic [3:0]  cfg_pre_log2,
  output logic [7:0]  cfg_llr_gain,
  output logic [9:0]  cfg_puncture,
  output logic [8:0]  cfg_shorten,

  output logic        acc_req,
  output logic        acc_write,
  output logic [1:0]  acc_space,
  output logic [8:0]  acc_index,
  output logic [31:0] acc_wdata,
  input  logic        acc_rsp_toggle,
  input  logic [31:0] acc_rsp_rdata,
  input  logic        acc_rsp_error,
  input  logic        core_in_reset
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] SPACE_STATUS = 2'd0;
  localparam logic [1:0] SPACE_WINDOW = 2'd1;
  localparam logic [1:0] SPACE_SCHEDULE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    DECODE,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t state;

  logic [15:2] addr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        is_write;

  logic        run;
  logic        et_en;
  logic [3:0]  max_iter;
  logic [3:0]  pre_log2;
  logic [7:0]  llr_gain;
  logic [9:0]  puncture;
  logic [8:0]  shorten;

  logic        started;
  logic        expect_toggle;

  // The port closes at the first edge that samples the AXI reset, before the reset reaches this unit
  logic        awvalid;
  logic        wvalid;
  logic        arvalid;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;

  assign awvalid = s_axil_awvalid && port_enable;
  assign wvalid = s_axil_wvalid && port_enable;
  assign arvalid = s_axil_arvalid && port_enable;
  assign s_axil_awready = awready && port_enable;
  assign s_axil_wready = wready && port_enable;
  assign s_axil_arready = arready && port_enable;
  assign s_axil_bvalid = bvalid && port_enable;
  assign s_axil_rvalid = rvalid && port_enable;

  // protection is ignored
  logic unused_prot;
  assign unused_prot = ^{s_axil_awprot, s_axil_arprot};

  // address map
  logic hit_id;
  logic hit_control;
  logic hit_front_end;
  logic hit_code;
  logic hit_status;
  logic hit_status_group;
  logic hit_window;
  logic hit_schedule;

  assign hit_id = addr == 14'h0000;
  assign hit_control = addr == 14'h0001;
  assign hit_front_end = addr == 14'h0002;
  assign hit_code = addr == 14'h0003;
  assign hit_status = addr == 14'h0004;
  assign hit_status_group = addr == 14'h0004 || addr == 14'h0005 || addr == 14'h0006;
  assign hit_window = addr[15:8] == 8'h01;
  assign hit_schedule = addr[15:11] == 5'b00010 && addr[10:9] != 2'b11;

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = 32'h4C44_5043;
    end
    if (hit_control) begin
      local_rdata[0] = run;
      local_rdata[1] = et_en;
      local_rdata[7:4] = max_iter;
    end
    if (hit_front_end) begin
      local_rdata[3:0] = pre_log2;
      local_rdata[15:8] = llr_gain;
    end
    if (hit_code) begin
      local_rdata[9:0] = puncture;
      local_rdata[24:16] = shorten;
    end
  end

  // decode outcome
  logic known;
  logic refused;
  logic status_at_once;
  logic to_core;
  logic [1:0] local_resp;

  assign known = hit_id || hit_control || hit_front_end || hit_code || hit_status_group || hit_window || hit_schedule;
  assign refused = is_write && (hit_window || hit_schedule) && !(&wstrb);
  assign status_at_once = hit_status && core_in_reset;
  assign to_core = (hit_status_group || hit_window || hit_schedule) && !refused && !status_at_once;
  assign local_resp = !known ? RESP_DECERR : refused ? RESP_SLVERR : RESP_OKAY;

  // core answer or abort
  logic core_abort;
  logic core_done;

  assign core_abort = state == CORE_WAIT && core_in_reset && started;
  assign core_done = state == CORE_WAIT && !core_in_reset && acc_rsp_toggle != expect_toggle;

  logic respond;
  logic [1:0] resp;
  logic [31:0] rdata;

  assign respond = (state == DECODE && !to_core) || core_abort || core_done;

  always_comb begin
    resp = local_resp;
    rdata = local_rdata;
    if (status_at_once) begin
      rdata = 32'h0000_0002;
    end
    if (core_abort) begin
      resp = RESP_SLVERR;
      rdata = '0;
    end
    if (core_done) begin
      resp = acc_rsp_error ? RESP_SLVERR : RESP_OKAY;
      rdata = acc_rsp_rdata;
    end
  end

  // access sequence
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (awvalid) begin
            state <= WRITE_TAKE;
            awready <= 1'b1;
            wready <= 1'b1;
          end else if (arvalid) begin
            state <= READ_TAKE;
            arready <= 1'b1;
          end
        end
        WRITE_TAKE: begin
          awready <= 1'b0;
          if (wvalid) begin
            wready <= 1'b0;
            state <= DECODE;
          end
        end
        READ_TAKE: begin
          arready <= 1'b0;
          state <= DECODE;
        end
        DECODE: begin
          state <= to_core ? CORE_WAIT : RESPOND;
          acc_req <= to_core;
        end
        CORE_WAIT: begin
          if (core_abort || core_done) begin
            state <= RESPOND;
            acc_req <= 1'b0;
          end
        end
        default: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // captured request
  always_ff @(posedge axi_clk) begin
    if (state == IDLE) begin
      is_write <= awvalid;
    end
    if (awready) begin
      addr <= s_axil_awaddr[15:2];
    end
    if (arready) begin
      addr <= s_axil_araddr[15:2];
    end
    if (wready && wvalid) begin
      wdata <= s_axil_wdata;
      wstrb <= s_axil_wstrb;
    end
  end

  // core request, held until answered
  // An access counts as started from its address handshake, so that a core reset
  // between the handshake and the request still ends it with SLVERR.
  always_ff @(posedge axi_clk) begin
    if ((awready && awvalid) || (arready && arvalid)) begin
      started <= !core_in_reset;
    end
    if (state == DECODE && to_core) begin
      acc_write <= is_write;
      acc_space <= hit_window ? SPACE_WINDOW : hit_schedule ? SPACE_SCHEDULE : SPACE_STATUS;
      acc_index <= addr[10:2];
      acc_wdata <= wdata;
      expect_toggle <= acc_rsp_toggle;
    end
    if (state == CORE_WAIT && core_in_reset) begin
      expect_toggle <= acc_rsp_toggle;
    end
    if (state == CORE_WAIT && !core_in_reset) begin
      started <= 1'b1;
    end
  end

  // response channels
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
      end
      if (respond) begin
        bvalid <= is_write;
        rvalid <= !is_write;
        s_axil_bresp <= resp;
        s_axil_rresp <= resp;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (respond) begin
      s_axil_rdata <= rdata;
    end
  end

  // registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      run <= 1'b0;
      et_en <= 1'b1;
      max_iter <= 4'd12;
      pre_log2 <= 4'd9;
      llr_gain <= 8'h0C;
      puncture <= 10'h010;
      shorten <= 9'h002;
    end else if (state == DECODE && is_write) begin
      if (hit_control && wstrb[0]) begin
        run <= wdata[0];
        et_en <= wdata[1];
        max_iter <= wdata[7:4];
      end
      if (hit_front_end && wstrb[0]) begin
        pre_log2 <= wdata[3:0];
      end
      if (hit_front_end && wstrb[1]) begin
        llr_gain <= wdata[15:8];
      end
      if (hit_code && wstrb[0]) begin
        puncture[7:0] <= wdata[7:0];
      end
      if (hit_code && wstrb[1]) begin
        puncture[9:8] <= wdata[9:8];
      end
      if (hit_code && wstrb[2]) begin
        shorten[7:0] <= wdata[23:16];
      end
      if (hit_code && wstrb[3]) begin
        shorten[8] <= wdata[24];
      end
    end
  end

  // fields to the core, limited to their ranges
  assign cfg_run = run;
  assign cfg_et_en = et_en;
  assign cfg_max_iter = max_iter == 4'd0 ? 4'd1 : max_iter > 4'd12 ? 4'd12 : max_iter;
  assign cfg_pre_log2 = pre_log2 < 4'd4 ? 4'd4 : pre_log2 > 4'd12 ? 4'd12 : pre_log2;
  assign cfg_llr_gain = llr_gain;
  assign cfg_puncture = puncture;
  assign cfg_shorten = shorten;

  // address channels are taken a cycle after valid is seen, so valid and address must hold,
  // but not while the port's reset is asserted or sampled, when the master may drop them
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  aw_held: assert property (@(posedge axi_clk) disable iff (port_rst_n !== 1'b1 || port_enable !== 1'b1 || $realtime < 50ns)
    !$past(port_enable && s_axil_awvalid && !s_axil_awready) || (s_axil_awvalid && s_axil_awaddr == $past(s_axil_awaddr)))
    else $error("awvalid or awaddr changed before awready");

  ar_held: assert property (@(posedge axi_clk) disable iff (port_rst_n !== 1'b1 || port_enable !== 1'b1 || $realtime < 50ns)
    !$past(port_enable && s_axil_arvalid && !s_axil_arready) || (s_axil_arvalid && s_axil_araddr == $past(s_axil_araddr)))
    else $error("arvalid or araddr changed before arready");

endmodule
