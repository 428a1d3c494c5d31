// Core-side register access

module ldpc_core_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [1:0]  acc_space,
  input  logic [8:0]  acc_index,
  input  logic [31:0] acc_wdata,
  output logic        acc_rsp_toggle,
  output logic [31:0] acc_rsp_rdata,
  output logic        acc_rsp_error,
  output logic        core_in_reset,

  input  logic        fe_busy,
  input  logic        ctrl_busy,
  input  logic        decoding,
  input  logic        schedule_fault,
  input  logic        out_busy,
  input  logic        out_delivered,
  input  logic        out_passed,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,

  output logic        sch_req_valid,
  input  logic        sch_req_ready,
  output logic        sch_req_write,
  output logic [8:0]  sch_req_index,
  output logic [16:0] sch_req_wdata,
  input  logic        sch_rsp_valid,
  input  logic [16:0] sch_rsp_rdata,
  input  logic        sch_rsp_error
);

  localparam logic [1:0] SPACE_STATUS = 2'd0;
  localparam logic [1:0] SPACE_WINDOW = 2'd1;
  localparam logic [1:0] SPACE_SCHEDULE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WINDOW_WAIT,
    WINDOW_READ,
    SCHEDULE_REQUEST,
    SCHEDULE_WAIT
  } state_t;

  state_t state;

  logic answered;
  logic abandoned;
  logic busy;
  logic decoding_q;
  logic schedule_fault_q;
  logic [31:0] decoded;
  logic [31:0] failed;

  logic out_busy_q;
  logic delivered;
  logic passed;

  // core reset seen by the register side
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // output unit's signals, registered on arrival from the far strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy_q <= 1'b0;
    end else begin
      out_busy_q <= out_busy;
    end
  end

  // A delivery at the core reset's first edge still pulses out_delivered: the pulses
  // follow the AXI reset, as the counters do, so that it is counted
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      delivered <= 1'b0;
      passed <= 1'b0;
    end else begin
      delivered <= out_delivered;
      passed <= out_passed;
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      decoding_q <= 1'b0;
      schedule_fault_q <= 1'b0;
    end else begin
      busy <= fe_busy || ctrl_busy || out_busy_q;
      decoding_q <= decoding;
      schedule_fault_q <= schedule_fault;
    end
  end

  // counters follow the AXI reset, not the core reset
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      decoded <= '0;
      failed <= '0;
    end else if (delivered) begin
      // carry select across the halves keeps the increment inside a cycle
      decoded[15:0] <= decoded[15:0] + 16'd1;
      if (&decoded[15:0]) begin
        decoded[31:16] <= decoded[31:16] + 16'd1;
      end
      if (!passed) begin
        failed[15:0] <= failed[15:0] + 16'd1;
      end
      if (!passed && &failed[15:0]) begin
        failed[31:16] <= failed[31:16] + 16'd1;
      end
    end
  end

  logic start;
  logic finish;
  logic [31:0] status_rdata;

  assign start = state == IDLE && acc_req && !answered;
  assign finish = (start && acc_space == SPACE_STATUS)
               || state == WINDOW_READ
               || (state == SCHEDULE_WAIT && sch_rsp_valid);

  always_comb begin
    case (acc_index[1:0])
      2'd0: status_rdata = {28'd0, schedule_fault_q, decoding_q, 1'b0, busy};
      2'd1: status_rdata = decoded;
      default: status_rdata = failed;
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      answered <= 1'b0;
      abandoned <= 1'b0;
      acc_rsp_toggle <= 1'b0;
      cfg_valid <= 1'b0;
      sch_req_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (!acc_req) begin
        answered <= 1'b0;
      end
      if (state != IDLE && !acc_req) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start && acc_space == SPACE_WINDOW) begin
            state <= WINDOW_WAIT;
            cfg_valid <= 1'b1;
          end
          if (start && acc_space == SPACE_SCHEDULE) begin
            state <= SCHEDULE_REQUEST;
            sch_req_valid <= 1'b1;
          end
          abandoned <= 1'b0;
        end
        WINDOW_WAIT: begin
          if (!cfg_valid) begin
            state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          state <= IDLE;
        end
        SCHEDULE_REQUEST: begin
          if (sch_req_ready) begin
            sch_req_valid <= 1'b0;
            state <= SCHEDULE_WAIT;
          end
        end
        default: begin
          if (sch_rsp_valid) begin
            state <= IDLE;
          end
        end
      endcase

      // an access dropped by an AXI reset gets no answer
      if (finish && acc_req && (state == IDLE || !abandoned)) begin
        acc_rsp_toggle <= !acc_rsp_toggle;
        answered <= 1'b1;
      end
    end
  end

  // response data
  always_ff @(posedge clk) begin
    if (finish) begin
      acc_rsp_error <= state == SCHEDULE_WAIT && sch_rsp_error;
    end
    if (start && acc_space == SPACE_STATUS) begin
      acc_rsp_rdata <= status_rdata;
    end
    if (state == WINDOW_READ) begin
      acc_rsp_rdata <= cfg_rdata;
    end
    if (state == SCHEDULE_WAIT && sch_rsp_valid) begin
      acc_rsp_rdata <= {15'd0, sch_rsp_rdata};
    end
  end

  // slice window and schedule requests
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= acc_write;
      cfg_addr <= acc_index[5:0];
      cfg_wdata <= acc_wdata;
      sch_req_write <= acc_write;
      sch_req_index <= acc_index;
      sch_req_wdata <= acc_wdata[16:0];
    end
  end

  // Judged from 50 ns on, once the reset has cleared the random start of a gate-level run
  schedule_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 50ns)
    !sch_rsp_valid || state == SCHEDULE_WAIT)
    else $error("schedule response without a request");

endmodule
