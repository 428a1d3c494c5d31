// Known control outputs and answered accesses after reset

`timescale 1ps/1ps

module check_reset_x;

  localparam integer CLK_HALF = 470;
  localparam integer RESET_CYCLES = 16;
  localparam integer WATCH_CYCLES = 600;
  localparam integer ACCESS_CYCLES = 200;

  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_OFFSET = 16'h0100;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0020;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;

  logic        awvalid = 1'b0;
  logic [15:0] awaddr = 16'd0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = 32'd0;
  logic [3:0]  wstrb = 4'd0;
  logic        arvalid = 1'b0;
  logic [15:0] araddr = 16'd0;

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
  integer accesses = 0;
  integer bad_responses = 0;
  logic   watching = 1'b0;
  logic   skip_core_reset;
  logic   skip_axi_reset;
  logic   unmapped_access;

  // axi_clk rises with every second rising edge of clk
  always begin
    #(CLK_HALF);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  // Stream inputs idle; the control port driven by the tasks below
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
    .s_axil_awvalid (awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (araddr),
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

  // Watch the control outputs on every falling edge of clk while a phase runs
  always @(negedge clk) begin
    if (watching) begin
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
      cycle = cycle + 1;
    end
  end

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // Judge one response: OKAY and, for a read, the data written before
  task automatic judge(input string what, input logic answered, input logic [1:0] response,
                       input logic check_data, input logic [31:0] data, input logic [31:0] expected);
    accesses = accesses + 1;
    if (!answered) begin
      $display("access %s: no response in %0d cycles of axi_clk", what, ACCESS_CYCLES);
      bad_responses = bad_responses + 1;
    end else if (response !== 2'b00 || (check_data && data !== expected)) begin
      if (check_data) begin
        $display("access %s: %0s with data %h, expected OKAY with %h", what, response_name(response), data, expected);
      end else begin
        $display("access %s: %0s, expected OKAY", what, response_name(response));
      end
      bad_responses = bad_responses + 1;
    end else if (check_data) begin
      $display("access %s: OKAY, data %h", what, data);
    end else begin
      $display("access %s: OKAY", what);
    end
  endtask

  // Write with both channels at once, then wait for bvalid
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    integer cycles;
    logic answered;
    logic address_taken;
    logic data_taken;
    logic [1:0] response;
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    answered = 1'b0;
    response = 2'bxx;
    cycles = 0;
    while (!answered && cycles < ACCESS_CYCLES) begin
      @(posedge axi_clk);
      cycles = cycles + 1;
      if (!awvalid && !wvalid && s_axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_bresp;
      end
      address_taken = awvalid && s_axil_awready === 1'b1;
      data_taken = wvalid && s_axil_wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    judge($sformatf("write %h to 0x%h", data, address), answered, response, 1'b0, 32'd0, 32'd0);
  endtask

  // Read, then wait for rvalid
  task automatic axi_read(input logic [15:0] address, input logic [31:0] expected);
    integer cycles;
    logic answered;
    logic address_taken;
    logic [1:0] response;
    logic [31:0] data;
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    answered = 1'b0;
    response = 2'bxx;
    data = 32'hxxxx_xxxx;
    cycles = 0;
    while (!answered && cycles < ACCESS_CYCLES) begin
      @(posedge axi_clk);
      cycles = cycles + 1;
      if (!arvalid && s_axil_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_rresp;
        data = s_axil_rdata;
      end
      address_taken = arvalid && s_axil_arready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) begin
        arvalid = 1'b0;
      end
    end
    arvalid = 1'b0;
    judge($sformatf("read of 0x%h", address), answered, response, 1'b1, data, expected);
  endtask

  // Assert the phase's resets for 16 cycles of axi_clk, then watch and access
  task automatic reset_phase(input string name, input logic core, input logic axi, input integer step);
    logic [15:0] control_address;
    logic [15:0] offset_address;
    logic [31:0] control;
    logic [31:0] offset;
    @(negedge axi_clk);
    rst_n = !(core && !skip_core_reset);
    axi_rst_n = !(axi && !skip_axi_reset);
    $display("resets asserted (%0s): rst_n %0s, axi_rst_n %0s", name, rst_n ? "high" : "low", axi_rst_n ? "high" : "low");
    repeat (RESET_CYCLES) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("resets released at %0t ps; watching %0d cycles of clk", $time, WATCH_CYCLES);

    // One register of each side: CONTROL with RUN at 0, and OFFSET through the core
    control_address = unmapped_access ? ADDR_UNMAPPED : ADDR_CONTROL;
    offset_address = unmapped_access ? ADDR_UNMAPPED : ADDR_OFFSET;
    control = 32'h0000_0002 | (32'(step + 3) << 4);
    offset = 32'(step + 2);
    cycle = 0;
    watching = 1'b1;
    axi_write(control_address, control);
    axi_read(control_address, control);
    axi_write(offset_address, offset);
    axi_read(offset_address, offset);
    wait (cycle >= WATCH_CYCLES);
    watching = 1'b0;
    $display("outputs after the %0s reset: rx_ready %b dec_valid %b dec_last %b awready %b wready %b bvalid %b arready %b rvalid %b",
             name, rx_ready, dec_valid, dec_last, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
             s_axil_rvalid);
  endtask

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_axi_reset = $test$plusargs("skip_axi_reset");
    unmapped_access = $test$plusargs("unmapped_access");
    if (unmapped_access) begin
      $display("accesses go to the unmapped address 0x%h", ADDR_UNMAPPED);
    end

    // Both resets from power-up, then each one alone
    reset_phase("both", 1'b1, 1'b1, 0);
    reset_phase("core", 1'b1, 1'b0, 1);
    reset_phase("axi", 1'b0, 1'b1, 2);
    $display("result: %0d cycles checked, %0d unknown values, %0d accesses, %0d bad responses",
             checked, faults, accesses, bad_responses);
    $finish;
  end

endmodule
