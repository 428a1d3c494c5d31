// Lane rotation network
module ldpc_xbar_rotate #(
  parameter int WIDTH = 6,
  parameter bit INVERSE = 1'b0,
  parameter int COPIES = 8
) (
  input  logic [128*WIDTH-1:0] data_in,
  input  logic [7*COPIES-1:0]  rot,
  output logic [128*WIDTH-1:0] data_out
);

  localparam int GROUP = 128 / COPIES;

  logic [128*WIDTH-1:0] level;
  logic [128*WIDTH-1:0] shifted;

  // Stage k moves every lane by 2^k when rot bit k is set; each group of output lanes has its own copy of rot
  always_comb begin
    level = data_in;
    shifted = data_in;
    for (int k = 0; k < 7; k++) begin
      for (int lane = 0; lane < 128; lane++) begin
        int source;
        source = INVERSE ? (lane + 128 - (1 << k)) % 128 : (lane + (1 << k)) % 128;
        shifted[lane*WIDTH +: WIDTH] = rot[7*(lane/GROUP) + k] ? level[source*WIDTH +: WIDTH] : level[lane*WIDTH +: WIDTH];
      end
      level = shifted;
    end
  end

  assign data_out = level;

endmodule
