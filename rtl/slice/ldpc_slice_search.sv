// Row search of one check lane
module ldpc_slice_search (
  input  logic        clk,
  input  logic        update,
  input  logic        check_half,
  input  logic        first,
  input  logic [4:0]  pos,
  input  logic        q_sign,
  input  logic [5:0]  magnitude,
  input  logic        p_sign,
  input  logic [2:0]  offset,
  output logic [15:0] closed [2],
  output logic [1:0]  parity
);

  // Rows (lane, 0) and (lane, 1)
  logic [5:0] min1 [2];
  logic [5:0] min2 [2];
  logic [4:0] index [2];
  logic [1:0] sign_product;

  // Current row, or the start values at the layer's first circulant
  logic [5:0] current_min1;
  logic [5:0] current_min2;
  logic       current_sign;
  logic       current_parity;
  logic       below1;
  logic       below2;

  assign current_min1 = first ? 6'd63 : min1[check_half];
  assign current_min2 = first ? 6'd63 : min2[check_half];
  assign current_sign = first ? 1'b0 : sign_product[check_half];
  assign current_parity = first ? 1'b0 : parity[check_half];
  assign below1 = magnitude < current_min1;
  assign below2 = magnitude < current_min2;

  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (update && check_half == row) begin
        min1[row] <= below1 ? magnitude : current_min1;
        min2[row] <= below1 ? current_min1 : below2 ? magnitude : current_min2;
        if (below1) begin
          index[row] <= pos;
        end
        sign_product[row] <= current_sign ^ q_sign;
        parity[row] <= current_parity ^ p_sign;
      end
    end

    // Close with the layer offset
    // Magnitudes saturate at 10, which keeps small what a posterior saturated at
    // 31 loses at each layer; a clamp at 31 made the decode collapse.
    logic [6:0] low;
    logic [6:0] high;
    logic [4:0] low_closed;
    logic [4:0] high_closed;

    assign low = {1'b0, min1[row]} - {4'd0, offset};
    assign high = {1'b0, min2[row]} - {4'd0, offset};
    assign low_closed = low[6] ? 5'd0 : low[5:0] > 6'd10 ? 5'd10 : low[4:0];
    assign high_closed = high[6] ? 5'd0 : high[5:0] > 6'd10 ? 5'd10 : high[4:0];
    assign closed[row] = {sign_product[row], index[row], high_closed, low_closed};
  end

endmodule
