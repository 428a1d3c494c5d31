// Decoder front end

module ldpc_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [47:0] rx_data,
  input  logic        rx_sob,
  input  logic        rx_eob,

  input  logic [3:0]  cfg_pre_log2,
  input  logic [7:0]  cfg_llr_gain,
  input  logic [9:0]  cfg_puncture,
  input  logic [8:0]  cfg_shorten,

  output logic        fe_valid,
  input  logic        fe_ready,
  output logic [95:0] fe_data,
  output logic        fe_last,
  output logic        fe_truncated,
  output logic [8:0]  fe_shorten,
  output logic        fe_busy
);

  assign rx_ready = 1'b0;
  assign fe_valid = 1'b0;
  assign fe_data = '0;
  assign fe_last = 1'b0;
  assign fe_truncated = 1'b0;
  assign fe_shorten = '0;
  assign fe_busy = 1'b0;

endmodule
