// AXI4-Lite master
module tb_axil_master
  import tb_pkg::*;
(
  input  logic        axi_clk,
  output logic        awvalid,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 4000;

  int accesses;
  realtime request_time;
  realtime response_time;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b1;
    accesses = 0;
  end

  // Every task is entered at an axi_clk edge; channels are driven DRIVE_DELAY after it

  task automatic drive_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    awvalid = 1'b1;
    awaddr = address;
    awprot = 3'b010;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
  endtask

  task automatic drive_read(input logic [15:0] address);
    arvalid = 1'b1;
    araddr = address;
    arprot = 3'b001;
  endtask

  task automatic check_timeout(input int cycles, input string what);
    if (cycles > TIMEOUT_CYCLES) begin
      fail($sformatf("%s: no progress in %0d axi_clk cycles", what, TIMEOUT_CYCLES));
    end
  endtask

  // Hold the write until both channels are taken
  task automatic write_request(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_taken;
    bit data_taken;
    int cycles;
    request_time = $realtime;
    #(DRIVE_DELAY);
    drive_write(address, data, strobe);
    cycles = 0;
    while (awvalid || wvalid) begin
      @(posedge axi_clk);
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
      cycles++;
      check_timeout(cycles, $sformatf("write to 0x%04h", address));
    end
  endtask

  task automatic write_response(input logic [15:0] address, output logic [1:0] response);
    int cycles;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      check_timeout(cycles, $sformatf("response to the write to 0x%04h", address));
    end while (bvalid !== 1'b1);
    response = bresp;
    response_time = $realtime;
    accesses++;
  endtask

  task automatic read_request(input logic [15:0] address);
    bit taken;
    int cycles;
    request_time = $realtime;
    #(DRIVE_DELAY);
    drive_read(address);
    cycles = 0;
    do begin
      @(posedge axi_clk);
      taken = arready === 1'b1;
      cycles++;
      check_timeout(cycles, $sformatf("read of 0x%04h", address));
    end while (!taken);
    #(DRIVE_DELAY);
    arvalid = 1'b0;
  endtask

  task automatic read_response(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      check_timeout(cycles, $sformatf("response to the read of 0x%04h", address));
    end while (rvalid !== 1'b1);
    data = rdata;
    response = rresp;
    response_time = $realtime;
    accesses++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge axi_clk);
    write_request(address, data, strobe);
    write_response(address, response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    read_request(address);
    read_response(address, data, response);
  endtask

  // Returns at the edge that takes the address; the caller collects or drops the response
  task automatic read_start(input logic [15:0] address);
    @(posedge axi_clk);
    read_request(address);
  endtask

  // Write and read presented in the same cycle; responses may come in either order
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [15:0] read_address, output logic [1:0] write_resp,
                                output logic [31:0] read_data, output logic [1:0] read_resp);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    int cycles;
    @(posedge axi_clk);
    request_time = $realtime;
    #(DRIVE_DELAY);
    drive_write(write_address, data, strobe);
    drive_read(read_address);
    write_answered = 1'b0;
    read_answered = 1'b0;
    cycles = 0;
    while (!(write_answered && read_answered)) begin
      @(posedge axi_clk);
      if (bvalid === 1'b1 && !awvalid && !wvalid && !write_answered) begin
        write_resp = bresp;
        write_answered = 1'b1;
      end
      if (rvalid === 1'b1 && !arvalid && !read_answered) begin
        read_data = rdata;
        read_resp = rresp;
        read_answered = 1'b1;
      end
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      read_taken = arvalid && arready === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
      if (read_taken) begin
        arvalid = 1'b0;
      end
      cycles++;
      check_timeout(cycles, $sformatf("write to 0x%04h with read of 0x%04h", write_address, read_address));
    end
    accesses += 2;
  endtask

endmodule
