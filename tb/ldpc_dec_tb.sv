// Decoder top-level testbench
module ldpc_dec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  localparam int RX_DEPTH = 262144;
  localparam int DEC_DEPTH = 131072;
  localparam int REG_DEPTH = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam longint IDLE_LIMIT = 60000;
  localparam longint RUN_LIMIT = 4000000;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_CORE_RESET = 1;
  localparam int INJECT_AXI_RESET = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns;
  longint cycle;

  // soft samples
  logic        rx_valid;
  logic        rx_ready;
  logic [47:0] rx_data;
  logic        rx_sob;
  logic        rx_eob;

  // decoded data
  logic        dec_valid;
  logic        dec_ready;
  logic [63:0] dec_data;
  logic        dec_last;
  logic [7:0]  dec_status;

  // control port
  logic        s_axil_awvalid;
  logic [15:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awready;
  logic        s_axil_wvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bready;
  logic        s_axil_arvalid;
  logic [15:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rready;

  logic [15:0] scan_out;

  ldpc_dec dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_sob         (rx_sob),
    .rx_eob         (rx_eob),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  tb_axil_master u_axil (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid (s_axil_awvalid),
    .awaddr  (s_axil_awaddr),
    .awprot  (s_axil_awprot),
    .awready (s_axil_awready),
    .wvalid  (s_axil_wvalid),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wready  (s_axil_wready),
    .bvalid  (s_axil_bvalid),
    .bresp   (s_axil_bresp),
    .bready  (s_axil_bready),
    .arvalid (s_axil_arvalid),
    .araddr  (s_axil_araddr),
    .arprot  (s_axil_arprot),
    .arready (s_axil_arready),
    .rvalid  (s_axil_rvalid),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rready  (s_axil_rready)
  );

  tb_rx_driver #(
    .DEPTH (RX_DEPTH)
  ) u_rx (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .rx_data  (rx_data),
    .rx_sob   (rx_sob),
    .rx_eob   (rx_eob)
  );

  tb_dec_monitor #(
    .DEPTH (DEC_DEPTH)
  ) u_mon (
    .clk        (clk),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status)
  );

  // Both clocks from one process; axi_clk rises on every second clk edge
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.9412;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Watchdog: stream progress and total length
  longint idle_cycles;
  int progress_mark;

  initial begin
    cycle = 0;
    idle_cycles = 0;
    progress_mark = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (u_rx.accepted + u_mon.taken != progress_mark) begin
      progress_mark = u_rx.accepted + u_mon.taken;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no input or output beat for %0d cycles (input beat %0d, output beat %0d)",
                     IDLE_LIMIT, u_rx.next, u_mon.next));
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  end

  // AXI outputs must be known out of reset
  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b1 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      fail("AXI handshake output unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown(rx_ready)) begin
      fail("rx_ready unknown after reset");
    end
  end

  // Test case data
  logic [39:0] meta_words [MAX_SEGMENTS * 3 + 1];
  logic [39:0] reg_words [REG_DEPTH];
  int segments;
  int reg_first [MAX_SEGMENTS];
  int reg_count [MAX_SEGMENTS];
  int rx_first [MAX_SEGMENTS];
  int rx_count [MAX_SEGMENTS];
  int dec_first [MAX_SEGMENTS];
  int dec_count [MAX_SEGMENTS];
  int reg_total;
  int rx_total;
  int dec_total;

  // writes that wait for an output beat of the segment: beat, address, data
  int deferred_count;
  int deferred_left;
  int deferred_beat [MAX_SEGMENTS];
  logic [15:0] deferred_address [MAX_SEGMENTS];
  logic [31:0] deferred_data [MAX_SEGMENTS];

  // register values that the case has written
  logic [31:0] shadow_control;
  logic [31:0] shadow_front_end;
  logic [31:0] shadow_code;
  logic [31:0] shadow_offset;

  // Replay after an AXI reset: the case's OFFSET writes are left out
  bit skip_offset_writes;

  // counter expectations: DECODED counts deliveries after base, base somewhere in the range
  int count_base_min;
  int count_base_max;
  int failed_base_min;
  int failed_base_max;

  string test_name;
  int seed;
  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_next(random_state);
    return int'(random_state % limit);
  endfunction

  // The cut point draws from a stream of its own, so that the reset's own draws stay as they were
  logic [31:0] cut_state;

  function automatic int cut_below(input int limit);
    cut_state = random_next(cut_state);
    return int'(cut_state % limit);
  endfunction

  function automatic logic [39:0] hex_sentinel();
    return {1'b1, 39'd0};
  endfunction

  // Read meta.hex and regs.hex, and hand rx.hex and dec.hex to the driver and monitor
  task automatic load_case(input string name);
    string base;
    int handle;
    base = {"tests/cases/", name, "/"};
    case_name = name;
    handle = $fopen({base, "meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %smeta.hex", base));
    end
    $fclose(handle);
    for (int i = 0; i < MAX_SEGMENTS * 3 + 1; i++) begin
      meta_words[i] = hex_sentinel();
    end
    $readmemh({base, "meta.hex"}, meta_words);
    segments = int'(meta_words[0][31:0]);
    if (meta_words[0][39] || segments < 1 || segments > MAX_SEGMENTS) begin
      fail($sformatf("meta.hex gives %0d segments", segments));
    end
    if (meta_words[segments * 3][39] || (segments < MAX_SEGMENTS && !meta_words[segments * 3 + 1][39])) begin
      fail($sformatf("meta.hex does not hold exactly %0d segments", segments));
    end
    reg_total = 0;
    rx_total = 0;
    dec_total = 0;
    for (int s = 0; s < segments; s++) begin
      reg_first[s] = reg_total;
      reg_count[s] = int'(meta_words[s * 3 + 1][31:0]);
      rx_first[s] = rx_total;
      rx_count[s] = int'(meta_words[s * 3 + 2][31:0]);
      dec_first[s] = dec_total;
      dec_count[s] = int'(meta_words[s * 3 + 3][31:0]);
      reg_total += reg_count[s];
      rx_total += rx_count[s];
      dec_total += dec_count[s];
    end
    if (reg_total * 2 >= REG_DEPTH) begin
      fail($sformatf("%0d register writes do not fit the bench", reg_total));
    end
    handle = $fopen({base, "regs.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %sregs.hex", base));
    end
    $fclose(handle);
    for (int i = 0; i < REG_DEPTH; i++) begin
      reg_words[i] = hex_sentinel();
    end
    $readmemh({base, "regs.hex"}, reg_words);
    if (reg_words[reg_total * 2 - 1][39] || !reg_words[reg_total * 2][39]) begin
      fail($sformatf("regs.hex does not hold %0d writes", reg_total));
    end
    u_rx.load({base, "rx.hex"}, rx_total);
    u_mon.load({base, "dec.hex"}, dec_total);
    note($sformatf("case %s loaded: %0d segments, %0d register writes, %0d input beats, %0d output beats",
                   name, segments, reg_total, rx_total, dec_total));
  endtask

  // Register access with checks
  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] response_expected);
    logic [1:0] response;
    u_axil.write(address, data, strobe, response);
    if (response !== response_expected) begin
      fail($sformatf("write of %08h (strobes %04b) to 0x%04h answered %s, expected %s",
                     data, strobe, address, response_name(response), response_name(response_expected)));
    end
  endtask

  task automatic read_checked(input logic [15:0] address, input logic [31:0] data_expected,
                              input logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== response_expected || data !== data_expected) begin
      fail($sformatf("read of 0x%04h returned %08h %s, expected %08h %s", address, data,
                     response_name(response), data_expected, response_name(response_expected)));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%04h answered %s", address, response_name(response)));
    end
  endtask

  // DECODED and FAILED count deliveries after a base that lies in a known range
  task automatic check_counters();
    logic [31:0] data;
    int low;
    @(negedge clk);
    low = u_mon.delivered - count_base_max;
    read_value(ADDR_DECODED, data);
    @(negedge clk);
    if (int'(data) < low || int'(data) > u_mon.delivered - count_base_min) begin
      fail($sformatf("DECODED reads %0d, expected %0d to %0d", data, low, u_mon.delivered - count_base_min));
    end
    low = u_mon.delivered_failed - failed_base_max;
    read_value(ADDR_FAILED, data);
    @(negedge clk);
    if (int'(data) < low || int'(data) > u_mon.delivered_failed - failed_base_min) begin
      fail($sformatf("FAILED reads %0d, expected %0d to %0d", data, low, u_mon.delivered_failed - failed_base_min));
    end
  endtask

  // Track the fields that the case sets
  task automatic record_write(input logic [15:0] address, input logic [31:0] data);
    case (address & 16'hFFFC)
      ADDR_CONTROL: shadow_control = data & MASK_CONTROL;
      ADDR_FRONT_END: shadow_front_end = data & MASK_FRONT_END;
      ADDR_CODE: shadow_code = data & MASK_CODE;
      ADDR_OFFSET: shadow_offset = data & MASK_OFFSET;
      default: ;
    endcase
  endtask

  task automatic reset_shadows();
    shadow_control = RESET_CONTROL;
    shadow_front_end = RESET_FRONT_END;
    shadow_code = RESET_CODE;
    shadow_offset = RESET_OFFSET;
  endtask

  // Segment writes ahead of the input; the last CONTROL write can be replaced. Writes
  // that wait for an output beat follow them in the file and are kept for the segment.
  task automatic write_segment_registers(input int segment, input bit replace_control, input logic [31:0] control);
    logic [15:0] address;
    logic [31:0] data;
    int first;
    int count;
    first = reg_first[segment];
    count = 0;
    while (count < reg_count[segment] && reg_words[(first + count) * 2][31:16] == 16'd0) begin
      count++;
    end
    if (count < 2) begin
      fail($sformatf("segment %0d has %0d register writes ahead of its input", segment, count));
    end
    if (reg_words[first * 2][15:0] != ADDR_CONTROL || reg_words[first * 2 + 1][0] != 1'b0) begin
      fail($sformatf("segment %0d does not start with a CONTROL write with RUN = 0", segment));
    end
    if (reg_words[(first + count - 1) * 2][15:0] != ADDR_CONTROL || reg_words[(first + count - 1) * 2 + 1][0] != 1'b1) begin
      fail($sformatf("segment %0d does not end its first writes with a CONTROL write with RUN = 1", segment));
    end
    for (int i = 0; i < count; i++) begin
      address = reg_words[(first + i) * 2][15:0];
      data = reg_words[(first + i) * 2 + 1][31:0];
      if (replace_control && i == count - 1) begin
        data = control;
      end
      if (skip_offset_writes && address == ADDR_OFFSET) begin
        if ((data & MASK_OFFSET) != RESET_OFFSET) begin
          fail($sformatf("segment %0d writes OFFSET %0d, so it cannot be replayed on the reset value", segment, data));
        end
        continue;
      end
      write_checked(address, data, 4'hF, RESP_OKAY);
      record_write(address, data);
    end

    // keep the deferred writes, in order of their beats
    deferred_count = 0;
    for (int i = count; i < reg_count[segment]; i++) begin
      if (deferred_count == MAX_SEGMENTS) begin
        fail($sformatf("segment %0d defers more than %0d writes", segment, MAX_SEGMENTS));
      end
      if (skip_offset_writes) begin
        fail($sformatf("segment %0d defers a write, so it cannot be replayed on the reset value of OFFSET", segment));
      end
      deferred_beat[deferred_count] = int'(reg_words[(first + i) * 2][31:16]);
      deferred_address[deferred_count] = reg_words[(first + i) * 2][15:0];
      deferred_data[deferred_count] = reg_words[(first + i) * 2 + 1][31:0];
      if (deferred_beat[deferred_count] == 0 || (deferred_count > 0 && deferred_beat[deferred_count] < deferred_beat[deferred_count - 1])) begin
        fail($sformatf("segment %0d: write %0d waits for beat %0d, out of order", segment, i, deferred_beat[deferred_count]));
      end
      deferred_count++;
    end
  endtask

  // Issue each deferred write once its output beat of the segment has been taken
  task automatic issue_deferred(input int segment);
    for (int i = 0; i < deferred_count; i++) begin
      while (u_mon.next - dec_first[segment] < deferred_beat[i]) begin
        @(negedge clk);
      end
      note($sformatf("output beat %0d taken: writing %08h to 0x%04h", deferred_beat[i], deferred_data[i],
                     deferred_address[i]));
      write_checked(deferred_address[i], deferred_data[i], 4'hF, RESP_OKAY);
      record_write(deferred_address[i], deferred_data[i]);
      deferred_left--;
    end
  endtask

  // Wait for the driver, the monitor, the deferred writes and STATUS to go quiet;
  // SCHEDULE_FAULT is left to the caller, since no schedule may be loaded yet
  task automatic wait_idle();
    logic [31:0] status;
    while (!(u_mon.done() && u_rx.finished() && deferred_left == 0)) begin
      @(negedge clk);
    end
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[31:4] !== 28'd0 || status[STATUS_CORE_RESET] !== 1'b0) begin
        fail($sformatf("STATUS reads %08h out of reset", status));
      end
      if (status[STATUS_BUSY] === 1'b0 && status[STATUS_DECODING] === 1'b0) begin
        break;
      end
      repeat (32) @(posedge clk);
    end
  endtask

  task automatic start_segment(input int segment);
    @(negedge clk);
    u_mon.expect_beats(dec_first[segment], dec_count[segment]);
    u_rx.start(rx_first[segment], rx_count[segment]);
    deferred_left = deferred_count;
    if (deferred_count > 0) begin
      fork
        issue_deferred(segment);
      join_none
    end
  endtask

  // A segment ends with its schedule checked and found sound
  task automatic check_schedule_sound(input int segment);
    logic [31:0] status;
    read_value(ADDR_STATUS, status);
    if (status[STATUS_SCHEDULE_FAULT] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after segment %0d: SCHEDULE_FAULT with the case's schedule", status, segment));
    end
  endtask

  // Input beat about 500 beats into a codeword drawn from the complete ones of the
  // first segment, whose settings are in the shadows
  task automatic codeword_cut(output int trigger);
    int pre_log2;
    int preamble_beats;
    int codeword_beats;
    int burst_start;
    int starts [256];
    int count;
    int offset;
    logic [63:0] beat;
    pre_log2 = int'(shadow_front_end[3:0]);
    pre_log2 = pre_log2 < 4 ? 4 : (pre_log2 > 12 ? 12 : pre_log2);
    preamble_beats = (1 << pre_log2) / 16;
    codeword_beats = (17664 - 16 * int'(shadow_code[9:0]) - 64 * int'(shadow_code[24:16])) / 16;
    count = 0;
    burst_start = -1;
    for (int i = rx_first[0]; i < rx_first[0] + rx_count[0] - codeword_beats / 2; i++) begin
      beat = u_rx.beats[i];
      if (beat[48]) begin
        burst_start = i;
      end
      if (burst_start >= 0 && count < 256 && (i - burst_start - preamble_beats) % codeword_beats == 0
          && i - burst_start >= preamble_beats) begin
        starts[count] = i;
        count++;
      end
      if (beat[49]) begin
        burst_start = -1;
      end
    end
    if (count == 0) begin
      fail("the case has no codeword to cut");
    end

    // Draw the offset ahead of the codeword in statements of their own, because the order
    // of two calls in one expression is left to the simulator
    offset = cut_below(41);
    trigger = starts[cut_below(count)] + 480 + offset;
  endtask

  // Last beat of the burst that holds beat index
  function automatic int burst_end_after(input int index);
    logic [63:0] beat;
    for (int i = index; i < rx_total; i++) begin
      beat = u_rx.beats[i];
      if (beat[49]) begin
        return i;
      end
      if (i > index && beat[48]) begin
        return i - 1;
      end
    end
    return rx_total - 1;
  endfunction

  // Replay the case, segment by segment, with an optional reset in mid-traffic
  task automatic play_case(input int inject, output bit restarted);
    int trigger;
    bit injected;
    restarted = 1'b0;
    injected = 1'b0;
    trigger = rx_total / 4 + random_below(rx_total / 2 + 1);
    for (int s = 0; s < segments; s++) begin
      wait_idle();
      note($sformatf("segment %0d started: %0d register writes, %0d input beats, %0d output beats",
                     s, reg_count[s], rx_count[s], dec_count[s]));
      write_segment_registers(s, 1'b0, 32'd0);
      if (inject == INJECT_CORE_RESET && s == 0) begin
        codeword_cut(trigger);
      end
      start_segment(s);
      while (!(u_mon.done() && u_rx.finished() && deferred_left == 0)) begin
        @(negedge clk);
        if (inject != INJECT_NONE && !injected && u_rx.next >= trigger) begin
          injected = 1'b1;
          if (inject == INJECT_CORE_RESET) begin
            core_reset_event();
            restarted = 1'b1;
            return;
          end
          axi_reset_event();
        end
      end
      check_schedule_sound(s);
      note($sformatf("segment %0d complete: %0d output beats matched", s, dec_count[s]));
    end
    wait_idle();
  endtask

  // Let stray beats show up, then compare the counters
  task automatic finish_run();
    wait_idle();
    repeat (200) @(posedge clk);
    if (u_mon.taken == 0) begin
      fail("no output beat was checked");
    end
    check_counters();
    note($sformatf("checks passed: %0d output beats, %0d codewords, %0d AXI accesses",
                   u_mon.taken, u_mon.delivered, u_axil.accesses));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Core reset with the checks that hold while it lasts
  localparam realtime NEVER = 1.0e30;
  localparam int LATE_OKAY_CYCLES = 2;

  bit core_reset_seen;
  realtime core_reset_seen_time;
  realtime core_reset_late_okay_time;
  realtime core_reset_release_time;

  task automatic core_reset_pulse(input int delay, input int hold);
    core_reset_seen = 1'b0;
    core_reset_seen_time = NEVER;
    core_reset_late_okay_time = NEVER;
    core_reset_release_time = NEVER;
    fork
      begin
        repeat (delay) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        @(posedge clk);
        core_reset_seen_time = $realtime;
        core_reset_seen = 1'b1;
        repeat (hold - 1) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        wait (core_reset_seen);
        do begin
          @(posedge clk);
          if (rx_ready !== 1'b0 || dec_valid !== 1'b0) begin
            fail($sformatf("rx_ready %b, dec_valid %b during the core reset", rx_ready, dec_valid));
          end
        end while (rst_n !== 1'b1);
        core_reset_release_time = $realtime;
      end

      // Close the window for a late OKAY on a rising axi_clk edge, where responses are
      // sampled. Where the reset lands on a falling edge, this is one and a half cycles
      // after it, because the next rising edge would already be past two cycles.
      begin
        wait (core_reset_seen);
        repeat (LATE_OKAY_CYCLES) @(posedge axi_clk);
        core_reset_late_okay_time = $realtime;
      end
    join
  endtask

  task automatic core_reset_event();
    int delay;
    int hold;
    int decoded_at_request;
    logic [31:0] data;
    logic [1:0] response;
    delay = random_below(4);
    hold = 20 + random_below(21);
    u_rx.pause = 1'b1;
    note($sformatf("core reset of %0d cycles after input beat %0d, with a read of DECODED in progress", hold, u_rx.next));
    decoded_at_request = u_mon.delivered;
    u_axil.read_start(ADDR_DECODED);
    fork
      core_reset_pulse(delay, hold);
      begin
        // The read ends with SLVERR, unless the core answered it before the reset reached
        // the register unit. That OKAY can come up to two axi_clk cycles after the reset is sampled.
        u_axil.read_finish(ADDR_DECODED, data, response);
        if (u_axil.response_time <= core_reset_seen_time) begin
          if (response !== RESP_OKAY || int'(data) < decoded_at_request || int'(data) > u_mon.delivered) begin
            fail($sformatf("DECODED read finished before the core reset with %08h %s", data, response_name(response)));
          end
          note("DECODED read finished before the core reset began");
          wait (core_reset_seen);
        end else if (response === RESP_OKAY && u_axil.response_time <= core_reset_late_okay_time) begin
          if (int'(data) < decoded_at_request || int'(data) > u_mon.delivered) begin
            fail($sformatf("DECODED read answered OKAY just after the core reset with %08h, expected %0d to %0d",
                           data, decoded_at_request, u_mon.delivered));
          end
          note($sformatf("DECODED read answered OKAY at %0.3f ns, within %0d axi_clk cycles of the core reset sampled at %0.3f ns",
                         u_axil.response_time, LATE_OKAY_CYCLES, core_reset_seen_time));
        end else if (response !== RESP_SLVERR) begin
          fail($sformatf("DECODED read cut by the core reset (requested at %0.3f ns, reset sampled at %0.3f ns) answered %s at %0.3f ns, expected SLVERR, or OKAY within %0d axi_clk cycles of the reset",
                         u_axil.request_time, core_reset_seen_time, response_name(response), u_axil.response_time, LATE_OKAY_CYCLES));
        end else begin
          note("DECODED read cut by the core reset answered SLVERR");
        end

        // STATUS answers at once
        u_axil.read(ADDR_STATUS, data, response);
        if (u_axil.response_time > core_reset_release_time) begin
          fail("core reset ended before STATUS could be read during it");
        end
        if (response !== RESP_OKAY || data[STATUS_CORE_RESET] !== 1'b1) begin
          fail($sformatf("STATUS read during the core reset returned %08h %s", data, response_name(response)));
        end

        // A core-side access waits for the end of the reset
        u_axil.read(ADDR_OFFSET, data, response);
        if (u_axil.request_time >= core_reset_release_time) begin
          fail("core reset ended before a core-side access could be issued during it");
        end
        if (u_axil.response_time <= core_reset_release_time) begin
          fail("OFFSET read issued during the core reset completed before the reset ended");
        end
        if (response !== RESP_OKAY || data !== shadow_offset) begin
          fail($sformatf("OFFSET read issued during the core reset returned %08h %s, expected %08h OKAY",
                         data, response_name(response), shadow_offset));
        end
        note("STATUS answered during the core reset and OFFSET waited for its end");
      end
    join

    // Registers keep their values
    read_checked(ADDR_CONTROL, shadow_control, RESP_OKAY);
    read_checked(ADDR_FRONT_END, shadow_front_end, RESP_OKAY);
    read_checked(ADDR_CODE, shadow_code, RESP_OKAY);
    read_checked(ADDR_OFFSET, shadow_offset, RESP_OKAY);
    note("CONTROL, FRONT_END, CODE and OFFSET kept their values");

    late_okay_read();

    // A third reset, released so that an axi_clk edge follows, then an access at once
    do begin
      @(posedge clk);
    end while (axi_clk !== 1'b1);
    core_reset_pulse(0, 20);
    read_checked(ADDR_DECODED, u_mon.delivered, RESP_OKAY);
    note("DECODED read in the first cycle after a third core reset");

    // The rest of the cut burst comes without rx_sob: every beat is taken and dropped
    rest_of_burst();
    @(negedge clk);
    u_mon.rewind();
    note("replaying the case from its first burst");
  endtask

  // A DECODED read answered by the core one cycle before a core reset, so that the OKAY
  // reaches the port after the reset's first edge. An undisturbed read gives the latency.
  task automatic late_okay_read();
    int answer_cycles;
    int expected;
    logic [31:0] data;
    logic [1:0] response;

    // Time an undisturbed read in clk cycles, from its request to the sampled response
    read_checked(ADDR_DECODED, u_mon.delivered, RESP_OKAY);
    answer_cycles = int'((u_axil.response_time - u_axil.request_time) / period_ns);
    expected = u_mon.delivered;

    // The register unit sets rvalid two cycles before the response is sampled, and the reset
    // must reach it at that edge: from arvalid, answer_cycles - 2 edges.
    note($sformatf("DECODED reads take %0d clk cycles: core reset timed to the edge where the answer is taken",
                   answer_cycles));
    fork
      u_axil.read(ADDR_DECODED, data, response);
      begin
        @(posedge s_axil_arvalid);
        core_reset_pulse(answer_cycles - 3, 20);
      end
    join

    if (u_axil.response_time <= core_reset_seen_time || u_axil.response_time > core_reset_late_okay_time) begin
      fail($sformatf("DECODED read timed against the core reset was answered at %0.3f ns, outside the window after the reset sampled at %0.3f ns (to %0.3f ns)",
                     u_axil.response_time, core_reset_seen_time, core_reset_late_okay_time));
    end
    if (response !== RESP_OKAY || data !== 32'(expected)) begin
      fail($sformatf("DECODED read answered just before the core reset returned %08h %s, expected %08h OKAY",
                     data, response_name(response), expected));
    end
    note($sformatf("late OKAY window reached: DECODED read answered %08h OKAY at %0.3f ns, %0d clk cycles after the core reset sampled at %0.3f ns",
                   data, u_axil.response_time, int'((u_axil.response_time - core_reset_seen_time) / period_ns),
                   core_reset_seen_time));
  endtask

  task automatic rest_of_burst();
    int first;
    int last;
    int taken;
    longint quiet_until;
    logic [31:0] status;
    @(negedge clk);
    first = u_rx.next;
    last = burst_end_after(first);
    taken = u_rx.accepted;
    u_mon.expect_beats(0, 0);
    u_rx.pause = 1'b0;
    u_rx.start(first, last + 1 - first);
    while (!u_rx.finished()) begin
      @(negedge clk);
    end
    if (u_rx.accepted - taken != last + 1 - first) begin
      fail($sformatf("%0d of the %0d beats left in the cut burst were taken", u_rx.accepted - taken, last + 1 - first));
    end

    // Long enough for a codeword that was wrongly formed to be decoded and delivered
    quiet_until = u_mon.cycle + longint'(decode_cycles_bound()) + 2000;
    while (u_mon.cycle < quiet_until) begin
      @(negedge clk);
    end
    read_value(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DECODING] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after the rest of the cut burst", status));
    end
    note($sformatf("input beats %0d to %0d, the rest of the cut burst, were taken without output", first, last));
  endtask

  // AXI reset with a read left in flight

  task automatic axi_reset_event();
    int hold;
    int entry;
    int decoded_low;
    int decoded_high;
    int failed_low;
    int failed_high;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] status;
    longint quiet_from;
    hold = 10 + random_below(11);
    entry = schedule_entry_to_read();
    note($sformatf("AXI reset of %0d cycles after input beat %0d, with a read of schedule entry %0d in flight",
                   hold, u_rx.next, entry));
    @(negedge clk);
    u_rx.pause = 1'b1;
    while (rx_valid) begin
      @(negedge clk);
    end
    u_axil.read_start(ADDR_SCHEDULE + 16'(entry * 4));
    #(DRIVE_DELAY);
    axi_rst_n = 1'b0;
    fork
      begin
        @(posedge axi_clk);
        #(DRIVE_DELAY);
        count_base_min = u_mon.delivered;
        failed_base_min = u_mon.delivered_failed;
        repeat (hold - 1) @(posedge axi_clk);
        #(DRIVE_DELAY);
        axi_rst_n = 1'b1;
        u_axil.read(ADDR_OFFSET, data, response);
        if (response !== RESP_OKAY || data !== RESET_OFFSET) begin
          fail($sformatf("OFFSET read in the first cycle after the AXI reset returned %08h %s, expected %08h OKAY",
                         data, response_name(response), RESET_OFFSET));
        end
      end
      begin
        @(posedge axi_clk);
        if (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0) begin
          fail("a response came for the access dropped by the AXI reset");
        end
        do begin
          @(posedge axi_clk);
          if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0) begin
            fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b during the AXI reset",
                           s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
          end
        end while (axi_rst_n !== 1'b1);
        #(DRIVE_DELAY);
        count_base_max = u_mon.delivered;
        failed_base_max = u_mon.delivered_failed;
      end
    join
    note("AXI reset done: no response for the dropped read, handshakes held at 0, first access answered");

    // Registers are back at their reset values
    read_checked(ADDR_ID, RESET_ID, RESP_OKAY);
    read_checked(ADDR_CONTROL, RESET_CONTROL, RESP_OKAY);
    read_checked(ADDR_FRONT_END, RESET_FRONT_END, RESP_OKAY);
    read_checked(ADDR_CODE, RESET_CODE, RESP_OKAY);
    // The codeword in decode may still be running; the schedule was left intact
    read_value(ADDR_STATUS, status);
    if (status[31:4] !== 28'd0 || status[STATUS_CORE_RESET] !== 1'b0 || status[STATUS_SCHEDULE_FAULT] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after the AXI reset", status));
    end
    check_counters();
    note("registers read their reset values after the AXI reset");

    // Restore the case's settings but RUN, and resume the input
    write_checked(ADDR_FRONT_END, shadow_front_end, 4'hF, RESP_OKAY);
    write_checked(ADDR_CODE, shadow_code, 4'hF, RESP_OKAY);
    write_checked(ADDR_OFFSET, shadow_offset, 4'hF, RESP_OKAY);
    write_checked(ADDR_CONTROL, shadow_control & ~32'd1, 4'hF, RESP_OKAY);
    @(negedge clk);
    u_rx.pause = 1'b0;

    // With RUN at 0 the codewords already started come out, then the input backs up and the output stops
    quiet_from = u_mon.cycle + longint'(decode_cycles_bound());
    repeat (2 * decode_cycles_bound()) @(posedge clk);
    @(negedge clk);
    if (u_mon.delivered - count_base_min > 2) begin
      fail($sformatf("%0d codewords came out with RUN at 0 after the AXI reset", u_mon.delivered - count_base_min));
    end
    if (u_mon.last_taken_cycle > quiet_from) begin
      fail("output went on with RUN at 0 after the AXI reset");
    end
    note($sformatf("%0d codewords came out after the AXI reset with RUN at 0, then none",
                   u_mon.delivered - count_base_min));

    write_checked(ADDR_CONTROL, shadow_control, 4'hF, RESP_OKAY);
    note("RUN set again");
  endtask

  // OFFSET back at its reset value in every slice after a quiet AXI reset. Only slice 0
  // answers reads, so the other slices show it only in the codewords that follow.
  task automatic offset_reset_replay();
    bit restarted;
    wait_idle();
    write_checked(ADDR_OFFSET, 32'd7, 4'hF, RESP_OKAY);
    read_checked(ADDR_OFFSET, 32'd7, RESP_OKAY);
    note("OFFSET at 7 ahead of a quiet AXI reset");

    @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_rst_n = 1'b0;
    repeat (16) @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_rst_n = 1'b1;
    @(negedge clk);
    count_base_min = u_mon.delivered;
    count_base_max = u_mon.delivered;
    failed_base_min = u_mon.delivered_failed;
    failed_base_max = u_mon.delivered_failed;
    reset_shadows();
    read_checked(ADDR_OFFSET, RESET_OFFSET, RESP_OKAY);
    check_counters();

    // Write the other words of the slice window at one address bit each, which OFFSET must ignore
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_checked(ADDR_OFFSET + 16'(4 << bit_index), 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      read_checked(ADDR_OFFSET + 16'(4 << bit_index), 32'd0, RESP_OKAY);
    end
    read_checked(ADDR_OFFSET, RESET_OFFSET, RESP_OKAY);
    note("OFFSET read 1 after the AXI reset and after writes to the other slice words");

    // Replay a case written with OFFSET at its reset value. Its noisy codewords decode
    // differently when any one slice still closes with offset 7.
    load_case("early_term");
    note("early_term replayed after the AXI reset without its OFFSET writes");
    skip_offset_writes = 1'b1;
    play_case(INJECT_NONE, restarted);
    skip_offset_writes = 1'b0;
  endtask

  // A schedule entry whose value no other register can return
  function automatic int schedule_entry_to_read();
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < reg_total; i++) begin
      address = reg_words[i * 2][15:0];
      data = reg_words[i * 2 + 1][31:0] & MASK_SCHEDULE;
      if (address >= ADDR_SCHEDULE && address < ADDR_SCHEDULE + 16'(SCHEDULE_ENTRIES * 4) && data > 32'd1) begin
        return (int'(address) - int'(ADDR_SCHEDULE)) / 4;
      end
    end
    return 0;
  endfunction

  // Decode and delivery time of the next codewords, from their expected ITERATIONS at 800 cycles each
  function automatic int decode_cycles_bound();
    int iterations;
    int seen;
    iterations = 1;
    seen = 0;
    for (int i = u_mon.next; i < dec_total && seen < 3; i++) begin
      if (u_mon.expected[i][64]) begin
        seen++;
        if (int'(u_mon.expected[i][68:65]) > iterations) begin
          iterations = int'(u_mon.expected[i][68:65]);
        end
      end
    end
    return iterations * 800 + 1500;
  endfunction

  // Directed tests of port rules, on the directed case

  localparam int DIRECTED_COUNTERS = 0;
  localparam int DIRECTED_COPIES = 1;
  localparam int DIRECTED_PREAMBLE_ONLY = 2;
  localparam int DIRECTED_COPIES_CODE = 3;
  localparam int DIRECTED_START_BEFORE = 4;
  localparam int DIRECTED_START_AFTER = 5;

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_AXI_RESET = 1;

  // Information column that the faulty schedule leaves out of every layer. Column 43 lies in
  // four layers and first appears at entry 95 of the test schedule, which keeps the rewrite short.
  localparam int COLUMN_LEFT_OUT = 43;

  string only_test;
  bit directed_schedule_loaded;

  int directed_count;

  // Each test is called from one place only, because the build copies a task's body into every call
  function automatic bit selected(input string name);
    if (only_test != "" && only_test != name) begin
      return 1'b0;
    end
    $display("[%0.3f ns] directed test %s", $realtime, name);
    directed_count++;
    return 1'b1;
  endfunction

  // Input beats of burst n of a segment
  task automatic burst_range(input int segment, input int burst, output int first, output int count);
    int found;
    logic [63:0] beat;
    found = -1;
    first = -1;
    count = 0;
    for (int i = rx_first[segment]; i < rx_first[segment] + rx_count[segment]; i++) begin
      beat = u_rx.beats[i];
      if (beat[48]) begin
        found++;
      end
      if (found == burst) begin
        if (first < 0) begin
          first = i;
        end
        count++;
      end
    end
    if (first < 0) begin
      fail($sformatf("segment %0d has no burst %0d", segment, burst));
    end
  endtask

  // Output beats of codeword n of a segment
  task automatic codeword_range(input int segment, input int codeword, output int first, output int count);
    int found;
    found = 0;
    first = -1;
    count = 0;
    for (int i = dec_first[segment]; i < dec_first[segment] + dec_count[segment]; i++) begin
      if (found == codeword) begin
        if (first < 0) begin
          first = i;
        end
        count++;
      end
      if (u_mon.expected[i][64]) begin
        found++;
      end
    end
    if (first < 0) begin
      fail($sformatf("segment %0d has no codeword %0d", segment, codeword));
    end
  endtask

  // Value that a segment writes to a register ahead of its input (the last such write)
  function automatic logic [31:0] segment_value(input int segment, input logic [15:0] address);
    logic [31:0] value;
    value = 32'd0;
    for (int i = reg_first[segment]; i < reg_first[segment] + reg_count[segment]; i++) begin
      if (reg_words[i * 2][31:16] == 16'd0 && reg_words[i * 2][15:0] == address) begin
        value = reg_words[i * 2 + 1][31:0];
      end
    end
    return value;
  endfunction

  // The schedule is written by segment 0, and only once in a run
  task automatic directed_registers(input int segment);
    wait_idle();
    if (!directed_schedule_loaded && segment != DIRECTED_COUNTERS) begin
      write_segment_registers(DIRECTED_COUNTERS, 1'b0, 32'd0);
      directed_schedule_loaded = 1'b1;
    end
    write_segment_registers(segment, 1'b0, 32'd0);
    if (segment == DIRECTED_COUNTERS) begin
      directed_schedule_loaded = 1'b1;
    end
  endtask

  task automatic wait_segment_output(input int segment, input string what);
    longint limit;
    while (!u_rx.finished()) begin
      @(negedge clk);
    end
    limit = u_mon.cycle + 2 * longint'(decode_cycles_bound()) + 2000;
    while (!u_mon.done()) begin
      @(negedge clk);
      if (u_mon.cycle > limit) begin
        fail($sformatf("%s: %0d of the segment's %0d output beats delivered within %0d cycles of its last input beat",
                       what, u_mon.next - dec_first[segment], dec_count[segment], 2 * decode_cycles_bound() + 2000));
      end
    end
  endtask

  // AXI reset driven low DRIVE_DELAY after an axi_clk edge. Edge 1 samples it first and may
  // still complete a transfer; from edge 2 until the release every handshake output must be 0.
  task automatic hold_port_reset(input int hold, input string what);
    fork
      begin
        @(posedge axi_clk);
        #(DRIVE_DELAY);
        count_base_min = u_mon.delivered;
        failed_base_min = u_mon.delivered_failed;
        repeat (hold - 1) @(posedge axi_clk);
        #(DRIVE_DELAY);
        axi_rst_n = 1'b1;
      end
      begin
        @(posedge axi_clk);
        for (int edge_number = 2; edge_number <= hold; edge_number++) begin
          @(posedge axi_clk);
          if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0) begin
            fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b at edge %0d of the AXI reset, expected 0 from edge 2",
                           what, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, edge_number));
          end
        end
      end
    join

    // The counters leave their reset with the register unit, a few cycles after the release
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    count_base_max = u_mon.delivered;
    failed_base_max = u_mon.delivered_failed;
    reset_shadows();
  endtask

  // A read of CONTROL answered while rready is 0, then an AXI reset: rvalid must fall at its first edge
  task automatic directed_axi_reset_response();
    logic [31:0] data;
    logic [1:0] response;
    int hold;
    hold = 18 + random_below(5);
    @(negedge clk);
    u_axil.set_ready(1'b0, 1'b1);
    u_axil.read(ADDR_CONTROL, data, response);
    if (response !== RESP_OKAY || data !== shadow_control) begin
      fail($sformatf("CONTROL read returned %08h %s, expected %08h OKAY", data, response_name(response), shadow_control));
    end
    note($sformatf("CONTROL read answered and left waiting with rready at 0, then an AXI reset of %0d cycles", hold));

    #(DRIVE_DELAY);
    axi_rst_n = 1'b0;
    hold_port_reset(hold, "read response waiting at the AXI reset");
    u_axil.set_ready(1'b1, 1'b1);

    // The master fails a response that comes now, since its read was dropped
    repeat (8) @(posedge axi_clk);
    read_checked(ADDR_CONTROL, RESET_CONTROL, RESP_OKAY);
    note("rvalid fell at the reset's first edge, and no response followed the release");
  endtask

  // A CONTROL write offered in the cycle in which axi_rst_n falls, and held until taken
  task automatic directed_axi_reset_write();
    logic [31:0] control;
    logic [1:0] response;
    int hold;
    hold = 18 + random_below(5);
    control = 32'h0000_0050;
    note($sformatf("CONTROL write of %08h offered as an AXI reset of %0d cycles starts", control, hold));
    @(negedge clk);
    fork
      u_axil.write(ADDR_CONTROL, control, 4'hF, response);
      begin
        @(posedge axi_clk);
        #(DRIVE_DELAY);
        axi_rst_n = 1'b0;
        hold_port_reset(hold, "CONTROL write offered as the AXI reset falls");
      end
    join
    if (response !== RESP_OKAY) begin
      fail($sformatf("CONTROL write held across the AXI reset answered %s", response_name(response)));
    end
    record_write(ADDR_CONTROL, control);
    read_checked(ADDR_CONTROL, control, RESP_OKAY);
    note("no handshake during the reset; the write was taken after it, answered OKAY and read back");
  endtask

  // A write response held off keeps the port busy while a read address waits. The master,
  // reset with the port, drops arvalid with the reset or one edge later.
  task automatic directed_axi_reset_read_waiting();
    logic [1:0] response;
    int hold;
    string when;
    for (int late = 0; late < 2; late++) begin
      hold = 16 + random_below(5);
      if (late != 0) begin
        when = "one edge later";
      end else begin
        when = "with it";
      end
      @(negedge clk);
      u_axil.set_ready(1'b1, 1'b0);
      u_axil.write(ADDR_FRONT_END, shadow_front_end, 4'hF, response);
      #(DRIVE_DELAY);
      u_axil.offer_read(ADDR_ID);
      repeat (3) begin
        @(posedge axi_clk);
        if (s_axil_arready !== 1'b0) begin
          fail("the read address was taken while a write response was waiting");
        end
      end
      note($sformatf("write response held, read of ID waiting: AXI reset of %0d cycles, arvalid dropped %s", hold, when));
      #(DRIVE_DELAY);
      axi_rst_n = 1'b0;
      if (late == 0) begin
        u_axil.withdraw_read();
      end
      fork
        hold_port_reset(hold, "write response and read address waiting at the AXI reset");
        if (late != 0) begin
          @(posedge axi_clk);
          #(DRIVE_DELAY);
          u_axil.withdraw_read();
        end
      join
      u_axil.set_ready(1'b1, 1'b1);
      repeat (8) @(posedge axi_clk);
      read_checked(ADDR_ID, RESET_ID, RESP_OKAY);
    end
    note("no assertion and no response after either reset; the port answers again");
  endtask

  // The last beat of a codeword, offered while dec_ready is 0, is taken at the first edge
  // of a core reset, and DECODED and FAILED must count it
  task automatic directed_core_reset_count();
    int first;
    int count;
    int beat_first;
    int beats;
    int delivered_base;
    int failed_base;
    longint limit;
    logic [31:0] decoded_before;
    logic [31:0] failed_before;
    logic [31:0] decoded;
    logic [31:0] failed_count;
    directed_registers(DIRECTED_COUNTERS);
    read_value(ADDR_DECODED, decoded_before);
    read_value(ADDR_FAILED, failed_before);
    @(negedge clk);
    delivered_base = u_mon.delivered;
    failed_base = u_mon.delivered_failed;
    for (int burst = 0; burst < 2; burst++) begin
      burst_range(DIRECTED_COUNTERS, burst, first, count);
      codeword_range(DIRECTED_COUNTERS, burst, beat_first, beats);
      @(negedge clk);
      u_mon.hold_last = 1'b1;
      u_mon.expect_beats(beat_first, beats);
      u_rx.start(first, count);

      // Wait with the last beat offered
      limit = u_mon.cycle + longint'(count) + longint'(decode_cycles_bound()) + 2000;
      while (!(u_rx.finished() && u_mon.next == beat_first + beats - 1 && dec_valid === 1'b1)) begin
        @(negedge clk);
        if (u_mon.cycle > limit) begin
          fail($sformatf("codeword %0d: its last output beat was not offered (%0d of %0d beats taken)",
                         burst, u_mon.next - beat_first, beats));
        end
      end
      u_mon.hold_last = 1'b0;

      // The monitor raises dec_ready at this edge, and the reset is sampled first at the next one
      @(posedge clk);
      core_reset_pulse(0, 16 + random_below(5));
      @(negedge clk);
      if (u_mon.next != beat_first + beats) begin
        fail($sformatf("codeword %0d: its last beat was not taken at the core reset's first edge", burst));
      end
      read_value(ADDR_DECODED, decoded);
      read_value(ADDR_FAILED, failed_count);
      note($sformatf("codeword %0d ended at the core reset's first edge with status %02h: DECODED %0d, FAILED %0d",
                     burst, u_mon.expected[beat_first][72:65], decoded - decoded_before, failed_count - failed_before));
      if (decoded - decoded_before != 32'(u_mon.delivered - delivered_base)) begin
        fail($sformatf("DECODED counts %0d codewords since the test began, %0d were delivered, the last at the core reset's first edge",
                       decoded - decoded_before, u_mon.delivered - delivered_base));
      end
      if (failed_count - failed_before != 32'(u_mon.delivered_failed - failed_base)) begin
        fail($sformatf("FAILED counts %0d codewords since the test began, %0d were delivered with PASSED 0, the last at the core reset's first edge",
                       failed_count - failed_before, u_mon.delivered_failed - failed_base));
      end
    end
  endtask

  // Replay a segment of two bursts with a register write or an AXI reset a given number of
  // cycles after the second burst's rx_sob beat is taken. The output must be the model's,
  // with the copies taken when each burst and codeword began at the port. By then the port
  // must have taken the second burst's first beats, as many as ahead gives.
  task automatic play_with_event(input int segment, input int delay, input int ahead, input int kind,
                                 input logic [15:0] address, input logic [31:0] data, input string what);
    int first;
    int count;
    int hold;
    logic [31:0] offset;
    logic [31:0] control;
    burst_range(segment, 1, first, count);
    directed_registers(segment);
    note($sformatf("%s: segment %0d replayed", what, segment));
    start_segment(segment);
    while (u_rx.next <= first) begin
      @(negedge clk);
    end
    repeat (delay) @(posedge clk);
    if (u_rx.next < first + ahead) begin
      fail($sformatf("%s: %0d of the first %0d beats of burst 1 taken after %0d cycles", what, u_rx.next - first,
                     ahead, delay));
    end
    if (kind == EVENT_WRITE) begin
      note($sformatf("%s: writing %08h to 0x%04h, %0d cycles after the rx_sob beat of burst 1 was taken",
                     what, data, address, delay));
      write_checked(address, data, 4'hF, RESP_OKAY);
      record_write(address, data);
    end else begin
      hold = 16 + random_below(5);
      note($sformatf("%s: AXI reset of %0d cycles, %0d cycles after the rx_sob beat of burst 1 was taken",
                     what, hold, delay));
      @(posedge axi_clk);
      #(DRIVE_DELAY);
      axi_rst_n = 1'b0;
      hold_port_reset(hold, what);

      // RUN, OFFSET and CONTROL's fields are taken when a codeword starts decoding, so
      // they are written again. FRONT_END and CODE keep their reset values.
      offset = segment_value(segment, ADDR_OFFSET);
      control = segment_control(segment);
      write_checked(ADDR_OFFSET, offset, 4'hF, RESP_OKAY);
      record_write(ADDR_OFFSET, offset);
      write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
      record_write(ADDR_CONTROL, control);
    end
    wait_segment_output(segment, what);
    note($sformatf("%s: %0d output beats matched the model", what, dec_count[segment]));
  endtask

  task automatic directed_copy_front_end();
    logic [31:0] front_end;
    front_end = segment_value(DIRECTED_COPIES, ADDR_FRONT_END);
    play_with_event(DIRECTED_COPIES, 100, 1, EVENT_WRITE, ADDR_FRONT_END, (front_end & 32'hFFFF_00FF) | 32'h0000_C800,
                    "LLR_GAIN 200 written during the burst");
  endtask

  // Here the write lands within a few cycles of the preamble's last beat
  task automatic directed_copy_after_preamble();
    logic [31:0] front_end;
    front_end = segment_value(DIRECTED_PREAMBLE_ONLY, ADDR_FRONT_END);
    play_with_event(DIRECTED_PREAMBLE_ONLY, 0, 1, EVENT_WRITE, ADDR_FRONT_END, (front_end & 32'hFFFF_00FF) | 32'h0000_C800,
                    "LLR_GAIN 200 written after a burst of preamble alone");
  endtask

  task automatic directed_copy_pre_log2();
    logic [31:0] front_end;
    front_end = segment_value(DIRECTED_COPIES, ADDR_FRONT_END);
    play_with_event(DIRECTED_COPIES, 100, 1, EVENT_WRITE, ADDR_FRONT_END, (front_end & 32'hFFFF_FFF0) | 32'd6,
                    "PRE_LOG2 6 written during the burst");
    play_with_event(DIRECTED_COPIES, 100, 1, EVENT_WRITE, ADDR_FRONT_END, (front_end & 32'hFFFF_FFF0) | 32'd4,
                    "PRE_LOG2 4 written during the burst");
  endtask

  task automatic directed_copy_axi_reset();
    play_with_event(DIRECTED_COPIES, 100, 1, EVENT_AXI_RESET, 16'd0, 32'd0, "AXI reset during the burst");
  endtask

  task automatic directed_copy_code();
    logic [31:0] code;
    code = segment_value(DIRECTED_COPIES_CODE, ADDR_CODE);
    play_with_event(DIRECTED_COPIES_CODE, 100, 2, EVENT_WRITE, ADDR_CODE, code + 32'd1,
                    "PUNCTURE 17 written during the codeword");
  endtask

  // Three codewords wait for the output with RUN, OFFSET 7 and MAX_ITER 2, the third for a
  // hard-decision buffer. dec_ready rises, and an AXI reset follows while the first codeword
  // leaves. After it OFFSET 6 and CONTROL 0x63 are written. The third codeword must decode
  // with the copies of either side of the reset, whatever the reset's cycle.
  task automatic directed_start_after_axi_reset();
    int first_offset;
    int last_offset;
    int trial_beats;
    int third_first;
    int third_beats;
    int early;
    int late;
    longint limit;
    logic [31:0] status;
    logic [31:0] offset_before;
    logic [31:0] control_before;
    logic [31:0] offset_after;
    logic [31:0] control_after;
    logic [72:0] beat;
    logic [72:0] expected_after;
    bit match_before;
    bit match_after;
    int quiet_reads;
    first_offset = 214;
    last_offset = 233;
    void'($value$plusargs("start_first=%d", first_offset));
    void'($value$plusargs("start_last=%d", last_offset));
    codeword_range(DIRECTED_START_BEFORE, 2, third_first, third_beats);
    third_first -= dec_first[DIRECTED_START_BEFORE];
    trial_beats = dec_count[DIRECTED_START_BEFORE];
    offset_before = segment_value(DIRECTED_START_BEFORE, ADDR_OFFSET);
    control_before = segment_control(DIRECTED_START_BEFORE);
    offset_after = segment_value(DIRECTED_START_AFTER, ADDR_OFFSET);
    control_after = segment_control(DIRECTED_START_AFTER);
    early = 0;
    late = 0;

    directed_registers(DIRECTED_START_BEFORE);
    @(negedge clk);
    u_mon.report_codewords = 1'b0;
    u_mon.ready_limit = u_mon.taken;
    u_mon.expect_beats(0, 0);
    u_mon.start_capture();
    u_rx.start(rx_first[DIRECTED_START_BEFORE], rx_count[DIRECTED_START_BEFORE]);

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      // Two codewords decoded and the third waiting, with nothing decoding over 100 cycles
      while (!u_rx.finished()) begin
        @(negedge clk);
      end
      limit = u_mon.cycle + 4 * longint'(decode_cycles_bound());
      quiet_reads = 0;
      do begin
        repeat (100) @(posedge clk);
        read_value(ADDR_STATUS, status);
        @(negedge clk);
        if (u_mon.cycle > limit) begin
          fail($sformatf("offset %0d: STATUS reads %08h with three codewords held at the output", offset, status));
        end
        if (status[STATUS_DECODING] === 1'b0 && status[STATUS_BUSY] === 1'b1) begin
          quiet_reads++;
        end else begin
          quiet_reads = 0;
        end
      end while (quiet_reads < 2);

      // dec_ready rises at the next edge, and the reset's first edge follows offset cycles after it
      while ((axi_clk === 1'b0) == offset[0]) begin
        @(negedge clk);
      end
      u_mon.ready_limit = u_mon.taken + trial_beats;
      @(posedge clk);
      repeat (offset - 2) @(posedge clk);
      #(DRIVE_DELAY);
      axi_rst_n = 1'b0;
      hold_port_reset(20, "AXI reset as the output drains");
      write_checked(ADDR_OFFSET, offset_after, 4'hF, RESP_OKAY);
      record_write(ADDR_OFFSET, offset_after);
      write_checked(ADDR_CONTROL, control_after, 4'hF, RESP_OKAY);
      record_write(ADDR_CONTROL, control_after);

      // Once the third codeword has started, the next trial's codewords are sent with the
      // first settings. The monitor holds their output back.
      if (offset < last_offset) begin
        limit = u_mon.cycle + 2 * longint'(decode_cycles_bound());
        do begin
          repeat (16) @(posedge clk);
          read_value(ADDR_STATUS, status);
          @(negedge clk);
          if (u_mon.cycle > limit) begin
            fail($sformatf("offset %0d: codeword 2 did not start after the AXI reset", offset));
          end
        end while (!(u_mon.captured > third_first || (u_mon.captured == third_first && status[STATUS_DECODING] === 1'b1)));
        write_checked(ADDR_OFFSET, offset_before, 4'hF, RESP_OKAY);
        record_write(ADDR_OFFSET, offset_before);
        write_checked(ADDR_CONTROL, control_before, 4'hF, RESP_OKAY);
        record_write(ADDR_CONTROL, control_before);
        @(negedge clk);
        u_rx.start(rx_first[DIRECTED_START_BEFORE], rx_count[DIRECTED_START_BEFORE]);
      end

      limit = u_mon.cycle + 2 * longint'(decode_cycles_bound()) + 2000;
      while (u_mon.captured < trial_beats) begin
        @(negedge clk);
        if (u_mon.cycle > limit) begin
          fail($sformatf("offset %0d: %0d of %0d output beats delivered after the AXI reset", offset, u_mon.captured,
                         trial_beats));
        end
      end

      // The first two codewords started before the reset
      for (int i = 0; i < third_first; i++) begin
        beat = u_mon.expected[dec_first[DIRECTED_START_BEFORE] + i][72:0];
        if (u_mon.captured_beat[i] !== beat) begin
          fail($sformatf("offset %0d: output beat %0d is %s, expected %s", offset, i,
                         u_mon.beat_text(u_mon.captured_beat[i]), u_mon.beat_text(beat)));
        end
      end
      match_before = 1'b1;
      match_after = 1'b1;
      for (int i = third_first; i < third_first + third_beats; i++) begin
        beat = u_mon.captured_beat[i];
        match_before &= beat === u_mon.expected[dec_first[DIRECTED_START_BEFORE] + i][72:0];
        match_after &= beat === u_mon.expected[dec_first[DIRECTED_START_AFTER] + i][72:0];
      end
      beat = u_mon.captured_beat[third_first];
      expected_after = u_mon.expected[dec_first[DIRECTED_START_AFTER] + third_first][72:0];
      if (!match_before && !match_after) begin
        fail($sformatf("offset %0d: codeword 2 came out with %s, matching neither the settings before the AXI reset (status %02h) nor those written after it (status %02h)",
                       offset, u_mon.beat_text(beat), u_mon.expected[dec_first[DIRECTED_START_BEFORE] + third_first][72:65],
                       expected_after[72:65]));
      end
      if (match_before) begin
        early++;
        note($sformatf("offset %0d: codeword 2 started before the AXI reset, status %02h", offset, beat[72:65]));
      end else begin
        late++;
        note($sformatf("offset %0d: codeword 2 waited for the values written after the AXI reset, status %02h",
                       offset, beat[72:65]));
      end
      @(negedge clk);
      u_mon.start_capture();
    end

    @(negedge clk);
    u_mon.capture = 1'b0;
    u_mon.ready_limit = -1;
    u_mon.report_codewords = 1'b1;
    note($sformatf("reset %0d to %0d cycles after dec_ready rose: codeword 2 started before it %0d times, waited for RUN %0d times",
                   first_offset, last_offset, early, late));
  endtask

  // A schedule that leaves an information column out of every layer must fail its check,
  // and a codeword sent meanwhile must wait until the sound schedule is back
  task automatic directed_schedule_coverage();
    int kept;
    int first_change;
    int last_entry;
    int removed;
    int layer_size;
    int beat_first;
    int beats;
    int first;
    int count;
    int taken_base;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] reduced [SCHEDULE_ENTRIES];
    directed_registers(DIRECTED_COUNTERS);
    read_case_schedule(DIRECTED_COUNTERS);
    control = segment_control(DIRECTED_COUNTERS);
    last_entry = layer_end[11];

    // Leave the column out and move a layer end it held to the entry before
    kept = 0;
    removed = 0;
    first_change = -1;
    layer_size = 0;
    for (int e = 0; e <= last_entry; e++) begin
      if (int'(case_entry[e] & ENTRY_COLUMN) == COLUMN_LEFT_OUT) begin
        removed++;
        if (first_change < 0) begin
          first_change = e;
        end
        if ((case_entry[e] & ENTRY_LAYER_END) != 32'd0) begin
          reduced[kept - 1] |= ENTRY_LAYER_END;
        end
      end else begin
        reduced[kept] = case_entry[e];
        kept++;
        layer_size++;
      end
      if ((case_entry[e] & ENTRY_LAYER_END) != 32'd0) begin
        if (layer_size < 2) begin
          fail($sformatf("leaving column %0d out makes a layer of %0d entries", COLUMN_LEFT_OUT, layer_size));
        end
        layer_size = 0;
      end
    end
    for (int e = kept; e < SCHEDULE_ENTRIES; e++) begin
      reduced[e] = 32'd0;
    end
    note($sformatf("schedule with column %0d left out of its %0d layers, %0d circulants", COLUMN_LEFT_OUT, removed, kept));

    write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
    for (int e = first_change; e <= last_entry; e++) begin
      write_entry(e, reduced[e]);
    end
    expect_schedule_fault(1'b1, $sformatf("column %0d in no layer", COLUMN_LEFT_OUT));

    // A codeword sent now must wait
    burst_range(DIRECTED_COUNTERS, 0, first, count);
    codeword_range(DIRECTED_COUNTERS, 0, beat_first, beats);
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    @(negedge clk);
    taken_base = u_mon.taken;
    u_mon.expect_beats(beat_first, beats);
    u_rx.start(first, count);
    while (!u_rx.finished()) begin
      @(negedge clk);
    end
    repeat (3000) @(posedge clk);
    read_value(ADDR_STATUS, status);
    if (u_mon.taken != taken_base || status[STATUS_BUSY] !== 1'b1 || status[STATUS_DECODING] !== 1'b0
        || status[STATUS_SCHEDULE_FAULT] !== 1'b1) begin
      fail($sformatf("with column %0d in no layer and RUN at 1: %0d output beats, STATUS %08h", COLUMN_LEFT_OUT,
                     u_mon.taken - taken_base, status));
    end
    note("the codeword sent meanwhile waits, 3,000 cycles after its last beat");

    // The sound schedule again, and the codeword decodes as the model says
    write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
    for (int e = first_change; e <= last_entry; e++) begin
      write_entry(e, case_entry[e]);
    end
    expect_schedule_fault(1'b0, "the column restored");
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    wait_segment_output(DIRECTED_COUNTERS, "codeword held by the faulty schedule");
    note("with the column back the check passes, and the waiting codeword matched the model");
  endtask

  task automatic run_directed();
    only_test = "";
    directed_count = 0;
    void'($value$plusargs("only=%s", only_test));
    directed_schedule_loaded = 1'b0;
    load_case("directed");
    if (segments != 6) begin
      fail($sformatf("directed has %0d segments, expected 6", segments));
    end
    case_name = "directed";
    if (selected("axi_reset_response")) begin
      directed_axi_reset_response();
      note("directed test axi_reset_response passed");
    end
    if (selected("axi_reset_write")) begin
      directed_axi_reset_write();
      note("directed test axi_reset_write passed");
    end
    if (selected("axi_reset_read_waiting")) begin
      directed_axi_reset_read_waiting();
      note("directed test axi_reset_read_waiting passed");
    end
    if (selected("core_reset_count")) begin
      directed_core_reset_count();
      note("directed test core_reset_count passed");
    end
    if (selected("copy_front_end")) begin
      directed_copy_front_end();
      note("directed test copy_front_end passed");
    end
    if (selected("copy_after_preamble")) begin
      directed_copy_after_preamble();
      note("directed test copy_after_preamble passed");
    end
    if (selected("copy_pre_log2")) begin
      directed_copy_pre_log2();
      note("directed test copy_pre_log2 passed");
    end
    if (selected("copy_axi_reset")) begin
      directed_copy_axi_reset();
      note("directed test copy_axi_reset passed");
    end
    if (selected("copy_code")) begin
      directed_copy_code();
      note("directed test copy_code passed");
    end
    if (selected("start_after_axi_reset")) begin
      directed_start_after_axi_reset();
      note("directed test start_after_axi_reset passed");
    end
    if (selected("schedule_coverage")) begin
      directed_schedule_coverage();
      note("directed test schedule_coverage passed");
    end
    if (directed_count == 0) begin
      fail($sformatf("no directed test is named %s", only_test));
    end

    wait_idle();
    repeat (200) @(posedge clk);
    check_counters();
    note($sformatf("directed tests passed: %0d output beats, %0d codewords, %0d AXI accesses",
                   u_mon.taken, u_mon.delivered, u_axil.accesses));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs

  task automatic run_replay(input string name, input int inject);
    bit restarted;
    load_case(name);
    play_case(inject, restarted);
    if (restarted) begin
      play_case(INJECT_NONE, restarted);
    end
    finish_run();
  endtask

  task automatic run_axi_reset();
    bit restarted;
    load_case("mixed");
    play_case(INJECT_AXI_RESET, restarted);
    offset_reset_replay();
    finish_run();
  endtask

  // Steady-state spacing of dec_last beats, first two codewords left out
  task automatic run_workload();
    bit restarted;
    int first_codeword [MAX_SEGMENTS];
    int codewords;
    real period [MAX_SEGMENTS];
    load_case("workload");
    if (segments != 2) begin
      fail($sformatf("workload has %0d segments, expected 2", segments));
    end
    for (int s = 0; s < segments; s++) begin
      wait_idle();
      first_codeword[s] = u_mon.delivered;
      note($sformatf("segment %0d started: %0d register writes, %0d input beats, %0d output beats",
                     s, reg_count[s], rx_count[s], dec_count[s]));
      write_segment_registers(s, 1'b0, 32'd0);
      start_segment(s);
      while (!(u_mon.done() && u_rx.finished())) begin
        @(negedge clk);
      end
      codewords = u_mon.delivered - first_codeword[s];
      if (codewords < 4) begin
        fail($sformatf("workload segment %0d has %0d codewords, at least 4 are needed", s, codewords));
      end
      period[s] = real'(u_mon.last_cycle[first_codeword[s] + codewords - 1] - u_mon.last_cycle[first_codeword[s] + 2]) /
                  real'(codewords - 3);
      note($sformatf("segment %0d complete: %0d codewords, %0.1f cycles a codeword", s, codewords, period[s]));
    end
    // Goals are judged by the sign-off from these figures, so a slow design does not fail the bench
    $display("FIGURE cycles_per_codeword %0d", int'(period[0] + 0.5));
    $display("FIGURE cycles_per_iteration %0d", int'(period[1] - period[0] + 0.5));
    finish_run();
  endtask

  // Decode the first codeword of a case with a given MAX_ITER field, ITERATIONS checked only
  task automatic decode_first_codeword(input int max_iter, input int iterations, input bit drop_run);
    logic [31:0] control;
    logic [31:0] entry;
    logic [31:0] status;
    int pre_log2;
    int samples;
    int rx_beats;
    int dec_beats;
    control = (shadow_control & 32'hFFFF_FF0C) | 32'(max_iter << 4) | 32'd1;
    if (max_iter == 0) begin
      write_segment_registers(0, 1'b1, control);
    end else begin
      write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
      record_write(ADDR_CONTROL, control);
    end
    pre_log2 = int'(shadow_front_end[3:0]);
    pre_log2 = pre_log2 < 4 ? 4 : (pre_log2 > 12 ? 12 : pre_log2);
    samples = 17664 - 16 * int'(shadow_code[9:0]) - 64 * int'(shadow_code[24:16]);
    rx_beats = (1 << pre_log2) / 16 + samples / 16;
    dec_beats = (14592 - 64 * int'(shadow_code[24:16])) / 64;
    if (rx_beats > rx_count[0] || dec_beats > dec_count[0] || u_mon.expected[dec_beats - 1][64] !== 1'b1) begin
      fail("the first codeword of the case does not match its CODE and FRONT_END settings");
    end
    note($sformatf("decoding the first codeword with MAX_ITER %0d, expecting %0d iterations", max_iter, iterations));
    @(negedge clk);
    u_mon.iterations_expected = iterations;
    u_mon.expect_beats(0, dec_beats);
    u_rx.force_eob = 1'b1;
    u_rx.start(0, rx_beats);
    if (drop_run) begin
      while (!u_rx.finished()) begin
        @(negedge clk);
      end
      repeat (1500) @(posedge clk);
      write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
      read_value(ADDR_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DECODING] !== 1'b1 || u_mon.next != 0) begin
        fail($sformatf("STATUS reads %08h 1,500 cycles after the codeword arrived, not BUSY and DECODING", status));
      end
      read_value(ADDR_SCHEDULE, entry);
      write_checked(ADDR_SCHEDULE, ~entry, 4'hF, RESP_SLVERR);
      read_checked(ADDR_SCHEDULE, entry, RESP_OKAY);
      note("schedule write with DECODING at 1 and RUN at 0 answered SLVERR and changed nothing");
    end
    wait_idle();
    @(negedge clk);
    u_mon.iterations_expected = 0;
    u_rx.force_eob = 1'b0;
    if (drop_run) begin
      write_checked(ADDR_SCHEDULE, entry, 4'hF, RESP_OKAY);
    end
  endtask

  // Register checks as a table, run by one loop
  localparam int STEP_WRITE = 0;
  localparam int STEP_READ = 1;
  localparam int STEP_NOTE = 2;
  localparam int MAX_STEPS = 256;

  int step_count;
  int step_kind [MAX_STEPS];
  logic [15:0] step_address [MAX_STEPS];
  logic [31:0] step_data [MAX_STEPS];
  logic [3:0] step_strobe [MAX_STEPS];
  logic [1:0] step_response [MAX_STEPS];
  string step_text [MAX_STEPS];

  function automatic void add_step(input int kind, input logic [15:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input logic [1:0] response, input string text);
    step_kind[step_count] = kind;
    step_address[step_count] = address;
    step_data[step_count] = data;
    step_strobe[step_count] = strobe;
    step_response[step_count] = response;
    step_text[step_count] = text;
    step_count++;
  endfunction

  function automatic void write_step(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input logic [1:0] response);
    add_step(STEP_WRITE, address, data, strobe, response, "");
  endfunction

  function automatic void read_step(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response);
    add_step(STEP_READ, address, data, 4'h0, response, "");
  endfunction

  function automatic void note_step(input string text);
    add_step(STEP_NOTE, 16'd0, 32'd0, 4'h0, RESP_OKAY, text);
  endfunction

  function automatic void register_steps();
    logic [15:0] unmapped [9];
    step_count = 0;

    // Reset values
    read_step(ADDR_ID, RESET_ID, RESP_OKAY);
    read_step(ADDR_CONTROL, RESET_CONTROL, RESP_OKAY);
    read_step(ADDR_FRONT_END, RESET_FRONT_END, RESP_OKAY);
    read_step(ADDR_CODE, RESET_CODE, RESP_OKAY);
    read_step(ADDR_DECODED, 32'd0, RESP_OKAY);
    read_step(ADDR_FAILED, 32'd0, RESP_OKAY);
    read_step(ADDR_OFFSET, RESET_OFFSET, RESP_OKAY);
    read_step(ADDR_OFFSET + 16'h0004, 32'd0, RESP_OKAY);
    read_step(ADDR_OFFSET + 16'h00FC, 32'd0, RESP_OKAY);
    read_step(16'h0003, RESET_ID, RESP_OKAY);
    read_step(16'h0102, RESET_OFFSET, RESP_OKAY);
    note_step("reset values read back");

    // Writable bits
    write_step(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
    read_step(ADDR_CONTROL, MASK_CONTROL & 32'hFFFF_FFFE, RESP_OKAY);
    write_step(ADDR_FRONT_END, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_FRONT_END, MASK_FRONT_END, RESP_OKAY);
    write_step(ADDR_CODE, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_CODE, MASK_CODE, RESP_OKAY);
    write_step(ADDR_OFFSET, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_OFFSET, MASK_OFFSET, RESP_OKAY);
    write_step(ADDR_CONTROL, 32'd0, 4'hF, RESP_OKAY);
    read_step(ADDR_CONTROL, 32'd0, RESP_OKAY);
    write_step(ADDR_FRONT_END, 32'd0, 4'hF, RESP_OKAY);
    read_step(ADDR_FRONT_END, 32'd0, RESP_OKAY);
    write_step(ADDR_CODE, 32'd0, 4'hF, RESP_OKAY);
    read_step(ADDR_CODE, 32'd0, RESP_OKAY);
    write_step(ADDR_OFFSET, 32'd0, 4'hF, RESP_OKAY);
    read_step(ADDR_OFFSET, 32'd0, RESP_OKAY);
    write_step(ADDR_OFFSET + 16'h0004, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_OFFSET + 16'h0004, 32'd0, RESP_OKAY);
    note_step("read and write masks hold");

    // Byte strobes
    write_step(ADDR_CONTROL, 32'hFFFF_FFF2, 4'b0001, RESP_OKAY);
    read_step(ADDR_CONTROL, 32'h0000_00F2, RESP_OKAY);
    write_step(ADDR_CONTROL, 32'h0000_0000, 4'b1110, RESP_OKAY);
    read_step(ADDR_CONTROL, 32'h0000_00F2, RESP_OKAY);
    write_step(ADDR_FRONT_END, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY);
    read_step(ADDR_FRONT_END, 32'h0000_FF00, RESP_OKAY);
    write_step(ADDR_FRONT_END, 32'hFFFF_FF05, 4'b0001, RESP_OKAY);
    read_step(ADDR_FRONT_END, 32'h0000_FF05, RESP_OKAY);
    write_step(ADDR_FRONT_END, 32'h0000_0000, 4'b1110, RESP_OKAY);
    read_step(ADDR_FRONT_END, 32'h0000_0005, RESP_OKAY);
    write_step(ADDR_CODE, 32'hFFFF_FFFF, 4'b0100, RESP_OKAY);
    read_step(ADDR_CODE, 32'h00FF_0000, RESP_OKAY);
    write_step(ADDR_CODE, 32'hFFFF_FFFF, 4'b1000, RESP_OKAY);
    read_step(ADDR_CODE, 32'h01FF_0000, RESP_OKAY);
    write_step(ADDR_CODE, 32'hFFFF_FFFF, 4'b0001, RESP_OKAY);
    read_step(ADDR_CODE, 32'h01FF_00FF, RESP_OKAY);
    write_step(ADDR_CODE, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY);
    read_step(ADDR_CODE, 32'h01FF_03FF, RESP_OKAY);
    write_step(ADDR_CODE, 32'h0000_0000, 4'b1010, RESP_OKAY);
    read_step(ADDR_CODE, 32'h00FF_00FF, RESP_OKAY);
    note_step("byte strobes on CONTROL, FRONT_END and CODE hold");

    // Read-only registers
    write_step(ADDR_ID, 32'h0123_4567, 4'hF, RESP_OKAY);
    read_step(ADDR_ID, RESET_ID, RESP_OKAY);
    write_step(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_step(ADDR_DECODED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_DECODED, 32'd0, RESP_OKAY);
    write_step(ADDR_FAILED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_FAILED, 32'd0, RESP_OKAY);
    note_step("read-only registers ignore writes");

    // Unmapped addresses
    unmapped = '{16'h001C, 16'h0020, 16'h00FC, 16'h0200, 16'h0FFC, 16'h1600, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_step(unmapped[i], 32'd0, RESP_DECERR);
      write_step(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
    end
    read_step(ADDR_CONTROL, 32'h0000_00F2, RESP_OKAY);
    note_step("unmapped addresses answer DECERR");

    // Schedule entries and the slice window
    write_step(ADDR_CONTROL, 32'd0, 4'hF, RESP_OKAY);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_step(ADDR_SCHEDULE + 16'h05FC, MASK_SCHEDULE, RESP_OKAY);
    write_step(ADDR_SCHEDULE, 32'hFFFE_A5C3, 4'hF, RESP_OKAY);
    read_step(ADDR_SCHEDULE, 32'h0000_A5C3, RESP_OKAY);
    write_step(ADDR_SCHEDULE + 16'h0004, 32'h0001_5A3C, 4'hF, RESP_OKAY);
    read_step(ADDR_SCHEDULE + 16'h0004, 32'h0001_5A3C, RESP_OKAY);
    read_step(ADDR_SCHEDULE, 32'h0000_A5C3, RESP_OKAY);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, 4'b0111, RESP_SLVERR);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, 4'b1110, RESP_SLVERR);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, 4'b0000, RESP_SLVERR);
    read_step(ADDR_SCHEDULE + 16'h05FC, MASK_SCHEDULE, RESP_OKAY);
    write_step(ADDR_OFFSET, 32'd5, 4'hF, RESP_OKAY);
    write_step(ADDR_OFFSET, 32'd2, 4'b0111, RESP_SLVERR);
    write_step(ADDR_OFFSET, 32'd2, 4'b1110, RESP_SLVERR);
    read_step(ADDR_OFFSET, 32'd5, RESP_OKAY);
    note_step("schedule and slice window writes with a strobe low answer SLVERR");

    write_step(ADDR_CONTROL, 32'h0000_0001, 4'hF, RESP_OKAY);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, 4'hF, RESP_SLVERR);
    read_step(ADDR_SCHEDULE + 16'h05FC, MASK_SCHEDULE, RESP_OKAY);
    write_step(ADDR_CONTROL, 32'd0, 4'hF, RESP_OKAY);
    write_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, 4'hF, RESP_OKAY);
    read_step(ADDR_SCHEDULE + 16'h05FC, 32'd0, RESP_OKAY);
    note_step("schedule write with RUN at 1 answered SLVERR and changed nothing");
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;

    case_name = "registers";

    // SCHEDULE_FAULT follows whatever the schedule memory holds at power-up
    u_axil.read(ADDR_STATUS, data, read_response);
    if (read_response !== RESP_OKAY || (data & ~(32'd1 << STATUS_SCHEDULE_FAULT)) !== 32'd0) begin
      fail($sformatf("STATUS reads %08h %s after reset", data, response_name(read_response)));
    end
    write_checked(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    u_axil.read(ADDR_STATUS, data, read_response);
    if (read_response !== RESP_OKAY || (data & ~(32'd1 << STATUS_SCHEDULE_FAULT)) !== 32'd0) begin
      fail($sformatf("STATUS reads %08h %s after a write to it", data, response_name(read_response)));
    end
    note("STATUS reads 0 but for SCHEDULE_FAULT, and ignores writes");

    register_steps();
    for (int i = 0; i < step_count; i++) begin
      if (step_kind[i] == STEP_WRITE) begin
        write_checked(step_address[i], step_data[i], step_strobe[i], step_response[i]);
      end else if (step_kind[i] == STEP_READ) begin
        read_checked(step_address[i], step_data[i], step_response[i]);
      end else begin
        note(step_text[i]);
      end
    end

    // Read and write in the same cycle: the write goes first
    u_axil.write_and_read(ADDR_CONTROL, 32'h0000_0052, 4'hF, ADDR_CONTROL, write_response, data, read_response);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h0000_0052) begin
      fail($sformatf("CONTROL write and read in one cycle: write %s, read %08h %s, expected 00000052",
                     response_name(write_response), data, response_name(read_response)));
    end
    u_axil.write_and_read(ADDR_OFFSET, 32'd3, 4'hF, ADDR_OFFSET, write_response, data, read_response);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'd3) begin
      fail($sformatf("OFFSET write and read in one cycle: write %s, read %08h %s, expected 00000003",
                     response_name(write_response), data, response_name(read_response)));
    end
    u_axil.write_and_read(ADDR_SCHEDULE + 16'h0004, 32'h0000_1234, 4'hF, ADDR_SCHEDULE + 16'h0004,
                          write_response, data, read_response);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h0000_1234) begin
      fail($sformatf("schedule write and read in one cycle: write %s, read %08h %s, expected 00001234",
                     response_name(write_response), data, response_name(read_response)));
    end
    note("a read presented with a write of the same address returns the new value");

    // Back to reset values
    write_checked(ADDR_CONTROL, RESET_CONTROL, 4'hF, RESP_OKAY);
    write_checked(ADDR_FRONT_END, RESET_FRONT_END, 4'hF, RESP_OKAY);
    write_checked(ADDR_CODE, RESET_CODE, 4'hF, RESP_OKAY);
    write_checked(ADDR_OFFSET, RESET_OFFSET, 4'hF, RESP_OKAY);

    // MAX_ITER clamps, with ET_EN at 0
    load_case("early_term");
    decode_first_codeword(0, 1, 1'b0);
    decode_first_codeword(13, 12, 1'b1);
    note("MAX_ITER 0 and 13 decode 1 and 12 iterations");

    schedule_writes_in_traffic();
    finish_run();
  endtask

  // Schedule of a segment as its writes leave it, with its layer ends
  logic [31:0] case_entry [SCHEDULE_ENTRIES];
  int layer_end [12];

  task automatic read_case_schedule(input int segment);
    logic [15:0] address;
    int ends;
    for (int e = 0; e < SCHEDULE_ENTRIES; e++) begin
      case_entry[e] = 32'd0;
    end
    for (int i = reg_first[segment]; i < reg_first[segment] + reg_count[segment]; i++) begin
      address = reg_words[i * 2][15:0];
      if (reg_words[i * 2][31:16] == 16'd0 && address >= ADDR_SCHEDULE && address < ADDR_SCHEDULE + 16'(SCHEDULE_ENTRIES * 4)) begin
        case_entry[(int'(address) - int'(ADDR_SCHEDULE)) / 4] = reg_words[i * 2 + 1][31:0] & MASK_SCHEDULE;
      end
    end
    ends = 0;
    for (int e = 0; e < SCHEDULE_ENTRIES && ends < 12; e++) begin
      if ((case_entry[e] & ENTRY_LAYER_END) != 32'd0) begin
        layer_end[ends] = e;
        ends++;
      end
    end
    if (ends != 12) begin
      fail($sformatf("segment %0d writes a schedule with %0d layer ends", segment, ends));
    end
  endtask

  function automatic logic [31:0] segment_control(input int segment);
    int last;
    last = reg_first[segment];
    for (int i = reg_first[segment]; i < reg_first[segment] + reg_count[segment]; i++) begin
      if (reg_words[i * 2][31:16] == 16'd0) begin
        last = i;
      end
    end
    return reg_words[last * 2 + 1][31:0];
  endfunction

  task automatic write_entry(input int index, input logic [31:0] data);
    write_checked(ADDR_SCHEDULE + 16'(index * 4), data, 4'hF, RESP_OKAY);
  endtask

  // After a schedule write the check runs for about 150 cycles, during which SCHEDULE_FAULT reads 0
  task automatic expect_schedule_fault(input logic fault, input string what);
    logic [31:0] status;
    repeat (400) @(posedge clk);
    read_value(ADDR_STATUS, status);
    if (status[STATUS_SCHEDULE_FAULT] !== fault || status[STATUS_DECODING] !== 1'b0) begin
      fail($sformatf("%s: STATUS reads %08h, expected SCHEDULE_FAULT %b and DECODING 0", what, status, fault));
    end
  endtask

  // Schedule writes while codewords arrive: refused while one decodes, taken once
  // DECODING reads 0 with BUSY still 1, and a faulty schedule holds every codeword
  task automatic schedule_writes_in_traffic();
    logic [31:0] control;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] entry;
    logic [1:0] response;
    int delivered_base;
    int taken_base;
    int refused;
    int first;
    int last;
    int spare;
    bit used [128];

    read_case_schedule(0);
    control = segment_control(0);
    wait_idle();
    delivered_base = u_mon.delivered;
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    record_write(ADDR_CONTROL, control);
    start_segment(0);
    note("early_term segment 0 replayed with MAX_ITER 12; RUN is cleared once its second codeword decodes");

    // Clear RUN while the second codeword decodes
    do begin
      repeat (16) @(posedge clk);
      read_value(ADDR_STATUS, status_before);
      @(negedge clk);
    end while (!(u_mon.delivered > delivered_base && status_before[STATUS_DECODING] === 1'b1));
    write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
    record_write(ADDR_CONTROL, control & ~32'd1);

    // DECODING only falls while RUN is 0, so a refusal must follow a read of 1 and a
    // write that is taken must precede a read of 0
    entry = case_entry[0];
    refused = 0;
    forever begin
      read_value(ADDR_STATUS, status_before);
      u_axil.write(ADDR_SCHEDULE, entry ^ 32'h0001_0000, 4'hF, response);
      read_value(ADDR_STATUS, status_after);
      if (response === RESP_SLVERR) begin
        if (status_before[STATUS_DECODING] !== 1'b1) begin
          fail($sformatf("schedule write refused status_after STATUS read %08h", status_before));
        end
        read_checked(ADDR_SCHEDULE, entry, RESP_OKAY);
        refused++;
      end else if (response === RESP_OKAY) begin
        if (status_after[STATUS_DECODING] !== 1'b0 || status_after[STATUS_BUSY] !== 1'b1) begin
          fail($sformatf("schedule write taken, then STATUS read %08h, expected BUSY 1 and DECODING 0", status_after));
        end
        read_checked(ADDR_SCHEDULE, entry ^ 32'h0001_0000, RESP_OKAY);
        break;
      end else begin
        fail($sformatf("schedule write answered %s", response_name(response)));
      end
    end
    if (refused == 0) begin
      fail("no schedule write was refused while the second codeword decoded");
    end
    write_entry(0, entry);
    note($sformatf("%0d schedule writes refused while DECODING read 1, then one taken with BUSY at 1", refused));

    // Faulty schedules, the first one with RUN at 1, while two codewords wait
    while (u_mon.delivered < delivered_base + 2) begin
      @(negedge clk);
    end
    first = layer_end[10] + 1;
    last = layer_end[11];
    taken_base = u_mon.taken;

    // Set RUN at once, so that it meets the check still running: no codeword may start
    // before the check ends, nor after it fails
    write_entry(first + 1, (case_entry[first + 1] & ~ENTRY_COLUMN) | (case_entry[first] & ENTRY_COLUMN));
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    repeat (3000) @(posedge clk);
    read_value(ADDR_STATUS, status_after);
    if (u_mon.taken != taken_base || status_after[STATUS_DECODING] !== 1'b0 || status_after[STATUS_BUSY] !== 1'b1
        || status_after[STATUS_SCHEDULE_FAULT] !== 1'b1) begin
      fail($sformatf("with the faulty schedule and RUN at 1: %0d output beats, STATUS %08h", u_mon.taken - taken_base, status_after));
    end
    write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
    write_entry(first + 1, case_entry[first + 1]);
    expect_schedule_fault(1'b0, "the column restored");
    note("a column twice in a layer, RUN set during the check: SCHEDULE_FAULT, and no codeword started in 3,000 cycles");

    write_entry(first, case_entry[first] | ENTRY_LAYER_END);
    write_entry(last, case_entry[last] & ~ENTRY_LAYER_END);
    expect_schedule_fault(1'b1, "a last layer of one entry");
    write_entry(first, case_entry[first]);
    write_entry(last, case_entry[last]);
    expect_schedule_fault(1'b0, "the last layer restored");
    note("a layer of one entry: SCHEDULE_FAULT");

    // Ten columns that the last layer lacks make it 33 entries long
    for (int c = 0; c < 128; c++) begin
      used[c] = 1'b0;
    end
    for (int e = first; e <= last; e++) begin
      used[int'(case_entry[e] & ENTRY_COLUMN)] = 1'b1;
    end
    spare = 0;
    write_entry(last, case_entry[last] & ~ENTRY_LAYER_END);
    for (int c = 0; c < 69 && spare < 10; c++) begin
      if (!used[c]) begin
        spare++;
        write_entry(last + spare, 32'(c) | (spare == 10 ? ENTRY_LAYER_END : 32'd0));
      end
    end
    if (spare != 10 || last - first + 1 + spare != 33) begin
      fail($sformatf("cannot make a layer of 33 entries from a last layer of %0d", last - first + 1));
    end
    expect_schedule_fault(1'b1, "a last layer of 33 entries");
    for (int e = last; e <= last + spare; e++) begin
      write_entry(e, case_entry[e]);
    end
    expect_schedule_fault(1'b0, "the last layer restored");
    note("a layer of 33 entries: SCHEDULE_FAULT");

    write_entry(first, (case_entry[first] & ~ENTRY_COLUMN) | 32'd69);
    expect_schedule_fault(1'b1, "column 69");
    write_entry(first, case_entry[first]);
    expect_schedule_fault(1'b0, "the column restored");
    note("column 69: SCHEDULE_FAULT");

    // Eleven layer ends show only at the end of the check, again with RUN set during it
    write_entry(last, case_entry[last] & ~ENTRY_LAYER_END);
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    repeat (1000) @(posedge clk);
    read_value(ADDR_STATUS, status_after);
    if (u_mon.taken != taken_base || status_after[STATUS_DECODING] !== 1'b0 || status_after[STATUS_SCHEDULE_FAULT] !== 1'b1) begin
      fail($sformatf("with eleven layer ends and RUN at 1: %0d output beats, STATUS %08h", u_mon.taken - taken_base, status_after));
    end
    write_checked(ADDR_CONTROL, control & ~32'd1, 4'hF, RESP_OKAY);
    write_entry(last, case_entry[last]);
    expect_schedule_fault(1'b0, "the last layer end restored");
    note("eleven layer ends, RUN set during the check: SCHEDULE_FAULT; the sound schedule clears it");

    // The waiting codewords decode as the model expects
    write_checked(ADDR_CONTROL, control, 4'hF, RESP_OKAY);
    record_write(ADDR_CONTROL, control);
    while (!(u_mon.done() && u_rx.finished())) begin
      @(negedge clk);
    end
    note("RUN set again: the waiting codewords matched the model");
  endtask

  // Main sequence
  initial begin
    test_name = "";
    seed = 1;
    deferred_count = 0;
    deferred_left = 0;
    skip_offset_writes = 1'b0;
    count_base_min = 0;
    count_base_max = 0;
    failed_base_min = 0;
    failed_base_max = 0;
    reset_shadows();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 0);
    cut_state = random_seed(seed, 3);
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));

    // Hold both resets for 32 clk cycles
    repeat (32) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    do begin
      @(posedge clk);
    end while (axi_clk !== 1'b1);
    #(DRIVE_DELAY);
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    note("resets released");

    // Set the gap and stall profiles at a falling edge. At a rising edge the driver and the
    // monitor may or may not have drawn for that cycle yet, which the simulators order differently.
    @(negedge clk);

    case (test_name)
      "directed": run_directed();
      "workload": run_workload();
      "early_term": run_replay("early_term", INJECT_NONE);
      "hazard": run_replay("hazard", INJECT_NONE);
      "truncate": run_replay("truncate", INJECT_NONE);
      "offset": run_replay("offset", INJECT_NONE);
      "code_params": run_replay("code_params", INJECT_NONE);
      "low_snr": run_replay("low_snr", INJECT_NONE);
      "single_error": run_replay("single_error", INJECT_NONE);
      "backpressure": begin
        u_rx.set_gaps(seed, 150, 3, 600);
        u_mon.set_stalls(seed, 250, 1, 4000);
        run_replay("mixed", INJECT_NONE);
      end
      "core_reset": begin
        u_rx.set_gaps(seed, 100, 0, 1);
        u_mon.set_stalls(seed, 100, 0, 1);
        run_replay("mixed", INJECT_CORE_RESET);
      end
      "axi_reset": begin
        u_rx.set_gaps(seed, 100, 0, 1);
        u_mon.set_stalls(seed, 100, 0, 1);
        run_axi_reset();
      end
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
