module wfq_write_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             first_push,
  input  logic [7:0]       first_addr,
  input  logic [63:0]      first_data,
  input  logic             second_push,
  input  logic [7:0]       second_addr,
  input  logic [63:0]      second_data,
  input  logic             pop,

  output logic [2:0]       count,
  output logic [7:0]       head_addr,
  output logic [63:0]      head_data,

  input  logic [7:0]       lookup_addr,
  output logic             lookup_hit,
  output logic [63:0]      lookup_data
);

  localparam int unsigned DEPTH = 4;

  logic [DEPTH-1:0][7:0]  entry_addr;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_valid;

  logic [2:0] kept;
  logic [2:0] second_slot;

  // entry 0 is the oldest, so a pop shifts the queue down
  assign kept        = count - {2'b0, pop};
  assign second_slot = kept + {2'b0, first_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + {2'b0, first_push} + {2'b0, second_push};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      entry_valid[i] = (3'(i) < count);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_push && (3'(i) == kept)) begin
        entry_addr[i] <= first_addr;
        entry_data[i] <= first_data;
      end else if (second_push && (3'(i) == second_slot)) begin
        entry_addr[i] <= second_addr;
        entry_data[i] <= second_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_addr[i] <= entry_addr[(i + 1) % DEPTH];
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
      end
    end
  end

  assign head_addr = entry_addr[0];
  assign head_data = entry_data[0];

  // newest matching entry wins
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_data = entry_data[0];
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && (entry_addr[i] == lookup_addr)) begin
        lookup_hit  = 1'b1;
        lookup_data = entry_data[i];
      end
    end
  end

endmodule
