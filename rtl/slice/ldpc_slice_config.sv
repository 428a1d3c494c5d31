// Slice registers
module ldpc_slice_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,
  output logic [2:0]  offset
);

  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [2:0]  write_data;

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata[2:0];
  end

  // OFFSET at word 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset <= 3'd1;
    end else if (request && write && address == 6'd0) begin
      offset <= write_data;
    end
  end

  // Read data, other words read 0
  always_ff @(posedge clk) begin
    if (request && !write) begin
      cfg_rdata <= {29'd0, address == 6'd0 ? offset : 3'd0};
    end
  end

endmodule
