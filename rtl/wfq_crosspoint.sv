module wfq_crosspoint (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [44:0] push_desc,
  input  logic        pop,
  output logic        head_valid,
  output logic [44:0] head_desc,
  output logic        credit_return
);

  logic [2:0]  entry_clock;
  logic [2:0]  entry_write;
  logic [2:0]  entry_valid;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // entries written under the input's credits, never more than three held
  assign entry_write = push ? write_pointer : 3'b000;

  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic [44:0] value;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      value <= push_desc;
    end
  end

  // entries leave in write order, so any valid entry means the head is valid
  assign head_valid = |entry_valid;
  assign head_desc = ({45{read_pointer[0]}} & g_entry[0].value)
                   | ({45{read_pointer[1]}} & g_entry[1].value)
                   | ({45{read_pointer[2]}} & g_entry[2].value);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 3'b000;
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      credit_return <= 1'b0;
    end else begin
      entry_valid <= (entry_valid | entry_write) & ~(pop ? read_pointer : 3'b000);
      if (push) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
      credit_return <= pop;
    end
  end

endmodule
