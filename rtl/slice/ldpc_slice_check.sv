// Check lanes
module ldpc_slice_check (
  input  logic         clk,
  input  logic         reset_n,

  // Forward data, c4 on the port
  input  logic [191:0] fwd_chk,

  // Commands
  input  logic         codeword_start_c0,
  input  logic         first_iter_c4,
  input  logic         read_c5,
  input  logic         check_half_c5,
  input  logic         first_circulant_c5,
  input  logic [4:0]   pos_c6,
  input  logic         layer_start_c6,
  input  logic         close_c7,
  input  logic         write_back_u1,

  // Old state and edge signs of the read beat
  input  logic [4:0]   old_magnitude_c4 [32],
  input  logic [31:0]  old_sign_c4,
  input  logic [31:0]  edge_sign_c4,

  // Search results and Q
  input  logic [2:0]   offset,
  output logic [31:0]  q_sign_c6,
  output logic [255:0] fifo_data_c6,
  output logic [15:0]  closed_c7 [64],

  // Write-back
  input  logic [4:0]   new_magnitude_u0 [32],
  input  logic [31:0]  new_sign_u0,
  input  logic [255:0] fifo_data_u1,
  output logic [223:0] inv_chk,
  output logic         st_parity_fail
);

  // Offset of the codeword, taken over by each layer at its first search update
  logic [2:0] codeword_offset;
  logic [2:0] layer_offset;

  always_ff @(posedge clk) begin
    if (codeword_start_c0) begin
      codeword_offset <= offset;
    end
    if (layer_start_c6) begin
      layer_offset <= codeword_offset;
    end
  end

  // Forward port register, c5
  logic [191:0] p_c5;

  always_ff @(posedge clk) begin
    p_c5 <= fwd_chk;
  end

  logic [63:0] parity;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    // -R_old as an addend and carry: magnitude inverted when R_old is positive
    logic       negate_c4;
    logic [6:0] addend_c5;
    logic       carry_c5;

    assign negate_c4 = ~(old_sign_c4[lane] ^ edge_sign_c4[lane]);

    always_ff @(posedge clk) begin
      addend_c5 <= first_iter_c4 ? 7'd0 : {2'd0, old_magnitude_c4[lane]} ^ {7{negate_c4}};
      carry_c5 <= first_iter_c4 ? 1'b0 : negate_c4;
    end

    // Q = P - R_old, registered in sign and magnitude, c6
    logic [5:0] p;
    logic [6:0] q;
    logic       sign_c6;
    logic [5:0] q_magnitude_c6;
    logic       p_sign_c6;

    assign p = p_c5[6 * lane +: 6];
    assign q = {p[5], p} + addend_c5 + {6'd0, carry_c5};

    always_ff @(posedge clk) begin
      sign_c6 <= q[6];
      q_magnitude_c6 <= q[6] ? 6'(-q) : q[5:0];
      p_sign_c6 <= p[5];
    end

    assign q_sign_c6[lane] = sign_c6;
    assign fifo_data_c6[8 * lane +: 8] = {p_sign_c6, sign_c6, q_magnitude_c6};

    // Search controls, a copy in each lane for the fan-out
    logic update_c6;
    logic check_half_c6;
    logic first_c6;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        update_c6 <= 1'b0;
      end else begin
        update_c6 <= read_c5;
      end
    end

    always_ff @(posedge clk) begin
      check_half_c6 <= check_half_c5;
      first_c6 <= first_circulant_c5;
    end

    // Row search and close
    logic [15:0] closed [2];

    ldpc_slice_search u_search (
      .clk        (clk),
      .update     (update_c6),
      .check_half (check_half_c6),
      .first      (first_c6),
      .pos        (pos_c6),
      .q_sign     (sign_c6),
      .magnitude  (q_magnitude_c6),
      .p_sign     (p_sign_c6),
      .offset     (layer_offset),
      .closed     (closed),
      .parity     (parity[2 * lane +: 2])
    );

    assign closed_c7[2 * lane] = closed[0];
    assign closed_c7[2 * lane + 1] = closed[1];

    // R_new of the write-back beat, u1
    logic [4:0] new_magnitude_u1;
    logic       new_sign_u1;

    always_ff @(posedge clk) begin
      new_magnitude_u1 <= new_magnitude_u0[lane];
      new_sign_u1 <= new_sign_u0[lane];
    end

    // FIFO register with Q back in two's complement and R_new as an addend and carry, u2
    logic       q_sign_u1;
    logic [5:0] q_magnitude_u1;
    logic       negate_u1;
    logic [6:0] q_u2;
    logic       p_sign_u2;
    logic [6:0] addend_u2;
    logic       carry_u2;

    assign q_sign_u1 = fifo_data_u1[8 * lane + 6];
    assign q_magnitude_u1 = fifo_data_u1[8 * lane +: 6];
    assign negate_u1 = new_sign_u1 ^ q_sign_u1;

    always_ff @(posedge clk) begin
      if (write_back_u1) begin
        q_u2 <= q_sign_u1 ? 7'(-{1'b0, q_magnitude_u1}) : {1'b0, q_magnitude_u1};
        p_sign_u2 <= fifo_data_u1[8 * lane + 7];
        addend_u2 <= {2'd0, new_magnitude_u1} ^ {7{negate_u1}};
        carry_u2 <= negate_u1;
      end
    end

    // P' = sat(Q + R_new) and the change flag, u3 on the port
    logic [7:0] sum;
    logic       above;
    logic       below;
    logic [5:0] p_new;

    assign sum = {q_u2[6], q_u2} + {addend_u2[6], addend_u2} + {7'd0, carry_u2};
    assign above = ~sum[7] & (sum[6] | sum[5]);
    assign below = sum[7] & ~(sum[6] & sum[5] & (|sum[4:0]));
    assign p_new = above ? 6'd31 : below ? 6'b100001 : sum[5:0];

    always_ff @(posedge clk) begin
      inv_chk[7 * lane +: 7] <= {sum[7] ^ p_sign_u2, p_new};
    end
  end

  // Parity of the closed layer, c9 on the port
  logic parity_fail_c8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_fail_c8 <= 1'b0;
      st_parity_fail <= 1'b0;
    end else begin
      parity_fail_c8 <= close_c7 & (|parity);
      st_parity_fail <= parity_fail_c8;
    end
  end

endmodule
