// SRAM wrapper, 128 words of 64 bits
module ldpc_sram_128x64 (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [6:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // Check one access a cycle
  // The check starts at the 32nd clock, after the users' reset has cleared the
  // random state that a two-state simulation starts from; the wrapper has no reset.
  logic [5:0] settle = 6'd0;

  always_ff @(posedge clk) begin
    if (!settle[5]) begin
      settle <= settle + 6'd1;
    end
    if (settle[5]) begin
      assert ((read & write) !== 1'b1)
        else $error("%m: read and write in one cycle");
    end
  end

endmodule
