// Known control outputs after reset

`timescale 1ps/1ps

module check_reset_x;

  localparam integer CLK_HALF = 470;
  localparam integer RESET_CYCLES = 16;
  localparam integer WATCH_CYCLES = 600;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;

  wire         rx_ready;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         dec_last;
  wire  [7:0]  dec_status;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire  [15:0] scan_out;

  integer cycle;
  integer faults = 0;
  integer checked = 0;
  logic   skip_core_reset;
  logic   skip_axi_reset;

  // axi_clk rises with every second rising edge of clk
  always begin
    #(CLK_HALF);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  // Every input idle and known
  ldpc_dec dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .rx_valid       (1'b0),
    .rx_ready       (rx_ready),
    .rx_data        (48'd0),
    .rx_sob         (1'b0),
    .rx_eob         (1'b0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (16'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (16'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Report one unknown control output
  task automatic expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (faults < 10) begin
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
      end
      faults = faults + 1;
    end
  endtask

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_axi_reset = $test$plusargs("skip_axi_reset");

    // Assert both resets, each for 16 cycles of its own clock
    $display("resets asserted: rst_n %0s, axi_rst_n %0s",
             skip_core_reset ? "left high" : "low", skip_axi_reset ? "left high" : "low");
    @(negedge axi_clk);
    rst_n = skip_core_reset;
    axi_rst_n = skip_axi_reset;
    repeat (RESET_CYCLES) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("resets released at %0t ps; watching %0d cycles of clk", $time, WATCH_CYCLES);

    // Watch the control outputs on every falling edge of clk
    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      expect_known("rx_ready", {1'b0, rx_ready});
      expect_known("dec_valid", {1'b0, dec_valid});
      expect_known("dec_last", {1'b0, dec_last});
      expect_known("s_axil_awready", {1'b0, s_axil_awready});
      expect_known("s_axil_wready", {1'b0, s_axil_wready});
      expect_known("s_axil_bvalid", {1'b0, s_axil_bvalid});
      expect_known("s_axil_arready", {1'b0, s_axil_arready});
      expect_known("s_axil_rvalid", {1'b0, s_axil_rvalid});
      if (s_axil_bvalid === 1'b1) begin
        expect_known("s_axil_bresp", s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rresp", s_axil_rresp);
      end
      checked = checked + 1;
      if (cycle % 200 == 199) begin
        $display("cycle %0d: %0d unknown values so far", cycle + 1, faults);
      end
    end
    $display("outputs after reset: rx_ready %b dec_valid %b dec_last %b awready %b wready %b bvalid %b arready %b rvalid %b",
             rx_ready, dec_valid, dec_last, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
             s_axil_rvalid);
    $display("result: %0d cycles checked, %0d unknown values", checked, faults);
    $finish;
  end

endmodule
