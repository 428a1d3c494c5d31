// Decoded data output

module ldpc_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic        out_buf,
  input  logic [7:0]  out_status,
  input  logic [8:0]  out_shorten,
  output logic        out_free,
  output logic        out_delivered,
  output logic        out_passed,
  output logic        out_busy,

  output logic        hd_rd_valid,
  output logic        hd_rd_buf,
  output logic [7:0]  hd_rd_addr,
  input  logic [31:0] hd_rd_data_0,
  input  logic [31:0] hd_rd_data_1,
  input  logic [31:0] hd_rd_data_2,
  input  logic [31:0] hd_rd_data_3,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status
);

  assign out_ready = 1'b0;
  assign out_free = 1'b0;
  assign out_delivered = 1'b0;
  assign out_passed = 1'b0;
  assign out_busy = 1'b0;
  assign hd_rd_valid = 1'b0;
  assign hd_rd_buf = 1'b0;
  assign hd_rd_addr = '0;
  assign dec_valid = 1'b0;
  assign dec_data = '0;
  assign dec_last = 1'b0;
  assign dec_status = '0;

endmodule
