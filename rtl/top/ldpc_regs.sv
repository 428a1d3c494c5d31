// AXI4-Lite registers

module ldpc_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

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

  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = '0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign cfg_run = 1'b0;
  assign cfg_et_en = 1'b1;
  assign cfg_max_iter = 4'd12;
  assign cfg_pre_log2 = 4'd9;
  assign cfg_llr_gain = 8'h40;
  assign cfg_puncture = 10'h010;
  assign cfg_shorten = 9'h002;
  assign acc_req = 1'b0;
  assign acc_write = 1'b0;
  assign acc_space = '0;
  assign acc_index = '0;
  assign acc_wdata = '0;

endmodule
