module wfq_node_pool #(
  parameter int unsigned BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  output logic        spare_valid,
  output logic [9:0]  spare_node,

  input  logic        release_valid,
  input  logic [9:0]  release_node,

  input  logic [11:0] queue_count
);

  // rows below RESERVED in every bank hold the bins' reserved tail nodes
  localparam int unsigned RESERVED = 3 * BINS / 4;

  logic [3:0]      candidate_valid;
  logic [3:0][7:0] candidate;

  logic       refill;
  logic [3:0] eligible;
  logic [3:0] preferred;
  logic [3:0] choice;
  logic [1:0] choice_bank;
  logic       choice_found;
  logic [1:0] pointer;

  // round-robin bank choice, banks with room in their write queue first
  always_comb begin
    for (int k = 0; k < 4; k++)
      preferred[k] = candidate_valid[k] && (queue_count[k*3 +: 3] < 3'd4);
    eligible = (preferred != 4'd0) ? preferred : candidate_valid;

    choice       = '0;
    choice_bank  = '0;
    choice_found = 1'b0;
    for (int j = 3; j >= 0; j--) begin
      if (eligible[2'(pointer + 2'(j))]) begin
        choice_bank  = 2'(pointer + 2'(j));
        choice_found = 1'b1;
      end
    end
    if (choice_found)
      choice[choice_bank] = 1'b1;
  end

  assign refill = !spare_valid || take;

  function automatic logic [255:0] decode(input logic [7:0] row);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] select;
    high = 16'd1 << row[7:4];
    low  = 16'd1 << row[3:0];
    for (int i = 0; i < 256; i++)
      select[i] = high[i / 16] && low[i % 16];
    return select;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_node  <= '0;
      pointer     <= '0;
    end else if (refill) begin
      spare_valid <= choice_found;
      if (choice_found) begin
        spare_node <= {choice_bank, candidate[choice_bank]};
        pointer    <= choice_bank + 2'd1;
      end
    end
  end

  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    logic [15:0] lowest;
    for (int i = 0; i < 16; i++)
      lowest[i] = bits[i] && !(|(bits & ((16'd1 << i) - 16'd1)));
    return lowest;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      index = index | (4'(i) & {4{one_hot[i]}});
    return index;
  endfunction

  // free bitmaps and candidates
  // The next candidate is searched with the current one masked, so a bank can hand out a node every cycle.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [255:0] free;
    logic [255:0] masked;
    logic [255:0] candidate_select;
    logic [255:0] release_select;
    logic [15:0]  group_any;
    logic [3:0]   group;
    logic [15:0]  group_bits;
    logic [15:0]  group_first;
    logic [3:0]   member;
    logic         taken;
    logic         candidate_valid_q;
    logic [7:0]   candidate_q;

    assign taken              = refill && choice[k];
    assign candidate_valid[k] = candidate_valid_q;
    assign candidate[k]       = candidate_q;

    assign candidate_select = decode(candidate_q);
    assign release_select   = decode(release_node[7:0]) & {256{release_valid && (release_node[9:8] == 2'(k))}};
    assign masked           = free & ~(candidate_select & {256{candidate_valid_q}});

    // two-level find-first over 16 groups of 16
    always_comb begin
      for (int g = 0; g < 16; g++)
        group_any[g] = |masked[g*16 +: 16];
      group_first = lowest_set(group_any);
      group       = encode(group_first);
      group_bits  = '0;
      for (int g = 0; g < 16; g++)
        group_bits = group_bits | (masked[g*16 +: 16] & {16{group_first[g]}});
      member = encode(lowest_set(group_bits));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < 256; i++)
          free[i] <= (i >= RESERVED);
        candidate_valid_q <= 1'b1;
        candidate_q       <= 8'(RESERVED);
      end else begin
        free <= (free & ~(candidate_select & {256{taken}})) | release_select;
        if (taken || !candidate_valid_q) begin
          candidate_valid_q <= (group_any != 16'd0);
          candidate_q       <= {group, member};
        end
      end
    end
  end

endmodule
