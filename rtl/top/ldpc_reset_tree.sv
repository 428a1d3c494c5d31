// Reset distribution trees
module ldpc_reset_tree (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,

  output logic       frontend_rst_n,
  output logic       controller_rst_n,
  output logic       output_rst_n,
  output logic       access_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       port_enable,

  output logic       regs_rst_n,
  output logic       access_cfg_rst_n,
  output logic [3:0] slice_cfg_rst_n,
  output logic       axi_port_enable,
  output logic       start_enable
);

  logic core_root;
  logic core_units;
  logic core_slices;
  logic access_leaf;

  logic axi_root;
  logic cfg_root;

  // Sample each reset at its own clock
  always_ff @(posedge clk) begin
    core_root <= rst_n;
  end

  // The stream handshakes close at the first edge that samples the reset, before the tree reaches the units
  assign port_enable = core_root;

  always_ff @(posedge axi_clk) begin
    axi_root <= axi_rst_n;
  end

  // The control port closes at the first edge that samples its reset, two edges before the tree reaches the registers
  assign axi_port_enable = axi_root;

  // Core tree: branches, then one leaf a unit or slice
  always_ff @(posedge clk) begin
    core_units <= core_root;
    core_slices <= core_root;
  end

  always_ff @(posedge clk) begin
    frontend_rst_n <= core_units;
    controller_rst_n <= core_units;
    output_rst_n <= core_units;
    access_leaf <= core_units;
    slice_rst_n <= {4{core_slices}};
  end

  // Core accesses see the reset from its first edge, so that an access cut by it ends with SLVERR, and
  // leave it with the other units, so that a waiting access never reaches a unit still in reset
  assign access_rst_n = core_root && access_leaf;

  // AXI tree on axi_clk for the registers
  always_ff @(posedge axi_clk) begin
    regs_rst_n <= axi_root;
  end

  // AXI reset into the clk domain; the clocks are synchronous, so this is a timed path
  always_ff @(posedge clk) begin
    cfg_root <= axi_root;
  end

  // No codeword start is decided once the AXI reset is on its way to the registers and the slices
  assign start_enable = cfg_root;

  always_ff @(posedge clk) begin
    access_cfg_rst_n <= cfg_root;
    slice_cfg_rst_n <= {4{cfg_root}};
  end

endmodule
