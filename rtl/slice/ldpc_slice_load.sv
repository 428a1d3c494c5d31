// Channel LLR staging
module ldpc_slice_load (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ld_valid,
  input  logic [1:0]   ld_beat,
  input  logic [95:0]  ld_data,
  input  logic         commit_c0,
  input  logic         commit_half_c0,
  output logic [191:0] commit_data
);

  logic        beat_valid;
  logic [1:0]  beat;
  logic [95:0] beat_data;

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= ld_beat;
    beat_data <= ld_data;
  end

  // Entry pointers; an entry is freed by its second commit
  logic fill_entry;
  logic commit_entry;
  logic half_committed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_entry <= 1'b0;
      commit_entry <= 1'b0;
      half_committed <= 1'b0;
    end else begin
      if (beat_valid && beat == 2'd3) begin
        fill_entry <= ~fill_entry;
      end
      if (commit_c0) begin
        half_committed <= ~half_committed;
        if (half_committed) begin
          commit_entry <= ~commit_entry;
        end
      end
    end
  end

  // Staged columns, entry e half h lane l in staged[e][h][6l+5:6l]
  logic [191:0] staged [2][2];

  // Beat j holds lanes 8j to 8j+7 of both halves; LLR i goes to lane 8j+i/2, half i mod 2
  // The beat is decoded into constant lane offsets. A part-select indexed by the beat
  // reaches the sign-off netlist as a negative shift, which two-state simulation misreads.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (beat == 2'(j)) begin
          for (int i = 0; i < 16; i++) begin
            staged[fill_entry][i % 2][6 * (8 * j + i / 2) +: 6] <= beat_data[6 * i +: 6];
          end
        end
      end
    end
  end

  assign commit_data = staged[commit_entry][commit_half_c0];

endmodule
