// AXI4-Lite master
module tb_axil_master
  import tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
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

  // Every response must answer an address taken since the last AXI reset
  int reads_open;
  int writes_open;

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      reads_open = 0;
      writes_open = 0;
    end else begin
      if (rvalid === 1'b1 && rready) begin
        if (reads_open == 0) begin
          fail($sformatf("read response %08h %s with no read outstanding", rdata, response_name(rresp)));
        end
        reads_open--;
      end
      if (bvalid === 1'b1 && bready) begin
        if (writes_open == 0) begin
          fail($sformatf("write response %s with no write outstanding", response_name(bresp)));
        end
        writes_open--;
      end
      if (arvalid && arready === 1'b1) begin
        reads_open++;
      end
      if (awvalid && awready === 1'b1) begin
        writes_open++;
      end
    end
  end

  // Protocol tasks are entered at an axi_clk edge and drive DRIVE_DELAY after it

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

  // Response ready levels, and a read address offered without waiting for arready
  task automatic set_ready(input logic read_ready, input logic write_ready);
    rready = read_ready;
    bready = write_ready;
  endtask

  task automatic offer_read(input logic [15:0] address);
    drive_read(address);
  endtask

  task automatic withdraw_read();
    arvalid = 1'b0;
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

  // Write and read presented in the same cycle; responses may come in either order
  task automatic write_and_read_both(input logic [15:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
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

  // One server process runs every access, so callers hold no copy of the protocol
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE_AND_READ = 2;
  localparam int OP_READ_START = 3;
  localparam int OP_READ_FINISH = 4;

  int op;
  logic [15:0] op_address;
  logic [15:0] op_read_address;
  logic [31:0] op_data;
  logic [3:0] op_strobe;
  bit op_pending;
  bit op_done;
  logic [1:0] write_result;
  logic [1:0] read_result;
  logic [31:0] read_data;

  initial begin
    op_pending = 1'b0;
    op_done = 1'b0;
    forever begin
      wait (op_pending);
      op_pending = 1'b0;
      // Back-to-back accesses start at the edge of the last response
      if (op != OP_READ_FINISH && $realtime != response_time) begin
        @(posedge axi_clk);
      end
      case (op)
        OP_WRITE: begin
          write_request(op_address, op_data, op_strobe);
          write_response(op_address, write_result);
        end
        OP_READ: begin
          read_request(op_address);
          read_response(op_address, read_data, read_result);
        end
        OP_WRITE_AND_READ: begin
          write_and_read_both(op_address, op_data, op_strobe, op_read_address, write_result, read_data, read_result);
        end
        OP_READ_START: begin
          read_request(op_address);
        end
        default: begin
          read_response(op_address, read_data, read_result);
        end
      endcase
      op_done = 1'b1;
    end
  end

  task automatic run(input int kind, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                     input logic [15:0] read_address);
    op = kind;
    op_address = address;
    op_data = data;
    op_strobe = strobe;
    op_read_address = read_address;
    op_done = 1'b0;
    op_pending = 1'b1;
    wait (op_done);
  endtask

  // An access starts at the next axi_clk edge
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    run(OP_WRITE, address, data, strobe, 16'd0);
    response = write_result;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    run(OP_READ, address, 32'd0, 4'd0, 16'd0);
    data = read_data;
    response = read_result;
  endtask

  // Returns at the edge that takes the address; the caller collects or drops the response
  task automatic read_start(input logic [15:0] address);
    run(OP_READ_START, address, 32'd0, 4'd0, 16'd0);
  endtask

  task automatic read_finish(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    run(OP_READ_FINISH, address, 32'd0, 4'd0, 16'd0);
    data = read_data;
    response = read_result;
  endtask

  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [15:0] read_address, output logic [1:0] write_resp,
                                output logic [31:0] read_data_out, output logic [1:0] read_resp);
    run(OP_WRITE_AND_READ, write_address, data, strobe, read_address);
    write_resp = write_result;
    read_data_out = read_data;
    read_resp = read_result;
  endtask

endmodule
