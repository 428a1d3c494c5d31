// Edge-sign memories
module ldpc_slice_edge (
  input  logic        clk,
  input  logic        read_c2,
  input  logic [7:0]  word_c2,
  input  logic        bank_c2,
  input  logic        load_c3,
  input  logic        half_c3,
  input  logic        bank_c3,
  input  logic        read_c6,
  input  logic        half_c6,
  input  logic [8:0]  edge_c6,
  input  logic [31:0] sign_c6,
  output logic [31:0] sign_c4
);

  // Both beats of circulant e sit in word e/2 of memory e mod 2, half 0 in the low bits
  logic        write;
  logic [31:0] half0_sign;
  logic [63:0] read_data [2];

  assign write = read_c6 & half_c6;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_c2 & (bank_c2 == bank);
    assign bank_write = write & (edge_c6[0] == bank);

    ldpc_sram_256x64 u_sram (
      .clk        (clk),
      .read       (bank_read),
      .write      (bank_write),
      .address    (bank_write ? edge_c6[8:1] : word_c2),
      .write_data ({sign_c6, half0_sign}),
      .read_data  (read_data[bank])
    );
  end

  // Hold the half-0 signs until the half-1 beat writes the word
  always_ff @(posedge clk) begin
    if (read_c6 && !half_c6) begin
      half0_sign <= sign_c6;
    end
  end

  // Capture after the half-0 read, and keep half 1 for the next beat
  logic [31:0] half1_sign;

  always_ff @(posedge clk) begin
    if (load_c3) begin
      sign_c4 <= half_c3 ? half1_sign : read_data[bank_c3][31:0];
    end
    if (load_c3 && !half_c3) begin
      half1_sign <= read_data[bank_c3][63:32];
    end
  end

endmodule
