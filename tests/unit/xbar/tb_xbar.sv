// Crossbar unit bench
module tb_xbar;

  localparam int BEATS = 2000;

  logic clk = 1'b0;
  logic [191:0] fwd_in [4];
  logic [191:0] fwd_out [4];
  logic [223:0] inv_in [4];
  logic [223:0] inv_out [4];
  logic [6:0] fwd_rot;
  logic [6:0] inv_rot;
  logic [3:0] scan_out;

  logic [767:0] fwd_sent [$];
  logic [895:0] inv_sent [$];
  int fwd_rot_sent [$];
  int inv_rot_sent [$];
  int errors = 0;

  always #1 clk = ~clk;

  ldpc_xbar u_dut (
    .clk       (clk),
    .fwd_in_0  (fwd_in[0]),
    .fwd_in_1  (fwd_in[1]),
    .fwd_in_2  (fwd_in[2]),
    .fwd_in_3  (fwd_in[3]),
    .fwd_out_0 (fwd_out[0]),
    .fwd_out_1 (fwd_out[1]),
    .fwd_out_2 (fwd_out[2]),
    .fwd_out_3 (fwd_out[3]),
    .fwd_rot   (fwd_rot),
    .inv_in_0  (inv_in[0]),
    .inv_in_1  (inv_in[1]),
    .inv_in_2  (inv_in[2]),
    .inv_in_3  (inv_in[3]),
    .inv_out_0 (inv_out[0]),
    .inv_out_1 (inv_out[1]),
    .inv_out_2 (inv_out[2]),
    .inv_out_3 (inv_out[3]),
    .inv_rot   (inv_rot),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // Check the beat sent in the cycle before the last edge
  task automatic check_outputs();
    logic [767:0] fwd_expect;
    logic [895:0] inv_expect;
    logic [767:0] fwd_got;
    logic [895:0] inv_got;
    fwd_got = {fwd_out[3], fwd_out[2], fwd_out[1], fwd_out[0]};
    inv_got = {inv_out[3], inv_out[2], inv_out[1], inv_out[0]};
    for (int lane = 0; lane < 128; lane++) begin
      fwd_expect[lane*6 +: 6] = fwd_sent[0][((lane + fwd_rot_sent[0]) % 128)*6 +: 6];
      inv_expect[lane*7 +: 7] = inv_sent[0][((lane + 128 - inv_rot_sent[0]) % 128)*7 +: 7];
    end
    if (fwd_got !== fwd_expect) begin
      errors++;
      $display("tb_xbar: forward mismatch, rot %0d", fwd_rot_sent[0]);
    end
    if (inv_got !== inv_expect) begin
      errors++;
      $display("tb_xbar: inverse mismatch, rot %0d", inv_rot_sent[0]);
    end
  endtask

  initial begin
    $display("tb_xbar: %0d beats of random data and rotations", BEATS);
    for (int beat = 0; beat < BEATS + 2; beat++) begin
      logic [767:0] fwd_word;
      logic [895:0] inv_word;
      for (int word = 0; word < 28; word++) begin
        inv_word[word*32 +: 32] = $urandom;
      end
      for (int word = 0; word < 24; word++) begin
        fwd_word[word*32 +: 32] = $urandom;
      end
      for (int slice = 0; slice < 4; slice++) begin
        fwd_in[slice] = fwd_word[slice*192 +: 192];
        inv_in[slice] = inv_word[slice*224 +: 224];
      end
      fwd_rot = 7'($urandom);
      inv_rot = 7'($urandom);
      fwd_sent.push_back(fwd_word);
      inv_sent.push_back(inv_word);
      fwd_rot_sent.push_back(int'(fwd_rot));
      inv_rot_sent.push_back(int'(inv_rot));
      @(posedge clk);
      #0.5;
      if (fwd_sent.size() == 2) begin
        check_outputs();
        void'(fwd_sent.pop_front());
        void'(inv_sent.pop_front());
        void'(fwd_rot_sent.pop_front());
        void'(inv_rot_sent.pop_front());
      end
    end
    if (scan_out !== 4'd0) begin
      errors++;
    end
    if (errors != 0) begin
      $error("tb_xbar: FAIL, %0d errors", errors);
    end else begin
      $display("tb_xbar: PASS");
    end
    $finish;
  end

endmodule
