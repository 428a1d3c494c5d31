// Beat command pipelines
module ldpc_slice_command (
  input  logic       clk,
  input  logic       reset_n,

  // Read, write-back and commit ports
  input  logic       cmd_rd_valid,
  input  logic [6:0] cmd_rd_col,
  input  logic       cmd_rd_slot,
  input  logic       cmd_rd_half,
  input  logic       cmd_rd_chk_half,
  input  logic [4:0] cmd_rd_pos,
  input  logic [3:0] cmd_rd_layer,
  input  logic       cmd_rd_layer_start,
  input  logic       cmd_rd_layer_end,
  input  logic       cmd_rd_first_iter,
  input  logic       cmd_rd_cw_start,
  input  logic [8:0] cmd_rd_edge,
  input  logic       cmd_wb_valid,
  input  logic [6:0] cmd_wb_col,
  input  logic       cmd_wb_slot,
  input  logic       cmd_wb_half,
  input  logic       cmd_wb_chk_half,
  input  logic [4:0] cmd_wb_pos,
  input  logic       cmd_wb_layer_odd,
  input  logic       cmd_wb_hd_buf,
  input  logic       cmd_ld_valid,
  input  logic       cmd_ld_half,
  input  logic [6:0] cmd_ld_col,
  input  logic       cmd_ld_slot,

  // c0
  output logic       read_c0,
  output logic       read_half_c0,
  output logic [7:0] read_address_c0,
  output logic       layer_start_c0,
  output logic [3:0] layer_c0,
  output logic       codeword_start_c0,
  output logic       commit_c0,
  output logic       commit_half_c0,
  output logic [7:0] commit_address_c0,

  // c1 to c4
  output logic       read_c1,
  output logic       read_half_c1,
  output logic       edge_read_c2,
  output logic [7:0] edge_word_c2,
  output logic       edge_bank_c2,
  output logic       edge_load_c3,
  output logic       edge_half_c3,
  output logic       edge_bank_c3,
  output logic       layer_odd_c3,
  output logic       check_half_c3,
  output logic [4:0] pos_c4,
  output logic       first_iter_c4,

  // c5 to c7
  output logic       read_c5,
  output logic       check_half_c5,
  output logic       first_circulant_c5,
  output logic       read_c6,
  output logic       half_c6,
  output logic [4:0] pos_c6,
  output logic       layer_start_c6,
  output logic [8:0] edge_c6,
  output logic       close_c6,
  output logic       layer_odd_c6,
  output logic       close_c7,
  output logic [3:0] layer_c7,

  // u0, u1 and u6
  output logic       write_back_u0,
  output logic       write_back_half_u0,
  output logic       write_back_check_half_u0,
  output logic [4:0] write_back_pos_u0,
  output logic       write_back_layer_odd_u0,
  output logic       write_back_u1,
  output logic       write_back_half_u1,
  output logic       write_back_u6,
  output logic       write_back_half_u6,
  output logic [7:0] write_back_address_u6,
  output logic       hard_buffer_u6
);

  // Read stages c0 to c7, valid bits reset
  logic [7:0] valid;
  logic [6:0] half;
  logic [5:0] check_half;
  logic [4:0] pos [7];
  logic [3:0] layer [8];
  logic [6:0] layer_start;
  logic [7:0] layer_end;
  logic [4:0] first_iter;
  logic [8:0] circulant [7];
  logic       codeword_start;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], cmd_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    half <= {half[5:0], cmd_rd_half};
    check_half <= {check_half[4:0], cmd_rd_chk_half};
    layer_start <= {layer_start[5:0], cmd_rd_layer_start};
    layer_end <= {layer_end[6:0], cmd_rd_layer_end};
    first_iter <= {first_iter[3:0], cmd_rd_first_iter};
    codeword_start <= cmd_rd_cw_start;
    read_address <= {cmd_rd_slot, cmd_rd_col};
    pos[0] <= cmd_rd_pos;
    layer[0] <= cmd_rd_layer;
    circulant[0] <= cmd_rd_edge;
    for (int stage = 1; stage < 7; stage++) begin
      pos[stage] <= pos[stage-1];
      circulant[stage] <= circulant[stage-1];
    end
    for (int stage = 1; stage < 8; stage++) begin
      layer[stage] <= layer[stage-1];
    end
  end

  assign read_c0 = valid[0];
  assign read_half_c0 = half[0];
  assign read_address_c0 = read_address;
  assign layer_start_c0 = valid[0] & layer_start[0];
  assign layer_c0 = layer[0];
  assign codeword_start_c0 = valid[0] & codeword_start;

  assign read_c1 = valid[1];
  assign read_half_c1 = half[1];

  // Edge signs are read at the half-0 beat and only after the first iteration
  assign edge_read_c2 = valid[2] & ~half[2] & ~first_iter[2];
  assign edge_word_c2 = circulant[2][8:1];
  assign edge_bank_c2 = circulant[2][0];
  assign edge_load_c3 = valid[3] & ~first_iter[3];
  assign edge_half_c3 = half[3];
  assign edge_bank_c3 = circulant[3][0];

  assign layer_odd_c3 = layer[3][0];
  assign check_half_c3 = check_half[3];
  assign pos_c4 = pos[4];
  assign first_iter_c4 = first_iter[4];

  assign read_c5 = valid[5];
  assign check_half_c5 = check_half[5];
  assign first_circulant_c5 = pos[5] == 5'd0;

  assign read_c6 = valid[6];
  assign half_c6 = half[6];
  assign pos_c6 = pos[6];
  assign layer_start_c6 = valid[6] & layer_start[6];
  assign edge_c6 = circulant[6];

  assign close_c6 = valid[6] & layer_end[6];
  assign layer_odd_c6 = layer[6][0];
  assign close_c7 = valid[7] & layer_end[7];
  assign layer_c7 = layer[7];

  // Load commit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_c0 <= 1'b0;
    end else begin
      commit_c0 <= cmd_ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_half_c0 <= cmd_ld_half;
    commit_address_c0 <= {cmd_ld_slot, cmd_ld_col};
  end

  // Write-back stages u0 to u6
  logic [6:0] write_back;
  logic [6:0] write_back_half;
  logic [7:0] write_back_address [7];
  logic [6:0] hard_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_back <= '0;
    end else begin
      write_back <= {write_back[5:0], cmd_wb_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_back_half <= {write_back_half[5:0], cmd_wb_half};
    hard_buffer <= {hard_buffer[5:0], cmd_wb_hd_buf};
    write_back_address[0] <= {cmd_wb_slot, cmd_wb_col};
    for (int stage = 1; stage < 7; stage++) begin
      write_back_address[stage] <= write_back_address[stage-1];
    end
    write_back_check_half_u0 <= cmd_wb_chk_half;
    write_back_pos_u0 <= cmd_wb_pos;
    write_back_layer_odd_u0 <= cmd_wb_layer_odd;
  end

  assign write_back_u0 = write_back[0];
  assign write_back_half_u0 = write_back_half[0];
  assign write_back_u1 = write_back[1];
  assign write_back_half_u1 = write_back_half[1];
  assign write_back_u6 = write_back[6];
  assign write_back_half_u6 = write_back_half[6];
  assign write_back_address_u6 = write_back_address[6];
  assign hard_buffer_u6 = hard_buffer[6];

endmodule
