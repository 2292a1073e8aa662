module wfq_column_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [7:0]  request,
  input  logic [7:0][44:0] request_desc,
  output logic [7:0]  grant,
  output logic        slice_valid,
  output logic [44:0] slice_desc,
  input  logic        slice_ready
);

  logic       load;
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] pick;
  logic [7:0] last_grant;
  logic       any_request;
  logic [44:0] selected_desc;
  logic       output_clock;

  // round robin, starting after the last grant
  assign after_last = ~((last_grant << 1) - 8'd1) & ~last_grant;
  assign masked = request & after_last;
  assign candidates = (masked != 8'd0) ? masked : request;
  assign pick = candidates & (~candidates + 8'd1);
  assign any_request = request != 8'd0;
  assign load = ~slice_valid | slice_ready;
  assign grant = load ? pick : 8'd0;

  always_comb begin
    selected_desc = 45'd0;
    for (int i = 0; i < 8; i++) begin
      selected_desc = selected_desc | ({45{pick[i]}} & request_desc[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
      last_grant <= 8'h80;
    end else if (load) begin
      slice_valid <= any_request;
      if (any_request) begin
        last_grant <= pick;
      end
    end
  end

  // column output register
  cell_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load & any_request),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    slice_desc <= selected_desc;
  end

endmodule
