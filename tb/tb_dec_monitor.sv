// Decoded stream monitor
module tb_dec_monitor
  import tb_pkg::*;
#(
  parameter int DEPTH = 131072,
  parameter int MAX_CODEWORDS = 4096
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_data,
  input  logic        dec_last,
  input  logic [7:0]  dec_status
);

  timeunit 1ns;
  timeprecision 1ps;

  // Bit 79 marks a line that the file did not fill
  logic [79:0] expected [DEPTH];

  int next;
  int stop;
  int taken;
  int codeword;
  int beat_in_codeword;
  longint cycle;
  longint last_taken_cycle;

  // delivered codewords, since the run started
  int delivered;
  int delivered_failed;
  longint last_cycle [MAX_CODEWORDS];

  // 0 compares every field; otherwise only ITERATIONS, TRUNCATED and last
  int iterations_expected;

  // ready held low once this many beats have been taken (-1 for never), or while the
  // next expected beat is a codeword's last
  int ready_limit;
  bit hold_last;

  // beats kept unchecked, for a test that compares them itself
  localparam int CAPTURE_DEPTH = 4096;
  bit capture;
  int captured;
  logic [72:0] captured_beat [CAPTURE_DEPTH];

  // rst_n was high at the last edge
  bit running;

  bit report_codewords;
  bit held;
  logic [72:0] held_beat;

  // ready profile, in parts per thousand of the cycles
  int short_stall_rate;
  int long_stall_rate;
  int long_stall_max;
  int stall_left;
  logic [31:0] random_state;

  initial begin
    dec_ready = 1'b1;
    next = 0;
    stop = 0;
    taken = 0;
    codeword = 0;
    beat_in_codeword = 0;
    cycle = 0;
    last_taken_cycle = 0;
    delivered = 0;
    delivered_failed = 0;
    iterations_expected = 0;
    ready_limit = -1;
    hold_last = 1'b0;
    capture = 1'b0;
    captured = 0;
    running = 1'b0;
    report_codewords = 1'b1;
    held = 1'b0;
    held_beat = '0;
    short_stall_rate = 0;
    long_stall_rate = 0;
    long_stall_max = 0;
    stall_left = 0;
    random_state = random_seed(0, 2);
  end

  // Load dec.hex and check that it holds exactly count beats
  task automatic load(input string path, input int count);
    int handle;
    if (count < 1 || count >= DEPTH) begin
      fail($sformatf("%0d output beats do not fit the monitor (%0d)", count, DEPTH));
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = {1'b1, 79'd0};
    end
    $readmemh(path, expected);
    if (expected[count - 1][79] || !expected[count][79]) begin
      fail($sformatf("%s does not hold %0d beats", path, count));
    end
  endtask

  task automatic set_stalls(input int seed, input int short_rate, input int long_rate, input int long_max);
    random_state = random_seed(seed, 2);
    short_stall_rate = short_rate;
    long_stall_rate = long_rate;
    long_stall_max = long_max;
    stall_left = 0;
  endtask

  // Expect beats first to first + count - 1 next
  task automatic expect_beats(input int first, input int count);
    next = first;
    stop = first + count;
    beat_in_codeword = 0;
  endtask

  // Start the case again after a core reset
  task automatic rewind();
    codeword = 0;
    beat_in_codeword = 0;
    held = 1'b0;
  endtask

  function automatic bit done();
    return next >= stop;
  endfunction

  function automatic string beat_text(input logic [72:0] beat);
    return $sformatf("status %02h last %0b data %016h", beat[72:65], beat[64], beat[63:0]);
  endfunction

  function automatic logic next_ready();
    int draw;
    if ((ready_limit >= 0 && taken >= ready_limit) || (hold_last && next < stop && expected[next][64])) begin
      return 1'b0;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (short_stall_rate == 0 && long_stall_rate == 0) begin
      return 1'b1;
    end
    random_state = random_next(random_state);
    draw = int'(random_state % 1000);
    if (draw < long_stall_rate) begin
      random_state = random_next(random_state);
      stall_left = int'(random_state % long_stall_max);
      return 1'b0;
    end
    if (draw < long_stall_rate + short_stall_rate) begin
      random_state = random_next(random_state);
      stall_left = int'(random_state % 4);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_beat(input logic [72:0] beat);
    logic [72:0] want;
    bit match;
    if (next >= stop) begin
      fail($sformatf("extra output beat after beat %0d: %s", next - 1, beat_text(beat)));
    end
    want = expected[next][72:0];
    if (iterations_expected == 0) begin
      match = (beat === want);
    end else begin
      match = (beat[64] === want[64]) && (beat[68:65] === 4'(iterations_expected)) &&
              (beat[70] === want[70]) && (beat[72:71] === 2'b00);
    end
    if (!match && iterations_expected != 0) begin
      fail($sformatf("beat %0d (codeword %0d, beat %0d of it): expected ITERATIONS %0d, last %0b, TRUNCATED %0b, received %s",
                     next, codeword, beat_in_codeword, iterations_expected, want[64], want[70], beat_text(beat)));
    end
    if (!match) begin
      fail($sformatf("beat %0d (codeword %0d, beat %0d of it): expected %s, received %s",
                     next, codeword, beat_in_codeword, beat_text(want), beat_text(beat)));
    end
  endtask

  task automatic start_capture();
    capture = 1'b1;
    captured = 0;
  endtask

  task automatic take(input logic [72:0] beat);
    if (capture) begin
      if (captured < CAPTURE_DEPTH) begin
        captured_beat[captured] = beat;
      end
      captured++;
    end else begin
      check_beat(beat);
      next++;
    end
    last_taken_cycle = cycle;
    taken++;
    beat_in_codeword++;
    if (beat[64]) begin
      if (delivered < MAX_CODEWORDS) begin
        last_cycle[delivered] = cycle;
      end
      delivered++;
      if (!beat[69]) begin
        delivered_failed++;
      end
      if (report_codewords) begin
        note($sformatf("codeword %0d received, %0d beats, status %02h, cycle %0d",
                       codeword, beat_in_codeword, beat[72:65], cycle));
      end
      codeword++;
      beat_in_codeword = 0;
    end
  endtask

  // Take, check and time every beat; beats waiting must hold still
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      // dec_valid holds up to the first edge that samples the reset, so a beat can still be taken there
      if (running && dec_valid === 1'b1 && dec_ready) begin
        take({dec_status, dec_last, dec_data});
      end
      held = 1'b0;
    end else begin
      if ($isunknown(dec_valid)) begin
        fail("dec_valid is unknown after reset");
      end
      if (held && (dec_valid !== 1'b1 || {dec_status, dec_last, dec_data} !== held_beat)) begin
        fail($sformatf("output beat %0d changed before it was taken: was %s, now valid %b %s",
                       next, beat_text(held_beat), dec_valid, beat_text({dec_status, dec_last, dec_data})));
      end
      held = 1'b0;
      if (dec_valid === 1'b1 && dec_ready) begin
        take({dec_status, dec_last, dec_data});
      end else if (dec_valid === 1'b1) begin
        held = 1'b1;
        held_beat = {dec_status, dec_last, dec_data};
      end
      dec_ready <= next_ready();
    end
    running = rst_n === 1'b1;
  end

endmodule
