// SRAM wrapper, 256 words of 32 bits
module ldpc_sram_256x32 (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // Check one access a cycle
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    assert ($realtime < 50ns || ((read & write) !== 1'b1))
      else $error("%m: read and write in one cycle");
  end

endmodule
