// Testbench common definitions
package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_FRONT_END = 16'h0008;
  localparam logic [15:0] ADDR_CODE = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_DECODED = 16'h0014;
  localparam logic [15:0] ADDR_FAILED = 16'h0018;
  localparam logic [15:0] ADDR_OFFSET = 16'h0100;
  localparam logic [15:0] ADDR_SCHEDULE = 16'h1000;
  localparam int SCHEDULE_ENTRIES = 384;

  // reset values
  localparam logic [31:0] RESET_ID = 32'h4C44_5043;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_00C2;
  localparam logic [31:0] RESET_FRONT_END = 32'h0000_0C09;
  localparam logic [31:0] RESET_CODE = 32'h0002_0010;
  localparam logic [31:0] RESET_OFFSET = 32'h0000_0001;

  // writable bits
  localparam logic [31:0] MASK_CONTROL = 32'h0000_00F3;
  localparam logic [31:0] MASK_FRONT_END = 32'h0000_FF0F;
  localparam logic [31:0] MASK_CODE = 32'h01FF_03FF;
  localparam logic [31:0] MASK_OFFSET = 32'h0000_0007;
  localparam logic [31:0] MASK_SCHEDULE = 32'h0001_FFFF;

  // response codes
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // status fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_DECODING = 2;
  localparam int STATUS_SCHEDULE_FAULT = 3;

  // schedule entry fields
  localparam logic [31:0] ENTRY_LAYER_END = 32'h0000_8000;
  localparam logic [31:0] ENTRY_COLUMN = 32'h0000_007F;

  // Processes outside always blocks sample at the clock edge and drive this much later
  localparam realtime DRIVE_DELAY = 0.05;

  bit failed;
  string case_name = "none";

  // End the run on the first failed check
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] ERROR case %s: %s", $realtime, case_name, message);
      $display("BENCH FAIL");
      $finish;
    end
    // Some simulators end the time step first: keep the caller from going on
    forever begin
      #1000;
    end
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // xorshift32, identical in every simulator
  function automatic logic [31:0] random_next(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] random_seed(input int seed, input int stream);
    logic [31:0] value;
    value = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    if (value == 32'd0) begin
      value = 32'h1234_5678;
    end
    return random_next(random_next(value));
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

endpackage
