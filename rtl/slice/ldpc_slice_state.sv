// Check state memory and buffers
module ldpc_slice_state (
  input  logic        clk,
  input  logic        reset_n,

  // Layer start, c0
  input  logic        layer_start_c0,
  input  logic [3:0]  layer_c0,

  // Layer close, c6 and c7
  input  logic        close_c6,
  input  logic        layer_odd_c6,
  input  logic        close_c7,
  input  logic [3:0]  layer_c7,
  input  logic [15:0] closed_c7 [64],

  // Old state of the read beat, selected in c4
  input  logic        layer_odd_c3,
  input  logic        check_half_c3,
  input  logic [4:0]  pos_c4,
  output logic [4:0]  old_magnitude_c4 [32],
  output logic [31:0] old_sign_c4,

  // Closed state of the write-back beat, u0
  input  logic        layer_odd_u0,
  input  logic        check_half_u0,
  input  logic [4:0]  pos_u0,
  output logic [4:0]  new_magnitude_u0 [32],
  output logic [31:0] new_sign_u0
);

  // Row r = 2 lane + half, each {sign, index, min2, min1}
  logic [15:0] old_state [2][64];
  logic [15:0] closed_state [2][64];

  // Thirty-two steps from each layer start: 16 reads of the next layer's old state into
  // its buffer, then 16 writes of the previous layer's closed state
  logic       active;
  logic [4:0] step;
  logic [3:0] next_layer;
  logic [1:0] pending;
  logic [3:0] closed_layer [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (layer_start_c0) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= step != 5'd31;
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start_c0) begin
      next_layer <= layer_c0 == 4'd11 ? 4'd0 : layer_c0 + 4'd1;
    end
  end

  // The layer before the next one used the same buffer parity
  logic write_buffer;
  logic write_step;

  assign write_buffer = next_layer[0];
  assign write_step = active & step[4] & pending[write_buffer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      if (write_step && step == 5'd31) begin
        pending[write_buffer] <= 1'b0;
      end
      if (close_c7) begin
        pending[layer_c7[0]] <= 1'b1;
      end
    end
  end

  // Close into the buffer of the layer's parity, with an enable copy for each 8 rows
  logic [7:0] close_enable [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_enable[0] <= '0;
      close_enable[1] <= '0;
    end else begin
      close_enable[0] <= {8{close_c6 & ~layer_odd_c6}};
      close_enable[1] <= {8{close_c6 & layer_odd_c6}};
    end
  end

  always_ff @(posedge clk) begin
    if (close_c7) begin
      closed_layer[layer_c7[0]] <= layer_c7;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_closed
    for (genvar group = 0; group < 8; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (close_enable[buffer][group]) begin
          for (int row = 8 * group; row < 8 * group + 8; row++) begin
            closed_state[buffer][row] <= closed_c7[row];
          end
        end
      end
    end
  end

  // Request registers in front of the memory
  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read <= active & ~step[4];
      memory_write <= write_step;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= {step[4] ? closed_layer[write_buffer] : next_layer, step[3:0]};
    for (int row = 0; row < 4; row++) begin
      memory_write_data[16 * row +: 16] <= closed_state[write_buffer][4 * step[3:0] + row];
    end
  end

  ldpc_sram_256x64 u_sram (
    .clk        (clk),
    .read       (memory_read),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Fill the old-state buffer in the cycle after each read; word w holds rows 4w to 4w+3
  logic       fill;
  logic [3:0] fill_word;
  logic       fill_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= 1'b0;
    end else begin
      fill <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    fill_word <= memory_address[3:0];
    fill_buffer <= memory_address[4];
    if (fill) begin
      for (int row = 0; row < 4; row++) begin
        old_state[fill_buffer][4 * fill_word + row] <= memory_read_data[16 * row +: 16];
      end
    end
  end

  // Messages of the beats: min2 at the stored index, min1 elsewhere
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [3:0]  select_c4;
    logic [15:0] old_row;
    logic [15:0] new_row;

    // One-hot copy of the buffer and half for each lane, for the fan-out
    always_ff @(posedge clk) begin
      select_c4[0] <= ~layer_odd_c3 & ~check_half_c3;
      select_c4[1] <= ~layer_odd_c3 & check_half_c3;
      select_c4[2] <= layer_odd_c3 & ~check_half_c3;
      select_c4[3] <= layer_odd_c3 & check_half_c3;
    end

    assign old_row = {16{select_c4[0]}} & old_state[0][2 * lane]
                   | {16{select_c4[1]}} & old_state[0][2 * lane + 1]
                   | {16{select_c4[2]}} & old_state[1][2 * lane]
                   | {16{select_c4[3]}} & old_state[1][2 * lane + 1];
    assign old_magnitude_c4[lane] = old_row[14:10] == pos_c4 ? old_row[9:5] : old_row[4:0];
    assign old_sign_c4[lane] = old_row[15];

    assign new_row = closed_state[layer_odd_u0][2 * lane + check_half_u0];
    assign new_magnitude_u0[lane] = new_row[14:10] == pos_u0 ? new_row[9:5] : new_row[4:0];
    assign new_sign_u0[lane] = new_row[15];
  end


  // Check the controller's spacing of layer starts and the closes
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ($realtime < 50ns || (!(layer_start_c0 && active && step != 5'd31)))
        else $error("check state: layer start %0d cycles after the previous one", step + 1);
      assert ($realtime < 50ns || (!(close_c7 && pending[layer_c7[0]])))
        else $error("check state: layer %0d closes before the previous closed state is written", layer_c7);
    end
  end

endmodule
