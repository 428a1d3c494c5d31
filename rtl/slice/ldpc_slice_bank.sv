// Variable-node bank
module ldpc_slice_bank #(
  parameter int HALF = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write_back,
  input  logic [7:0]   write_back_address,
  input  logic [191:0] write_back_data,
  input  logic         commit,
  input  logic [7:0]   commit_address,
  input  logic [191:0] commit_data,
  output logic [191:0] read_data
);

  logic         write;
  logic [7:0]   address;
  logic [191:0] write_data;

  // Select the one user of the cycle
  assign write = write_back | commit;
  assign address = write_back ? write_back_address : commit ? commit_address : read_address;
  assign write_data = write_back ? write_back_data : commit_data;

  // Three macros side by side, 64 bits each
  for (genvar part = 0; part < 3; part++) begin : g_part
    ldpc_sram_256x64 u_sram (
      .clk        (clk),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_data (write_data[64 * part +: 64]),
      .read_data  (read_data[64 * part +: 64])
    );
  end


  // Check read, write-back and commit never meet
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ($realtime < 50ns || (!(read && write_back || read && commit || write_back && commit)))
        else $error("bank %0d: read %b, write-back %b, commit %b in one cycle", HALF, read, write_back, commit);
    end
  end

endmodule
