module wfq_write_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             first_push,
  input  logic [7:0]       first_addr,
  input  logic [63:0]      first_data,
  input  logic             second_request,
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
  logic [DEPTH-1:0][1:0]  entry_age;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_hit;

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] second_pointer;
  logic [2:0] first_count;
  logic       second_room;

  // ring of entries, so a pop moves only the read pointer and never the entry flops
  assign second_pointer = write_pointer + 2'(first_push);
  assign first_count    = count - 3'(pop) + 3'(first_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      // the late second push only selects between two sums
      count         <= second_push ? first_count + 3'd1 : first_count;
      read_pointer  <= read_pointer + 2'(pop);
      write_pointer <= second_push ? second_pointer + 2'd1 : second_pointer;
    end
  end

  // The second source's entry is written whenever it is requested, because its push is decided late. Unless
  // it is pushed, the slot lies outside the valid entries. A source judges room without the pop, so the write
  // is dropped only when the queue is full and a push could not happen anyway.
  assign second_room = (count + 3'(first_push)) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_push && (2'(i) == write_pointer)) begin
        entry_addr[i] <= first_addr;
        entry_data[i] <= first_data;
      end else if (second_request && second_room && (2'(i) == second_pointer)) begin
        entry_addr[i] <= second_addr;
        entry_data[i] <= second_data;
      end
    end
  end

  assign head_addr = entry_addr[read_pointer];
  assign head_data = entry_data[read_pointer];

  // newest matching entry wins, ages come from the read pointer alone
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_age[i]   = 2'(i) - read_pointer;
      entry_valid[i] = 3'(entry_age[i]) < count;
      entry_hit[i]   = entry_valid[i] && (entry_addr[i] == lookup_addr);
    end
  end

  always_comb begin
    lookup_hit  = |entry_hit;
    lookup_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic newer_hit;
      newer_hit = 1'b0;
      for (int j = 0; j < DEPTH; j++)
        newer_hit = newer_hit | (entry_hit[j] && (entry_age[j] > entry_age[i]));
      if (entry_hit[i] && !newer_hit)
        lookup_data = lookup_data | entry_data[i];
    end
  end

endmodule
