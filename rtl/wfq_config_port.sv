module wfq_config_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic [1:0]  request_kind,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [15:0] request_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        snapshot,
  input  logic [31:0] snapshot_enq,
  input  logic [31:0] snapshot_deq,
  input  logic [31:0] snapshot_mig,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [15:0] cfg_rdata,
  input  logic        slice_ready,
  output logic        initialised
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;

  logic        config_request;
  logic        counter_request;
  logic        waiting;
  logic        config_done;
  logic        response_load;
  logic [31:0] counter_value;
  logic [31:0] response_next;
  logic        response_clock;
  logic        cfg_clock;

  assign config_request = request & (request_kind == KIND_CONFIG);
  assign counter_request = request & (request_kind == KIND_COUNTER);
  assign snapshot = request & (request_kind == KIND_SNAPSHOT);

  // configuration request to the slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      cfg_valid <= config_request;
      if (config_request) begin
        waiting <= 1'b1;
      end else if (cfg_done) begin
        waiting <= 1'b0;
      end
    end
  end

  cell_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (config_request),
    .test_enable (test_enable),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_write <= request_write;
    cfg_addr <= request_addr;
    cfg_wdata <= request_wdata;
  end

  // response to the core side of the crossing
  assign config_done = waiting & cfg_done;
  assign response_load = config_done | counter_request | snapshot;

  assign counter_value = (request_addr[1:0] == 2'd0) ? snapshot_enq
                       : (request_addr[1:0] == 2'd1) ? snapshot_deq
                       : snapshot_mig;
  assign response_next = counter_request ? counter_value : {16'd0, cfg_rdata};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load;
    end
  end

  cell_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= config_done & cfg_error;
    response_data <= response_next;
  end

  // slice initialised once its ingress_ready has risen after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initialised <= 1'b0;
    end else if (slice_ready) begin
      initialised <= 1'b1;
    end
  end

endmodule
