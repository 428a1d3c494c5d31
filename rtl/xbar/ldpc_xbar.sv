// Crossbar partition
module ldpc_xbar (
  input  logic         clk,

  input  logic [191:0] fwd_in_0,
  input  logic [191:0] fwd_in_1,
  input  logic [191:0] fwd_in_2,
  input  logic [191:0] fwd_in_3,
  output logic [191:0] fwd_out_0,
  output logic [191:0] fwd_out_1,
  output logic [191:0] fwd_out_2,
  output logic [191:0] fwd_out_3,
  input  logic [6:0]   fwd_rot,

  input  logic [223:0] inv_in_0,
  input  logic [223:0] inv_in_1,
  input  logic [223:0] inv_in_2,
  input  logic [223:0] inv_in_3,
  output logic [223:0] inv_out_0,
  output logic [223:0] inv_out_1,
  output logic [223:0] inv_out_2,
  output logic [223:0] inv_out_3,
  input  logic [6:0]   inv_rot,

  // Scan ports stay open until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Eight copies of each rotation register, to keep its fanout tree short
  localparam int COPIES = 8;

  logic [767:0] fwd_in_q;
  logic [7*COPIES-1:0] fwd_rot_q;
  logic [767:0] fwd_rotated;
  logic [767:0] fwd_out_q;

  logic [895:0] inv_in_q;
  logic [7*COPIES-1:0] inv_rot_q;
  logic [895:0] inv_rotated;
  logic [895:0] inv_out_q;

  // Input registers
  always_ff @(posedge clk) begin
    fwd_in_q <= {fwd_in_3, fwd_in_2, fwd_in_1, fwd_in_0};
    fwd_rot_q <= {COPIES{fwd_rot}};
    inv_in_q <= {inv_in_3, inv_in_2, inv_in_1, inv_in_0};
    inv_rot_q <= {COPIES{inv_rot}};
  end

  // Forward: check lane c takes variable-node lane c + rot
  ldpc_xbar_rotate #(
    .WIDTH   (6),
    .INVERSE (1'b0),
    .COPIES  (COPIES)
  ) u_forward (
    .data_in  (fwd_in_q),
    .rot      (fwd_rot_q),
    .data_out (fwd_rotated)
  );

  // Inverse: variable-node lane v takes check lane v - rot
  ldpc_xbar_rotate #(
    .WIDTH   (7),
    .INVERSE (1'b1),
    .COPIES  (COPIES)
  ) u_inverse (
    .data_in  (inv_in_q),
    .rot      (inv_rot_q),
    .data_out (inv_rotated)
  );

  // Output registers
  always_ff @(posedge clk) begin
    fwd_out_q <= fwd_rotated;
    inv_out_q <= inv_rotated;
  end

  assign fwd_out_0 = fwd_out_q[191:0];
  assign fwd_out_1 = fwd_out_q[383:192];
  assign fwd_out_2 = fwd_out_q[575:384];
  assign fwd_out_3 = fwd_out_q[767:576];
  assign inv_out_0 = inv_out_q[223:0];
  assign inv_out_1 = inv_out_q[447:224];
  assign inv_out_2 = inv_out_q[671:448];
  assign inv_out_3 = inv_out_q[895:672];

  assign scan_out = 4'd0;

endmodule
