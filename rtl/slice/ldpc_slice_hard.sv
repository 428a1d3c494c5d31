// Hard-decision buffers
module ldpc_slice_hard (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        hd_rd_valid,
  input  logic        hd_rd_buf,
  input  logic [7:0]  hd_rd_addr,
  output logic [31:0] hd_rd_data
);

  logic       request;
  logic       request_buffer;
  logic [7:0] request_address;

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= hd_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_buffer <= hd_rd_buf;
    request_address <= hd_rd_addr;
  end

  // Ping-pong buffers
  logic [31:0] read_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = write & (write_buffer == buffer);
    assign buffer_read = request & (request_buffer == buffer);

    ldpc_sram_256x32 u_sram (
      .clk        (clk),
      .read       (buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? write_address : request_address),
      .write_data (write_data),
      .read_data  (read_data[buffer])
    );
  end

  // Capture the data in the cycle after the read
  logic data_valid;
  logic data_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    data_buffer <= request_buffer;
    if (data_valid) begin
      hd_rd_data <= read_data[data_buffer];
    end
  end

endmodule
