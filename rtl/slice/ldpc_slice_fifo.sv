// Message FIFO
module ldpc_slice_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic         push_half,
  input  logic [255:0] push_data,
  input  logic         pop,
  input  logic         pop_half,
  input  logic         pop_half_u1,
  output logic [255:0] pop_data_u1
);

  logic [255:0] read_data [2];

  // Memory h holds the beats of half h in order
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       half_push;
    logic       half_pop;
    logic [6:0] write_pointer;
    logic [6:0] read_pointer;

    assign half_push = push & (push_half == half);
    assign half_pop = pop & (pop_half == half);

    // Pointers carry a wrap bit for the level checks
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (half_push) begin
          write_pointer <= write_pointer + 7'd1;
        end
        if (half_pop) begin
          read_pointer <= read_pointer + 7'd1;
        end
      end
    end

    ldpc_sram_64x256 u_sram (
      .clk        (clk),
      .read       (half_pop),
      .write      (half_push),
      .address    (half_push ? write_pointer[5:0] : read_pointer[5:0]),
      .write_data (push_data),
      .read_data  (read_data[half])
    );


    // Check level and access count
    // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert ($realtime < 50ns || (!(half_push && write_pointer - read_pointer == 7'd64)))
          else $error("message FIFO %0d: push when full", half);
        assert ($realtime < 50ns || (!(half_pop && write_pointer == read_pointer)))
          else $error("message FIFO %0d: pop when empty", half);
        assert ($realtime < 50ns || (!(half_push && half_pop)))
          else $error("message FIFO %0d: push and pop in one cycle", half);
      end
    end
  end

  assign pop_data_u1 = read_data[pop_half_u1];

endmodule
