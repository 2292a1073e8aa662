module wfq_ahb_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic [15:2] request_addr,
  input  logic        request_write,
  input  logic [15:0] request_wdata,
  output logic        acknowledge,
  output logic        reply_error,
  output logic [31:0] reply_data,
  input  logic [7:0]  initialised,
  output logic        core_ready,
  output logic [7:0]  column_request,
  output logic [1:0]  column_kind,
  output logic        column_write,
  output logic [9:0]  column_addr,
  output logic [15:0] column_wdata,
  input  logic [7:0]  response_valid,
  input  logic [7:0]  response_error,
  input  logic [7:0][31:0] response_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [15:2] access_addr;
  logic        access_write;
  logic [15:0] access_wdata;
  logic        access_clock;
  logic        start;
  logic        refuse;
  logic        answered;
  logic        resend;
  logic [2:0]  access_slice;
  logic [1:0]  access_kind;
  logic [9:0]  access_cfg_addr;
  logic [2:0]  response_select;
  logic        response_arrived;
  logic        issue_clock;
  logic        reply_load;
  logic        reply_clock;

  cell_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // capture the held request
  assign start = (state == IDLE) & request_sync;
  assign refuse = start & ~answered & ~core_ready;
  assign resend = start & answered;

  cell_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_addr <= request_addr;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  // decode of an address that the fabric side has already checked
  assign access_kind = access_addr[15] ? KIND_CONFIG
                     : access_addr[9] ? KIND_COUNTER
                     : access_addr[8] ? KIND_CONFIG
                     : KIND_SNAPSHOT;
  assign access_slice = access_addr[15] ? access_addr[13:11] : access_addr[6:4];
  assign access_cfg_addr = access_addr[15] ? {1'b0, access_addr[10:2]}
                         : access_addr[9] ? {8'd0, access_addr[3:2]}
                         : {9'h100, access_addr[2]};

  assign response_select = (access_kind == KIND_SNAPSHOT) ? 3'd0 : access_slice;
  assign response_arrived = (state == WAIT) & response_valid[response_select];

  // request to the slice columns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_request <= 8'd0;
    end else if (state == ISSUE) begin
      column_request <= (access_kind == KIND_SNAPSHOT) ? 8'hFF : 8'd1 << access_slice;
    end else begin
      column_request <= 8'd0;
    end
  end

  cell_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (state == ISSUE),
    .test_enable (test_enable),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    column_kind <= access_kind;
    column_write <= access_write;
    column_addr <= access_cfg_addr;
    column_wdata <= access_wdata;
  end

  // A request already acknowledged before a core reset is acknowledged again with its held reply, because the
  // fabric side may still be taking that reply. The flag has no reset for that reason and clears with the request.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      answered <= 1'b0;
    end else if (acknowledge) begin
      answered <= 1'b1;
    end
  end

  // reply registers, without reset and never loaded in reset
  assign reply_load = reset_n & (refuse | response_arrived);

  cell_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (test_enable),
    .gated_clk   (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_error <= refuse | response_error[response_select];
    reply_data <= response_data[response_select];
  end

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refuse | resend) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (start) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (response_arrived) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &initialised;
    end
  end

endmodule
