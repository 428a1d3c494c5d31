// Codeword sequencing and early termination
module ldpc_ctrl_sequence (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_run,
  input  logic        cfg_et_en,
  input  logic [3:0]  cfg_max_iter,
  input  logic        start_enable,
  input  logic        sizes_valid,

  input  logic        load_done,
  input  logic        load_done_slot,
  input  logic        load_truncated,
  input  logic [8:0]  load_shorten,
  output logic [1:0]  slot_full,

  output logic        start_ready,
  output logic        start_et_en,
  output logic [3:0]  start_max_iter,
  output logic        start_slot,
  output logic        start_hd_buf,
  input  logic        cw_started,

  input  logic        iter_end,
  input  logic [3:0]  iter_count,
  input  logic        iter_cap,
  input  logic        iter_et_en,
  input  logic        iter_slot,
  input  logic        iter_hd_buf,

  input  logic        layer_closed,
  input  logic        layer_closed_last_iter,
  input  logic        iter_done,
  input  logic [3:0]  st_parity_fail,
  input  logic [3:0]  st_hd_change,
  output logic        decision_now,
  output logic        decision_pass,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_buf,
  output logic [7:0]  out_status,
  output logic [8:0]  out_shorten,
  input  logic        out_free,
  output logic        sequence_busy,
  output logic        decoding
);

  // Slots and hard-decision buffers
  logic [1:0] slot_waiting;
  logic [1:0] slot_truncated;
  logic [8:0] slot_shorten [2];
  logic [1:0] hd_free;
  logic       free_buf;

  // Iteration in decision
  logic [3:0] context_iter;
  logic       context_cap;
  logic       context_et_en;
  logic       context_slot;
  logic       context_hd_buf;
  logic       context_truncated;
  logic [8:0] context_shorten;

  logic [3:0] parity_fail_q;
  logic [3:0] hd_change_q;
  logic       parity_seen;
  logic       parity_result;
  logic       change_seen;
  logic       pass;
  logic       cw_end;

  // Decoded codewords for the output unit, next one first
  logic       head_valid;
  logic       head_buf;
  logic [7:0] head_status;
  logic [8:0] head_shorten;
  logic       spare_valid;
  logic       spare_buf;
  logic [7:0] spare_status;
  logic [8:0] spare_shorten;
  logic       send;
  logic [7:0] finished_status;

  // output unit idle, and its pulses registered on arrival
  logic       output_idle;
  logic       out_ready_q;
  logic       out_free_q;

  // Slice status, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_fail_q <= 4'd0;
      hd_change_q <= 4'd0;
    end else begin
      parity_fail_q <= st_parity_fail;
      hd_change_q <= st_hd_change;
    end
  end

  // Parity of an iteration is complete when its last layer closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
      parity_result <= 1'b0;
    end else if (layer_closed && layer_closed_last_iter) begin
      parity_result <= parity_seen || parity_fail_q != 4'd0;
      parity_seen <= 1'b0;
    end else if (parity_fail_q != 4'd0) begin
      parity_seen <= 1'b1;
    end
  end

  // Hard-decision changes are complete with the flag of the last write-back beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_seen <= 1'b0;
    end else if (iter_done) begin
      change_seen <= 1'b0;
    end else if (hd_change_q != 4'd0) begin
      change_seen <= 1'b1;
    end
  end

  assign pass = !parity_result && !change_seen && hd_change_q == 4'd0;
  assign decision_now = iter_done;
  assign decision_pass = iter_done && pass;
  assign cw_end = iter_done && (context_cap || (context_et_en && pass));

  // Iteration context, taken when its last circulant is issued
  always_ff @(posedge clk) begin
    if (iter_end) begin
      context_iter <= iter_count;
      context_cap <= iter_cap;
      context_et_en <= iter_et_en;
      context_slot <= iter_slot;
      context_hd_buf <= iter_hd_buf;
      context_truncated <= slot_truncated[iter_slot];
      context_shorten <= slot_shorten[iter_slot];
    end
  end

  // Slot states: full from the load's end to the last write-back, waiting until the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'd0;
      slot_waiting <= 2'd0;
      start_slot <= 1'b0;
      start_hd_buf <= 1'b0;
      hd_free <= 2'b11;
      free_buf <= 1'b0;
    end else begin
      if (load_done) begin
        slot_full[load_done_slot] <= 1'b1;
        slot_waiting[load_done_slot] <= 1'b1;
      end
      if (cw_end) begin
        slot_full[context_slot] <= 1'b0;
      end
      if (cw_started) begin
        slot_waiting[start_slot] <= 1'b0;
        hd_free[start_hd_buf] <= 1'b0;
        start_slot <= !start_slot;
        start_hd_buf <= !start_hd_buf;
      end
      if (out_free_q) begin
        hd_free[free_buf] <= 1'b1;
        free_buf <= !free_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      slot_truncated[load_done_slot] <= load_truncated;
      slot_shorten[load_done_slot] <= load_shorten;
    end
  end

  // Held low in the cycle of cw_started, before the slot and buffer toggle, and from the
  // first sample of an AXI reset, so that a start and the slices' copies land ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= slot_waiting[start_slot] && hd_free[start_hd_buf] && cfg_run && sizes_valid
                  && start_enable && !cw_started;
    end
  end

  // CONTROL's copies for a start, taken with the RUN that decides it
  always_ff @(posedge clk) begin
    start_et_en <= cfg_et_en;
    start_max_iter <= cfg_max_iter;
  end

  // Decoded codewords to the output unit, in order
  assign send = head_valid && output_idle;
  assign finished_status = {2'd0, context_truncated, pass, context_iter};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (cw_end && (!head_valid || send) && !spare_valid) begin
        head_valid <= 1'b1;
      end else if (send) begin
        head_valid <= spare_valid;
      end
      if (cw_end && head_valid && !send) begin
        spare_valid <= 1'b1;
      end else if (send) begin
        spare_valid <= cw_end && spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cw_end && (!head_valid || send) && !spare_valid) begin
      head_buf <= context_hd_buf;
      head_status <= finished_status;
      head_shorten <= context_shorten;
    end else if (send) begin
      head_buf <= spare_buf;
      head_status <= spare_status;
      head_shorten <= spare_shorten;
    end
    if (cw_end && (head_valid && !send || spare_valid)) begin
      spare_buf <= context_hd_buf;
      spare_status <= finished_status;
      spare_shorten <= context_shorten;
    end
  end

  // Send a codeword only to an idle output unit, as a pulse with its fields from
  // registers of their own; the unit answers with out_ready once its last beat has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      output_idle <= 1'b1;
      out_ready_q <= 1'b0;
      out_free_q <= 1'b0;
    end else begin
      out_valid <= send;
      if (send) begin
        output_idle <= 1'b0;
      end else if (out_ready_q) begin
        output_idle <= 1'b1;
      end
      out_ready_q <= out_ready;
      out_free_q <= out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_buf <= head_buf;
      out_status <= head_status;
      out_shorten <= head_shorten;
    end
  end

  assign sequence_busy = slot_full != 2'd0 || head_valid || !output_idle;

  // A slot is in decode from its codeword's start to the decision after its last write-back
  assign decoding = (slot_full & ~slot_waiting) != 2'd0;


  // Check the output entries
  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($realtime < 50ns || (!(cw_end && spare_valid && !send)))
        else $error("%m: third decoded codeword waiting for the output unit");
    end
  end

endmodule
