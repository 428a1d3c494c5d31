// Slice reset trees
module ldpc_slice_reset #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  output logic [COPIES-1:0] core_reset_n,
  output logic              config_reset_n
);

  logic core_port_n;
  logic config_port_n;

  // Register both resets at the port
  always_ff @(posedge clk) begin
    core_port_n <= rst_n;
    config_port_n <= cfg_rst_n;
  end

  // Spread the core reset
  always_ff @(posedge clk) begin
    core_reset_n <= {COPIES{core_port_n}};
    config_reset_n <= config_port_n;
  end

endmodule
