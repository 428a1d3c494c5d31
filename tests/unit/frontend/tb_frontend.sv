// Front-end unit bench

`timescale 1ns/1ps

module tb_frontend;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rx_valid;
  logic        rx_ready;
  logic [47:0] rx_data;
  logic        rx_sob;
  logic        rx_eob;
  logic [3:0]  cfg_pre_log2;
  logic [7:0]  cfg_llr_gain;
  logic [9:0]  cfg_puncture;
  logic [8:0]  cfg_shorten;
  logic        fe_valid;
  logic        fe_ready;
  logic [95:0] fe_data;
  logic        fe_last;
  logic        fe_truncated;
  logic [8:0]  fe_shorten;
  logic        fe_busy;

  always #0.5 clk = ~clk;

  ldpc_frontend dut (.*);

  logic [31:0]  meta [0:63];
  logic [50:0]  rx_mem [0:16383];
  logic [106:0] fe_mem [0:16383];
  logic [47:0]  table_mem [0:63];

  int unsigned state_rng;
  int valid_pct;
  int ready_pct;
  int errors = 0;
  longint cycle = 0;
  int fe_index = 0;
  int fe_end = 0;
  int table_index = 0;
  logic rx_mark;
  logic stall_check;
  logic mark_pending = 1'b0;
  longint mark_cycle;
  int worst_stall = 0;

  // random numbers of the bench's own
  function automatic int percent();
    state_rng ^= state_rng << 13;
    state_rng ^= state_rng >> 17;
    state_rng ^= state_rng << 5;
    return int'(state_rng % 100);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // compare assembled beats
  always @(posedge clk) begin
    if (rst_n && fe_valid && fe_ready) begin
      if (fe_index >= fe_end) begin
        $display("ERROR cycle %0d: unexpected beat", cycle);
        errors++;
      end else begin
        logic [106:0] want;
        want = fe_mem[fe_index];
        if (fe_data != want[95:0] || fe_last != want[96]
            || (want[96] && (fe_truncated != want[97] || fe_shorten != want[106:98]))) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d: beat %0d got %h last %b trunc %b short %0d, want %h last %b trunc %b short %0d",
                     cycle, fe_index, fe_data, fe_last, fe_truncated, fe_shorten,
                     want[95:0], want[96], want[97], want[106:98]);
          end
          errors++;
        end
      end
      fe_index++;
    end
  end

  // compare each LLR table as it is written
  always @(posedge clk) begin
    if (rst_n && dut.table_done) begin
      if (dut.llr_table != table_mem[table_index]) begin
        $display("ERROR cycle %0d: table %0d is %h, want %h", cycle, table_index, dut.llr_table,
                 table_mem[table_index]);
        errors++;
      end
      table_index++;
    end
  end

  // input stall after the last preamble beat, over the next eight beats
  int since_mark = 0;

  always @(posedge clk) begin
    if (rst_n && rx_valid && rx_ready) begin
      if (rx_mark) begin
        mark_pending <= 1'b1;
        mark_cycle <= cycle;
        since_mark <= 0;
      end else if (mark_pending) begin
        since_mark <= since_mark + 1;
        if (since_mark == 7) begin
          int stall;
          stall = int'(cycle - mark_cycle) - 8;
          mark_pending <= 1'b0;
          if (stall > worst_stall) begin
            worst_stall = stall;
          end
          if (stall_check && valid_pct == 100 && ready_pct == 100 && stall > 40) begin
            $display("ERROR cycle %0d: input stalled %0d cycles after the preamble", cycle, stall);
            errors++;
          end
        end
      end
    end
  end

  // back-pressure on the output
  always @(negedge clk) begin
    fe_ready <= percent() < ready_pct;
  end

  // watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic send(int first, int count);
    int b;
    logic fired;
    b = first;
    rx_valid = 1'b0;
    while (b < first + count) begin
      @(posedge clk);
      fired = rx_valid && rx_ready;
      @(negedge clk);
      if (fired) begin
        b++;
      end
      if (fired || !rx_valid) begin
        rx_valid = b < first + count && percent() < valid_pct;
        {rx_mark, rx_eob, rx_sob, rx_data} = rx_mem[b < first + count ? b : first];
      end
    end
    rx_valid = 1'b0;
  endtask

  initial begin
    string folder;
    int seed;
    int segments;
    int rx_first;
    static int tables = 0;
    if (!$value$plusargs("data=%s", folder)) folder = "build/periph/frontend";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("valid=%d", valid_pct)) valid_pct = 100;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    state_rng = 32'h9E37_79B9 ^ seed;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/rx.hex"}, rx_mem);
    $readmemh({folder, "/fe.hex"}, fe_mem);
    $readmemh({folder, "/table.hex"}, table_mem);
    $display("front end: seed %0d, input valid %0d%%, output ready %0d%%", seed, valid_pct, ready_pct);

    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_eob = 1'b0;
    rx_data = '0;
    rx_mark = 1'b0;
    rst_n = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (rx_ready !== 1'b0) begin
        $display("ERROR: rx_ready is not 0 in reset");
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;

    segments = meta[0];
    rx_first = 0;
    for (int s = 0; s < segments; s++) begin
      int beats;
      int expected;
      cfg_pre_log2 = meta[1 + 8 * s][3:0] < 4 ? 4'd4 : meta[1 + 8 * s][3:0];
      cfg_llr_gain = meta[2 + 8 * s][7:0];
      cfg_puncture = meta[3 + 8 * s][9:0];
      cfg_shorten = meta[4 + 8 * s][8:0];
      stall_check = meta[5 + 8 * s][0];
      beats = meta[6 + 8 * s];
      expected = meta[7 + 8 * s];
      tables += meta[8 + 8 * s];
      fe_end = fe_index + expected;
      $display("segment %0d: %0d input beats, %0d assembled beats expected", s, beats, expected);
      send(rx_first, beats);
      rx_first += beats;
      while (fe_index < fe_end || fe_busy) begin
        @(posedge clk);
      end
      $display("segment %0d done at cycle %0d, worst stall after a preamble %0d cycles", s, cycle,
               worst_stall);
    end

    if (table_index != tables) begin
      $display("ERROR: %0d tables seen, %0d expected", table_index, tables);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
