// Core-side register access

module ldpc_core_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [1:0]  acc_space,
  input  logic [8:0]  acc_index,
  input  logic [31:0] acc_wdata,
  output logic        acc_rsp_toggle,
  output logic [31:0] acc_rsp_rdata,
  output logic        acc_rsp_error,
  output logic        core_in_reset,

  input  logic        fe_busy,
  input  logic        ctrl_busy,
  input  logic        out_busy,
  input  logic        out_delivered,
  input  logic        out_passed,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,

  output logic        sch_req_valid,
  input  logic        sch_req_ready,
  output logic        sch_req_write,
  output logic [8:0]  sch_req_index,
  output logic [16:0] sch_req_wdata,
  input  logic        sch_rsp_valid,
  input  logic [16:0] sch_rsp_rdata,
  input  logic        sch_rsp_error
);

  assign acc_rsp_toggle = 1'b0;
  assign acc_rsp_rdata = '0;
  assign acc_rsp_error = 1'b0;
  assign core_in_reset = ~rst_n;
  assign cfg_valid = 1'b0;
  assign cfg_write = 1'b0;
  assign cfg_addr = '0;
  assign cfg_wdata = '0;
  assign sch_req_valid = 1'b0;
  assign sch_req_write = 1'b0;
  assign sch_req_index = '0;
  assign sch_req_wdata = '0;

endmodule
