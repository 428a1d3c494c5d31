// Soft-sample stream driver
module tb_rx_driver
  import tb_pkg::*;
#(
  parameter int DEPTH = 262144
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [47:0] rx_data,
  output logic        rx_sob,
  output logic        rx_eob
);

  timeunit 1ns;
  timeprecision 1ps;

  // Bit 63 marks a line that the file did not fill
  logic [63:0] beats [DEPTH];

  int next;
  int stop;
  int accepted;
  bit pause;
  bit force_eob;

  // gap profile, in parts per thousand of the slots offered
  int short_gap_rate;
  int long_gap_rate;
  int long_gap_max;
  int gap_left;
  logic [31:0] random_state;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_sob = 1'b0;
    rx_eob = 1'b0;
    next = 0;
    stop = 0;
    accepted = 0;
    pause = 1'b0;
    force_eob = 1'b0;
    short_gap_rate = 0;
    long_gap_rate = 0;
    long_gap_max = 0;
    gap_left = 0;
    random_state = random_seed(0, 1);
  end

  // Load rx.hex and check that it holds exactly count beats
  task automatic load(input string path, input int count);
    int handle;
    if (count < 1 || count >= DEPTH) begin
      fail($sformatf("%0d input beats do not fit the driver (%0d)", count, DEPTH));
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = {1'b1, 63'd0};
    end
    $readmemh(path, beats);
    if (beats[count - 1][63] || !beats[count][63]) begin
      fail($sformatf("%s does not hold %0d beats", path, count));
    end
  endtask

  task automatic set_gaps(input int seed, input int short_rate, input int long_rate, input int long_max);
    random_state = random_seed(seed, 1);
    short_gap_rate = short_rate;
    long_gap_rate = long_rate;
    long_gap_max = long_max;
    gap_left = 0;
  endtask

  task automatic start(input int first, input int count);
    next = first;
    stop = first + count;
  endtask

  function automatic bit finished();
    return !rx_valid && next >= stop;
  endfunction

  // Decide whether the next slot stays empty
  function automatic bit take_gap();
    int draw;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if (short_gap_rate == 0 && long_gap_rate == 0) begin
      return 1'b0;
    end
    random_state = random_next(random_state);
    draw = int'(random_state % 1000);
    if (draw < long_gap_rate) begin
      random_state = random_next(random_state);
      gap_left = int'(random_state % long_gap_max);
      return 1'b1;
    end
    if (draw < long_gap_rate + short_gap_rate) begin
      random_state = random_next(random_state);
      gap_left = int'(random_state % 3);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drive beats in order; an offered beat holds until taken
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rx_valid <= 1'b0;
    end else begin
      if (rx_valid && rx_ready === 1'b1) begin
        next++;
        accepted++;
      end
      if (!rx_valid || rx_ready === 1'b1) begin
        if (next < stop && !pause && !take_gap()) begin
          rx_valid <= 1'b1;
          rx_data <= beats[next][47:0];
          rx_sob <= beats[next][48];
          rx_eob <= beats[next][49] || (force_eob && next == stop - 1);
        end else begin
          rx_valid <= 1'b0;
        end
      end
    end
  end

endmodule
