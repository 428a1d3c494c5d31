// Decoded data output

module ldpc_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic        out_buf,
  input  logic [7:0]  out_status,
  input  logic [8:0]  out_shorten,
  output logic        out_free,
  output logic        out_delivered,
  output logic        out_passed,
  output logic        out_busy,

  output logic        hd_rd_valid,
  output logic        hd_rd_buf,
  output logic [7:0]  hd_rd_addr,
  input  logic [31:0] hd_rd_data_0,
  input  logic [31:0] hd_rd_data_1,
  input  logic [31:0] hd_rd_data_2,
  input  logic [31:0] hd_rd_data_3,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status
);

  // Three column slots keep the output at one beat a cycle across the read latency
  // (a column of four beats needs two reads whose data arrives four cycles after issue).

  logic       active;
  logic       buffer;
  logic [7:0] status;
  logic [7:0] beats_left;
  logic [6:0] reads_left;
  logic [5:0] read_column;
  logic       read_half;
  logic [1:0] alloc_slot;
  logic [1:0] emit_slot;
  logic [1:0] quarter;
  logic       one_left;
  logic       any_left;

  // one-hot copies of emit_slot and quarter drive the wide beat multiplexer, so that
  // the control path does not carry its load
  logic [2:0] slot_select;
  logic [3:0] quarter_select;
  logic [2:0] slot_busy;
  logic [2:0] slot_full;

  logic [127:0] half_0 [3];
  logic [127:0] half_1 [3];

  // read tags, aligned with hd_rd_data
  logic       tag_valid [4];
  logic [1:0] tag_slot [4];
  logic       tag_half [4];
  logic       tag_last [4];

  // codeword from the controller, registered on arrival
  logic       offer_valid;
  logic       offer_buf;
  logic [7:0] offer_status;
  logic [8:0] offer_shorten;

  // beat behind the output register, so that dec_ready only steers registers
  logic        skid_valid;
  logic        skid_select;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [63:0] beat_data;

  logic       take;
  logic [7:0] beats;
  logic       empty_codeword;
  logic       issue;
  logic       advance;
  logic       emit;
  logic       column_end;
  logic       leave;

  // The controller offers a codeword only while this unit is idle, and waits for out_ready
  // before the next one, so every signal between the two is a register at both ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_buf <= out_buf;
    offer_status <= out_status;
    offer_shorten <= out_shorten;
  end

  assign take = offer_valid;
  assign beats = 8'(9'd228 - offer_shorten);
  assign empty_codeword = beats == 8'd0;
  assign issue = active && reads_left != 7'd0 && (read_half || !slot_busy[alloc_slot]);
  assign emit = active && any_left && slot_full[emit_slot] && !skid_valid;
  assign column_end = quarter == 2'd3 || one_left;
  assign advance = !dec_valid || dec_ready;
  assign leave = dec_valid && dec_ready && dec_last;

  // codeword taken, active until its last beat is emitted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (take) begin
      active <= !empty_codeword;
    end else if (emit && one_left) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer <= offer_buf;
      status <= offer_status;
    end
  end

  // hard-decision reads, half 0 then half 1 of each column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
      hd_rd_valid <= 1'b0;
      alloc_slot <= '0;
      read_half <= 1'b0;
    end else begin
      if (take) begin
        reads_left <= {beats[7:2] + {5'd0, beats[1] | beats[0]}, 1'b0};
      end else if (issue) begin
        reads_left <= reads_left - 7'd1;
      end
      hd_rd_valid <= issue;
      if (issue) begin
        read_half <= !read_half;
      end
      if (issue && read_half) begin
        alloc_slot <= alloc_slot == 2'd2 ? 2'd0 : alloc_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_column <= '0;
    end else if (issue && read_half) begin
      read_column <= read_column + 6'd1;
    end
    if (issue) begin
      hd_rd_buf <= buffer;
      hd_rd_addr <= {1'b0, read_column, read_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      for (int k = 1; k < 4; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= alloc_slot;
    tag_half[0] <= read_half;
    tag_last[0] <= reads_left == 7'd1;
    for (int k = 1; k < 4; k++) begin
      tag_slot[k] <= tag_slot[k - 1];
      tag_half[k] <= tag_half[k - 1];
      tag_last[k] <= tag_last[k - 1];
    end
  end

  // capture the read data
  always_ff @(posedge clk) begin
    if (tag_valid[3] && !tag_half[3]) begin
      half_0[tag_slot[3]] <= {hd_rd_data_3, hd_rd_data_2, hd_rd_data_1, hd_rd_data_0};
    end
    if (tag_valid[3] && tag_half[3]) begin
      half_1[tag_slot[3]] <= {hd_rd_data_3, hd_rd_data_2, hd_rd_data_1, hd_rd_data_0};
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (issue && !read_half && alloc_slot == s[1:0]) begin
          slot_busy[s] <= 1'b1;
        end
        if (tag_valid[3] && tag_half[3] && tag_slot[3] == s[1:0]) begin
          slot_full[s] <= 1'b1;
        end
        if (emit && column_end && emit_slot == s[1:0]) begin
          slot_busy[s] <= 1'b0;
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // beats of a column: bit i of quarter q is lane 32q + i/2 of half i mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      one_left <= 1'b0;
      any_left <= 1'b0;
      emit_slot <= '0;
      slot_select <= 3'b001;
      quarter <= '0;
      quarter_select <= 4'b0001;
    end else begin
      if (take) begin
        beats_left <= beats;
        one_left <= beats == 8'd1;
        any_left <= !empty_codeword;
      end else if (emit) begin
        beats_left <= beats_left - 8'd1;
        one_left <= beats_left == 8'd2;
        any_left <= !one_left;
      end
      if (emit) begin
        quarter <= column_end ? 2'd0 : quarter + 2'd1;
        quarter_select <= column_end ? 4'b0001 : {quarter_select[2:0], 1'b0};
      end
      if (emit && column_end) begin
        emit_slot <= emit_slot == 2'd2 ? 2'd0 : emit_slot + 2'd1;
        slot_select <= {slot_select[1:0], slot_select[2]};
      end
    end
  end

  // selected column, then its quarter
  logic [127:0] column_half_0;
  logic [127:0] column_half_1;
  logic [31:0]  quarter_half_0;
  logic [31:0]  quarter_half_1;

  always_comb begin
    column_half_0 = '0;
    column_half_1 = '0;
    for (int k = 0; k < 3; k++) begin
      column_half_0 = column_half_0 | (half_0[k] & {128{slot_select[k]}});
      column_half_1 = column_half_1 | (half_1[k] & {128{slot_select[k]}});
    end
    quarter_half_0 = '0;
    quarter_half_1 = '0;
    for (int q = 0; q < 4; q++) begin
      quarter_half_0 = quarter_half_0 | (column_half_0[32 * q +: 32] & {32{quarter_select[q]}});
      quarter_half_1 = quarter_half_1 | (column_half_1[32 * q +: 32] & {32{quarter_select[q]}});
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_data[2 * i] = quarter_half_0[i];
      beat_data[2 * i + 1] = quarter_half_1[i];
    end
  end

  // output and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      if (advance) begin
        dec_valid <= skid_valid || emit;
      end
      skid_valid <= dec_valid && !dec_ready && (skid_valid || emit);
      skid_select <= dec_valid && !dec_ready && (skid_valid || emit);
    end
  end

  // A copy of skid_valid steers the wide data, so that emit does not wait behind its
  // load. An empty skid register takes every beat, an emitted one among them.
  always_ff @(posedge clk) begin
    if (!skid_select) begin
      skid_data <= beat_data;
      skid_last <= one_left;
    end
    if (advance) begin
      dec_data <= skid_select ? skid_data : beat_data;
      dec_last <= skid_select ? skid_last : one_left;
    end
  end

  // The status stays until the next take, which waits for the codeword's last beat to leave
  assign dec_status = status;

  // pulses to the controller and the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      out_free <= 1'b0;
      out_delivered <= 1'b0;
      out_passed <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      out_ready <= leave || (take && empty_codeword);
      out_free <= (tag_valid[3] && tag_last[3]) || (take && empty_codeword);
      out_delivered <= leave;
      out_passed <= leave && status[4];
      out_busy <= active || dec_valid;
    end
  end

endmodule
