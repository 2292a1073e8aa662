module wfq_ingress_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        core_ready,
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [47:0] ingress_desc,
  output logic [7:0]  dispatch_valid,
  output logic [44:0] dispatch_desc,
  input  logic [7:0]  credit_return
);

  localparam int unsigned CREDITS = 3;

  logic [1:0]  entry_clock;
  logic [1:0]  entry_write;
  logic        write_select;
  logic        read_select;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [47:0] head_desc;
  logic [2:0]  head_slice;
  logic [1:0]  credit [8];
  logic [7:0]  credit_available;
  logic [7:0]  spend;
  logic        dispatch_clock;

  // skid buffer at the pin
  assign push = ingress_valid & ingress_ready;
  assign entry_write[0] = push & ~write_select;
  assign entry_write[1] = push & write_select;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [47:0] value;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      value <= ingress_desc;
    end
  end

  assign head_desc = read_select ? g_entry[1].value : g_entry[0].value;
  assign head_slice = head_desc[47:45];

  // dispatch on credits
  // a credit returned in this cycle is spent at once, so three credits cover the round trip
  for (genvar s = 0; s < 8; s++) begin : g_credit
    assign credit_available[s] = (credit[s] != 2'd0) | credit_return[s];
    assign spend[s] = pop & (head_slice == 3'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[s] <= 2'(CREDITS);
      end else if (spend[s] != credit_return[s]) begin
        credit[s] <= spend[s] ? credit[s] - 2'd1 : credit[s] + 2'd1;
      end
    end
  end

  assign pop = (count != 2'd0) & credit_available[head_slice];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      ingress_ready <= 1'b0;
      dispatch_valid <= 8'd0;
    end else begin
      count <= count_next;
      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
      ingress_ready <= core_ready & (count_next != 2'd2);
      dispatch_valid <= spend;
    end
  end

  cell_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    dispatch_desc <= head_desc[44:0];
  end

endmodule
