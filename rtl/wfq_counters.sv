module wfq_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        stat_enq,
  input  logic        stat_deq,
  input  logic        stat_mig,
  input  logic        snapshot,
  output logic [31:0] snapshot_enq,
  output logic [31:0] snapshot_deq,
  output logic [31:0] snapshot_mig
);

  logic [2:0]  event_pulse;
  logic [2:0]  count_clock;
  logic        snapshot_clock;

  // event registers at the slice boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_pulse <= 3'b000;
    end else begin
      event_pulse <= {stat_mig, stat_deq, stat_enq};
    end
  end

  // wrapping counters
  for (genvar k = 0; k < 3; k++) begin : g_count
    logic [31:0] value;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[k] | ~reset_n),
      .test_enable (test_enable),
      .gated_clk   (count_clock[k])
    );

    always_ff @(posedge count_clock[k]) begin
      if (!reset_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end
  end

  // snapshot copy
  cell_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!reset_n) begin
      snapshot_enq <= 32'd0;
      snapshot_deq <= 32'd0;
      snapshot_mig <= 32'd0;
    end else begin
      snapshot_enq <= g_count[0].value;
      snapshot_deq <= g_count[1].value;
      snapshot_mig <= g_count[2].value;
    end
  end

endmodule
