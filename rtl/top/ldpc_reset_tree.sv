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

  output logic       regs_rst_n,
  output logic       access_cfg_rst_n,
  output logic [3:0] slice_cfg_rst_n
);

  logic core_root;
  logic core_units;
  logic core_slices;

  logic axi_root;
  logic cfg_root;

  // Sample each reset at its own clock
  always_ff @(posedge clk) begin
    core_root <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_root <= axi_rst_n;
  end

  // Core tree: branches, then one leaf a unit or slice
  always_ff @(posedge clk) begin
    core_units <= core_root;
    core_slices <= core_root;
  end

  always_ff @(posedge clk) begin
    frontend_rst_n <= core_units;
    controller_rst_n <= core_units;
    output_rst_n <= core_units;
    access_rst_n <= core_units;
    slice_rst_n <= {4{core_slices}};
  end

  // AXI tree on axi_clk for the registers
  always_ff @(posedge axi_clk) begin
    regs_rst_n <= axi_root;
  end

  // AXI reset into the clk domain; the clocks are synchronous, so this is a timed path
  always_ff @(posedge clk) begin
    cfg_root <= axi_root;
  end

  always_ff @(posedge clk) begin
    access_cfg_rst_n <= cfg_root;
    slice_cfg_rst_n <= {4{cfg_root}};
  end

endmodule
