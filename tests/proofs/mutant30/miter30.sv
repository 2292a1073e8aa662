module miter30 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dequeue_read,
  input  logic [9:0]  dequeue_node,
  input  logic        migrate_read,
  input  logic [9:0]  migrate_node,
  input  logic        migrate_push,
  input  logic [9:0]  migrate_push_node,
  input  logic [63:0] migrate_push_data,
  input  logic        append_push,
  input  logic [9:0]  append_push_node,
  input  logic [63:0] append_push_data
);

  logic [63:0] dequeue_data;
  logic        migrate_grant;
  logic [63:0] migrate_data;
  logic [11:0] queue_count;
  logic [63:0] m_dequeue_data;
  logic        m_migrate_grant;
  logic [63:0] m_migrate_data;
  logic [11:0] m_queue_count;

  wfq_store u_design (
    .clk, .rst_n, .dequeue_read, .dequeue_node, .dequeue_data, .migrate_read, .migrate_node, .migrate_grant,
    .migrate_data, .migrate_push, .migrate_push_node, .migrate_push_data, .append_push, .append_push_node,
    .append_push_data, .queue_count
  );

  wfq_store_m30 u_mutant (
    .clk, .rst_n, .dequeue_read, .dequeue_node, .dequeue_data (m_dequeue_data), .migrate_read, .migrate_node,
    .migrate_grant (m_migrate_grant), .migrate_data (m_migrate_data), .migrate_push, .migrate_push_node,
    .migrate_push_data, .append_push, .append_push_node, .append_push_data, .queue_count (m_queue_count)
  );

  // room rules of the two sources
  // The engine pushes only into a bank whose queue holds fewer than four words. The append stage needs fewer
  // than three whenever the engine has a move waiting, and a move is waiting in every cycle that the engine pushes.
  logic [3:0][2:0] count;
  logic [2:0]      migrate_count;
  logic [2:0]      append_count;

  assign count         = queue_count;
  assign migrate_count = count[migrate_push_node[9:8]];
  assign append_count  = count[append_push_node[9:8]];

  always_comb begin
    if (migrate_push)
      assume (migrate_count < 3'd4);
    if (append_push)
      assume (append_count < 3'd4);
    if (append_push && migrate_push)
      assume (append_count < 3'd3);
  end

  // both copies drive their banks alike, so the banks return the same word
  always_comb begin
    for (int k = 0; k < 4; k++)
      assume (u_mutant.bank_data[k] == u_design.bank_data[k]);
  end

`ifdef SINGLE_HIT
  // the case left open: a granted migration read of bank 1 finds at most one queued write of its node
  always_comb begin
    if (migrate_grant && (migrate_node[9:8] == 2'd1))
      assume ($countones(u_design.g_bank[1].u_queue.entry_hit_b) <= 1);
  end
`endif

  // one power-up state for both copies, then reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_mutant.staged_first_node == u_design.staged_first_node);
      assume (u_mutant.staged_first_data == u_design.staged_first_data);
      assume (u_mutant.staged_second_node == u_design.staged_second_node);
      assume (u_mutant.staged_second_data == u_design.staged_second_data);
      assume (u_mutant.dequeue_bank_q == u_design.dequeue_bank_q);
      assume (u_mutant.migrate_bank_q == u_design.migrate_bank_q);
      assume (u_mutant.dequeue_hit_q == u_design.dequeue_hit_q);
      assume (u_mutant.migrate_hit_q == u_design.migrate_hit_q);
      assume (u_mutant.dequeue_pick_q == u_design.dequeue_pick_q);
      assume (u_mutant.migrate_pick_q == u_design.migrate_pick_q);
      assume (u_mutant.g_bank[0].u_queue.entry_addr == u_design.g_bank[0].u_queue.entry_addr);
      assume (u_mutant.g_bank[0].u_queue.entry_data == u_design.g_bank[0].u_queue.entry_data);
      assume (u_mutant.g_bank[0].u_queue.count == u_design.g_bank[0].u_queue.count);
      assume (u_mutant.g_bank[0].u_queue.read_pointer == u_design.g_bank[0].u_queue.read_pointer);
      assume (u_mutant.g_bank[0].u_queue.write_pointer == u_design.g_bank[0].u_queue.write_pointer);
      assume (u_mutant.g_bank[0].u_queue.first_pending_q == u_design.g_bank[0].u_queue.first_pending_q);
      assume (u_mutant.g_bank[0].u_queue.second_pending_q == u_design.g_bank[0].u_queue.second_pending_q);
      assume (u_mutant.g_bank[0].u_queue.first_slot_q == u_design.g_bank[0].u_queue.first_slot_q);
      assume (u_mutant.g_bank[0].u_queue.second_slot_q == u_design.g_bank[0].u_queue.second_slot_q);
      assume (u_mutant.g_bank[1].u_queue.entry_addr == u_design.g_bank[1].u_queue.entry_addr);
      assume (u_mutant.g_bank[1].u_queue.entry_data == u_design.g_bank[1].u_queue.entry_data);
      assume (u_mutant.g_bank[1].u_queue.count == u_design.g_bank[1].u_queue.count);
      assume (u_mutant.g_bank[1].u_queue.read_pointer == u_design.g_bank[1].u_queue.read_pointer);
      assume (u_mutant.g_bank[1].u_queue.write_pointer == u_design.g_bank[1].u_queue.write_pointer);
      assume (u_mutant.g_bank[1].u_queue.first_pending_q == u_design.g_bank[1].u_queue.first_pending_q);
      assume (u_mutant.g_bank[1].u_queue.second_pending_q == u_design.g_bank[1].u_queue.second_pending_q);
      assume (u_mutant.g_bank[1].u_queue.first_slot_q == u_design.g_bank[1].u_queue.first_slot_q);
      assume (u_mutant.g_bank[1].u_queue.second_slot_q == u_design.g_bank[1].u_queue.second_slot_q);
      assume (u_mutant.g_bank[2].u_queue.entry_addr == u_design.g_bank[2].u_queue.entry_addr);
      assume (u_mutant.g_bank[2].u_queue.entry_data == u_design.g_bank[2].u_queue.entry_data);
      assume (u_mutant.g_bank[2].u_queue.count == u_design.g_bank[2].u_queue.count);
      assume (u_mutant.g_bank[2].u_queue.read_pointer == u_design.g_bank[2].u_queue.read_pointer);
      assume (u_mutant.g_bank[2].u_queue.write_pointer == u_design.g_bank[2].u_queue.write_pointer);
      assume (u_mutant.g_bank[2].u_queue.first_pending_q == u_design.g_bank[2].u_queue.first_pending_q);
      assume (u_mutant.g_bank[2].u_queue.second_pending_q == u_design.g_bank[2].u_queue.second_pending_q);
      assume (u_mutant.g_bank[2].u_queue.first_slot_q == u_design.g_bank[2].u_queue.first_slot_q);
      assume (u_mutant.g_bank[2].u_queue.second_slot_q == u_design.g_bank[2].u_queue.second_slot_q);
      assume (u_mutant.g_bank[3].u_queue.entry_addr == u_design.g_bank[3].u_queue.entry_addr);
      assume (u_mutant.g_bank[3].u_queue.entry_data == u_design.g_bank[3].u_queue.entry_data);
      assume (u_mutant.g_bank[3].u_queue.count == u_design.g_bank[3].u_queue.count);
      assume (u_mutant.g_bank[3].u_queue.read_pointer == u_design.g_bank[3].u_queue.read_pointer);
      assume (u_mutant.g_bank[3].u_queue.write_pointer == u_design.g_bank[3].u_queue.write_pointer);
      assume (u_mutant.g_bank[3].u_queue.first_pending_q == u_design.g_bank[3].u_queue.first_pending_q);
      assume (u_mutant.g_bank[3].u_queue.second_pending_q == u_design.g_bank[3].u_queue.second_pending_q);
      assume (u_mutant.g_bank[3].u_queue.first_slot_q == u_design.g_bank[3].u_queue.first_slot_q);
      assume (u_mutant.g_bank[3].u_queue.second_slot_q == u_design.g_bank[3].u_queue.second_slot_q);
    end
  end

  // every output of the store and every bank access agree
  always_comb begin
    if (!first) begin
      assert (m_dequeue_data == dequeue_data);
      assert (m_migrate_grant == migrate_grant);
      assert (m_migrate_data == migrate_data);
      assert (m_queue_count == queue_count);
      for (int k = 0; k < 4; k++) begin
        assert (u_mutant.queue_pop[k] == u_design.queue_pop[k]);
        assert (u_mutant.head_addr[k] == u_design.head_addr[k]);
        assert (u_mutant.head_data[k] == u_design.head_data[k]);
      end
    end
  end

endmodule
