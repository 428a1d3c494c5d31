// Schedule memory, access port and read-ahead
module ldpc_ctrl_schedule (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_refused,

  input  logic        sch_req_valid,
  output logic        sch_req_ready,
  input  logic        sch_req_write,
  input  logic [8:0]  sch_req_index,
  input  logic [16:0] sch_req_wdata,
  output logic        sch_rsp_valid,
  output logic [16:0] sch_rsp_rdata,
  output logic        sch_rsp_error,

  output logic        sizes_valid,
  output logic        schedule_fault,
  output logic        head_valid,
  output logic [6:0]  head_col,
  output logic [7:0]  head_shift,
  output logic        head_layer_end,
  output logic        head_row_flag,
  output logic [4:0]  head_pos,
  output logic [3:0]  head_layer,
  output logic [8:0]  head_edge,
  output logic        head_last_iter,
  output logic [5:0]  head_size,
  input  logic        pop
);

  typedef struct packed {
    logic [6:0] col;
    logic [7:0] shift;
    logic       layer_end;
    logic       row_flag;
    logic [4:0] pos;
    logic [3:0] layer;
    logic [8:0] edge_index;
    logic       last_iter;
    logic [5:0] size;
  } entry_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_LOCATE,
    ACCESS_DIVIDE,
    ACCESS_READ,
    ACCESS_WAIT,
    ACCESS_DATA,
    ACCESS_MERGE,
    ACCESS_WRITE
  } access_t;

  // SRAM port, driven from registers; the merged word stays in access_data through the write
  logic        sram_read;
  logic        sram_write;
  logic [6:0]  sram_address;
  // Bits 63:51 hold no entry
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] sram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  ldpc_sram_128x64 u_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({13'd0, access_data}),
    .read_data  (sram_read_data)
  );

  // Read-ahead state
  logic        scanning;
  logic        restart;
  logic [6:0]  fetch_word;
  logic        fetch_sent;
  logic        fetch_landing;
  logic [50:0] words [2];
  logic [1:0]  word_count;
  logic [1:0]  offset;
  logic [8:0]  parse_edge;
  logic [3:0]  parse_layer;
  logic [4:0]  parse_pos;
  logic [5:0]  sizes [12];
  entry_t      queue [4];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;

  logic        fetch_want;
  logic        parse_step;
  logic [16:0] raw;
  logic        last_iter;
  logic        word_done;
  entry_t      annotated;
  entry_t      head;

  // Access state
  access_t     access_state;
  logic        access_write;
  logic [8:0]  access_index;
  logic [16:0] access_wdata;
  logic [6:0]  access_sum;
  logic [6:0]  access_base;
  logic [6:0]  access_word;
  logic [1:0]  access_offset;
  logic [50:0] access_data;

  // Read a word while fewer than two are held or on the way
  assign fetch_want = !restart
                   && ({1'b0, word_count} + {2'd0, fetch_sent} + {2'd0, fetch_landing}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_read <= fetch_want || access_state == ACCESS_READ;
      sram_write <= !fetch_want && access_state == ACCESS_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_want) begin
      sram_address <= fetch_word;
    end else begin
      sram_address <= access_word;
    end
  end

  // Entry under the word pointer
  always_comb begin
    case (offset)
      2'd0: raw = words[0][16:0];
      2'd1: raw = words[0][33:17];
      default: raw = words[0][50:34];
    endcase
  end

  assign last_iter = (raw[15] && parse_layer == 4'd11) || parse_edge == 9'd383;
  assign parse_step = word_count != 2'd0 && !restart && (scanning || queue_count != 3'd4);
  assign word_done = offset == 2'd2 || last_iter;

  always_comb begin
    annotated.col = raw[6:0];
    annotated.shift = raw[14:7];
    annotated.layer_end = raw[15] || last_iter;
    annotated.row_flag = raw[16];
    annotated.pos = parse_pos;
    annotated.layer = parse_layer;
    annotated.edge_index = parse_edge;
    annotated.last_iter = last_iter;
    annotated.size = sizes[parse_layer];
  end

  // Word reads, words held and the parse position
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fetch_word <= 7'd0;
      fetch_sent <= 1'b0;
      fetch_landing <= 1'b0;
      word_count <= 2'd0;
      offset <= 2'd0;
      parse_edge <= 9'd0;
      parse_layer <= 4'd0;
      parse_pos <= 5'd0;
    end else begin
      fetch_sent <= fetch_want;
      fetch_landing <= fetch_sent;
      if (fetch_want) begin
        fetch_word <= fetch_word + 7'd1;
      end

      // Store a landed word behind the one being parsed
      if (fetch_landing) begin
        if (word_count == 2'd0 || (word_count == 2'd1 && parse_step && word_done)) begin
          words[0] <= sram_read_data[50:0];
        end else begin
          words[1] <= sram_read_data[50:0];
        end
      end
      if (parse_step && word_done && word_count == 2'd2) begin
        words[0] <= words[1];
      end
      word_count <= word_count + {1'b0, fetch_landing} - {1'b0, parse_step && word_done};

      if (parse_step) begin
        if (word_done) begin
          offset <= 2'd0;
        end else begin
          offset <= offset + 2'd1;
        end
        if (last_iter) begin
          parse_edge <= 9'd0;
          parse_layer <= 4'd0;
          parse_pos <= 5'd0;
        end else if (raw[15]) begin
          parse_edge <= parse_edge + 9'd1;
          parse_layer <= parse_layer + 4'd1;
          parse_pos <= 5'd0;
        end else begin
          parse_edge <= parse_edge + 9'd1;
          parse_pos <= parse_pos + 5'd1;
        end
      end

      // Start again from entry 0 after the schedule's end, dropping words read past it
      if (parse_step && last_iter) begin
        fetch_word <= 7'd0;
        fetch_sent <= 1'b0;
        fetch_landing <= 1'b0;
        word_count <= 2'd0;
      end
    end
  end

  // Layer sizes, counted by one pass over the schedule before the first codeword
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      scanning <= 1'b1;
    end else if (parse_step && scanning && last_iter) begin
      scanning <= 1'b0;
    end
  end

  // Schedule check on the same pass, one cycle behind the parse
  logic        check_step;
  logic        check_last;
  logic        check_end;
  logic        check_short;
  logic        check_long;
  logic        check_unfinished;
  logic [6:0]  check_col;
  logic [68:0] check_seen;
  logic        check_failed;
  logic        check_now;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      check_step <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_step <= parse_step && scanning;
      check_last <= parse_step && scanning && last_iter;
    end
    check_col <= raw[6:0];
    check_end <= annotated.layer_end;
    check_short <= annotated.layer_end && parse_pos == 5'd0;
    check_long <= !annotated.layer_end && parse_pos == 5'd31;
    check_unfinished <= last_iter && !(raw[15] && parse_layer == 4'd11);
  end

  // Columns named in any layer. Set the record from the parse, a cycle ahead of the
  // check, and register its AND in groups of eight, so that the last entry's column
  // counts in the cycle that ends the check.
  logic [68:0] covered;
  logic [71:0] covered_next;
  logic [8:0]  covered_groups;
  logic        check_missing;

  always_comb begin
    covered_next = {3'b111, covered};
    if (parse_step && scanning && raw[6:0] <= 7'd68) begin
      covered_next[raw[6:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      covered <= '0;
    end else begin
      covered <= covered_next[68:0];
    end
  end

  // The groups take no reset, to keep them off the restart net. After a restart they
  // are stale for one cycle only, well before the pass parses its first entry.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 9; group++) begin
      covered_groups[group] <= &covered_next[8 * group +: 8];
    end
  end

  // A column in no layer
  assign check_missing = !(&covered_groups);

  // A column above 68, a layer of one or of more than 32 entries, a column twice in a
  // layer, or fewer than 12 layer ends in the 384 entries
  assign check_now = check_step
                  && (check_col > 7'd68 || check_short || check_long || check_unfinished
                      || check_seen[check_col]);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      check_seen <= '0;
      check_failed <= 1'b0;
      sizes_valid <= 1'b0;
      schedule_fault <= 1'b0;
    end else begin
      if (check_step && check_end) begin
        check_seen <= '0;
      end else if (check_step && check_col <= 7'd68) begin
        check_seen[check_col] <= 1'b1;
      end
      if (check_now) begin
        check_failed <= 1'b1;
      end
      if (check_last) begin
        sizes_valid <= !(check_failed || check_now || check_missing);
        schedule_fault <= check_failed || check_now || check_missing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_step && scanning && annotated.layer_end) begin
      sizes[parse_layer] <= {1'b0, parse_pos} + 6'd1;
    end
  end

  // Entry queue in front of the issue engine
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (parse_step && !scanning) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, parse_step && !scanning} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (parse_step && !scanning) begin
      queue[queue_write] <= annotated;
    end
  end

  assign head = queue[queue_read];
  assign head_valid = queue_count != 3'd0;
  assign head_col = head.col;
  assign head_shift = head.shift;
  assign head_layer_end = head.layer_end;
  assign head_row_flag = head.row_flag;
  assign head_pos = head.pos;
  assign head_layer = head.layer;
  assign head_edge = head.edge_index;
  assign head_last_iter = head.last_iter;
  assign head_size = head.size;

  // Access port: one request at a time, the read-ahead first at the SRAM
  assign sch_req_ready = access_state == ACCESS_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      sch_rsp_valid <= 1'b0;
      restart <= 1'b1;
    end else begin
      sch_rsp_valid <= 1'b0;
      restart <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (sch_req_valid && sch_req_write && write_refused) begin
            sch_rsp_valid <= 1'b1;
          end else if (sch_req_valid) begin
            access_state <= ACCESS_LOCATE;
          end
        end
        ACCESS_LOCATE: begin
          access_state <= ACCESS_DIVIDE;
        end
        ACCESS_DIVIDE: begin
          access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          if (!fetch_want) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          if (access_write) begin
            access_state <= ACCESS_MERGE;
          end else begin
            access_state <= ACCESS_IDLE;
            sch_rsp_valid <= 1'b1;
          end
        end
        ACCESS_MERGE: begin
          access_state <= ACCESS_WRITE;
        end
        default: begin
          if (!fetch_want) begin
            access_state <= ACCESS_IDLE;
            sch_rsp_valid <= 1'b1;
            restart <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && sch_req_valid) begin
      access_write <= sch_req_write;
      access_index <= sch_req_index;
      access_wdata <= sch_req_wdata;
      sch_rsp_error <= sch_req_write && write_refused;
    end
    // Divide the index by 3 in two steps: index = 63a + (a + b) for a = index[8:6], b = index[5:0]
    if (access_state == ACCESS_LOCATE) begin
      access_sum <= {4'd0, access_index[8:6]} + {1'b0, access_index[5:0]};
      access_base <= 7'd21 * {4'd0, access_index[8:6]};
    end
    if (access_state == ACCESS_DIVIDE) begin
      access_word <= access_base + access_sum / 7'd3;
      access_offset <= 2'(access_sum % 7'd3);
    end
    if (access_state == ACCESS_DATA) begin
      access_data <= sram_read_data[50:0];
      case (access_offset)
        2'd0: sch_rsp_rdata <= sram_read_data[16:0];
        2'd1: sch_rsp_rdata <= sram_read_data[33:17];
        default: sch_rsp_rdata <= sram_read_data[50:34];
      endcase
    end
    if (access_state == ACCESS_MERGE) begin
      case (access_offset)
        2'd0: access_data[16:0] <= access_wdata;
        2'd1: access_data[33:17] <= access_wdata;
        default: access_data[50:34] <= access_wdata;
      endcase
    end
  end


  // Check the queue and the word store
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime < 50ns || (!(pop && !head_valid)))
        else $error("%m: schedule entry taken from an empty queue");
      assert ($realtime < 50ns || (!(fetch_landing && word_count == 2'd2 && !(parse_step && word_done))))
        else $error("%m: schedule word store overflow");
    end
  end

endmodule
