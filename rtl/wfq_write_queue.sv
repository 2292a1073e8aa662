module wfq_write_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             first_push,
  input  logic             second_push,
  input  logic [7:0]       staged_first_addr,
  input  logic [63:0]      staged_first_data,
  input  logic [7:0]       staged_second_addr,
  input  logic [63:0]      staged_second_data,
  input  logic             pop,

  output logic [2:0]       count,
  output logic [7:0]       head_addr,
  output logic [63:0]      head_data,

  // two lookups, one a reader; each gives the newest matching valid entry, one-hot, zero on a miss
  input  logic [7:0]       lookup_a_addr,
  output logic [3:0]       lookup_a_select,
  input  logic [7:0]       lookup_b_addr,
  output logic [3:0]       lookup_b_select,
  output logic [3:0][63:0] entry_word
);

  localparam int unsigned DEPTH = 4;

  logic [DEPTH-1:0][7:0]  entry_addr;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][7:0]  current_addr;
  logic [DEPTH-1:0][63:0] current_data;
  logic [DEPTH-1:0][1:0]  entry_age;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_hit_a;
  logic [DEPTH-1:0]       entry_hit_b;

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] first_count;

  logic       first_pending_q;
  logic       second_pending_q;
  logic [1:0] first_slot_q;
  logic [1:0] second_slot_q;

  // ring of entries, so a pop moves only the read pointer and never the entry flops
  assign first_count = count - 3'(pop) + 3'(first_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count            <= '0;
      read_pointer     <= '0;
      write_pointer    <= '0;
      first_pending_q  <= 1'b0;
      second_pending_q <= 1'b0;
    end else begin
      count            <= second_push ? first_count + 3'd1 : first_count;
      read_pointer     <= read_pointer + 2'(pop);
      write_pointer    <= write_pointer + 2'(first_push) + 2'(second_push);
      first_pending_q  <= first_push;
      second_pending_q <= second_push;
    end
  end

  always_ff @(posedge clk) begin
    first_slot_q  <= write_pointer;
    second_slot_q <= write_pointer + 2'(first_push);
  end

  // Both pushes are decided late in the cycle, so they only count the entry and note its slot. The word arrives
  // staged a cycle later and is written then, and meanwhile the staged word stands in for the slot. Each source
  // judges room before it pushes, so a slot being filled lies beyond the valid entries.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      current_addr[i] = entry_addr[i];
      current_data[i] = entry_data[i];
      if (first_pending_q && (first_slot_q == 2'(i))) begin
        current_addr[i] = staged_first_addr;
        current_data[i] = staged_first_data;
      end
      if (second_pending_q && (second_slot_q == 2'(i))) begin
        current_addr[i] = staged_second_addr;
        current_data[i] = staged_second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_addr[i] <= current_addr[i];
      entry_data[i] <= current_data[i];
    end
  end

  assign head_addr = current_addr[read_pointer];
  assign head_data = current_data[read_pointer];

  // Newest matching entry wins; ages come from the read pointer alone. Only the choice of entry is made here.
  // The reader registers it and takes the entry's word a cycle later: a valid entry is not written in the cycle
  // after its lookup, since a bank being read is not popped and every push goes to a slot beyond the valid ones.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_age[i]   = 2'(i) - read_pointer;
      entry_valid[i] = 3'(entry_age[i]) < count;
      entry_hit_a[i] = entry_valid[i] && (current_addr[i] == lookup_a_addr);
      entry_hit_b[i] = entry_valid[i] && (current_addr[i] == lookup_b_addr);
    end
  end

  function automatic logic [DEPTH-1:0] newest(input logic [DEPTH-1:0] hit, input logic [DEPTH-1:0][1:0] age);
    logic [DEPTH-1:0] one;
    for (int i = 0; i < DEPTH; i++) begin
      logic newer_hit;
      newer_hit = 1'b0;
      for (int j = 0; j < DEPTH; j++)
        newer_hit = newer_hit | (hit[j] && (age[j] > age[i]));
      one[i] = hit[i] && !newer_hit;
    end
    return one;
  endfunction

  assign lookup_a_select = newest(entry_hit_a, entry_age);
  assign lookup_b_select = newest(entry_hit_b, entry_age);
  assign entry_word      = entry_data;

endmodule
