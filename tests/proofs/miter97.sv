module miter97 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         level2_draining,
  input  logic [4:0]   time_fine,
  input  logic [4:0]   time_level1,
  input  logic [4:0]   time_slot,
  input  logic [31:0]  occupied1,
  input  logic [31:0]  occupied2,
  input  logic         dequeue_level1_take,
  input  logic         dequeue_level1_busy,
  input  logic         block_push,
  input  logic         step_level1,
  input  logic         step_level2,
  input  logic [4:0]   step_bin,
  input  logic [9:0]   head_node1,
  input  logic [9:0]   head_node2,
  input  logic         grant_free,
  input  logic [63:0]  read_data,
  input  logic [319:0] tails0,
  input  logic [319:0] tails1,
  input  logic [11:0]  queue_count,
  input  logic         serve_take
);

  // the store grants only a requested read, in any cycle that it chooses
  logic read_grant;

  assign read_grant = u_design.read && grant_free;

  wfq_migrate #(.BINS(32)) u_design (
    .clk, .rst_n, .level2_draining, .time_fine, .time_level1, .time_slot, .occupied1, .occupied2,
    .dequeue_level1_take, .dequeue_level1_busy, .block_push, .step_level1, .step_level2, .step_bin,
    .head_node1, .head_node2, .read_grant, .read_data, .tails0, .tails1, .queue_count, .serve_take,
    .head_read1 (), .head_read2 (), .head_read_bin (), .head_write1 (), .head_write2 (), .head_write_bin (),
    .head_write_node (), .remove_select1 (), .remove_select2 (), .remove_lookup (), .source_level1 (),
    .read (), .read_node (), .request (), .request_bank (), .push (), .push_node (), .push_data (),
    .request_level2 (), .append_lookup0 (), .append_lookup1 (), .append_select0 (), .append_select1 (),
    .append_tail (), .serve_ready (), .serve_level2 (), .serve_desc (), .serve_node (), .serve_bin (),
    .serve_bin1 (), .keep_time (), .level2_moving (), .level1_moving (), .level1_active (), .idle ()
  );

  wfq_migrate_m97 #(.BINS(32)) u_mutant (
    .clk, .rst_n, .level2_draining, .time_fine, .time_level1, .time_slot, .occupied1, .occupied2,
    .dequeue_level1_take, .dequeue_level1_busy, .block_push, .step_level1, .step_level2, .step_bin,
    .head_node1, .head_node2, .read_grant, .read_data, .tails0, .tails1, .queue_count, .serve_take,
    .head_read1 (), .head_read2 (), .head_read_bin (), .head_write1 (), .head_write2 (), .head_write_bin (),
    .head_write_node (), .remove_select1 (), .remove_select2 (), .remove_lookup (), .source_level1 (),
    .read (), .read_node (), .request (), .request_bank (), .push (), .push_node (), .push_data (),
    .request_level2 (), .append_lookup0 (), .append_lookup1 (), .append_select0 (), .append_select1 (),
    .append_tail (), .serve_ready (), .serve_level2 (), .serve_desc (), .serve_node (), .serve_bin (),
    .serve_bin1 (), .keep_time (), .level2_moving (), .level1_moving (), .level1_active (), .idle ()
  );

  // one power-up state for both copies, then reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_mutant.source_valid == u_design.source_valid);
      assume (u_mutant.loading == u_design.loading);
      assume (u_mutant.source_level2 == u_design.source_level2);
      assume (u_mutant.source_bin == u_design.source_bin);
      assume (u_mutant.source_select == u_design.source_select);
      assume (u_mutant.head_q == u_design.head_q);
      assume (u_mutant.loop_q == u_design.loop_q);
      assume (u_mutant.loop_level2_q == u_design.loop_level2_q);
      assume (u_mutant.loop_node_q == u_design.loop_node_q);
      assume (u_mutant.write_valid_q == u_design.write_valid_q);
      assume (u_mutant.write_level2_q == u_design.write_level2_q);
      assume (u_mutant.write_bin_q == u_design.write_bin_q);
      assume (u_mutant.write_node_q == u_design.write_node_q);
      assume (u_mutant.move_desc == u_design.move_desc);
      assume (u_mutant.move_offset == u_design.move_offset);
      assume (u_mutant.move_node == u_design.move_node);
      assume (u_mutant.move_level2 == u_design.move_level2);
      assume (u_mutant.move_count == u_design.move_count);
    end
  end

  // every output of the engine agrees
  // The power-up state is arbitrary, so the outputs are compared from the first cycle after the reset edge.
  always_comb begin
    if (!first) begin
      assert (u_mutant.level1_active == u_design.level1_active);
      assert (u_mutant.head_read1 == u_design.head_read1);
      assert (u_mutant.head_read2 == u_design.head_read2);
      assert (u_mutant.head_read_bin == u_design.head_read_bin);
      assert (u_mutant.head_write1 == u_design.head_write1);
      assert (u_mutant.head_write2 == u_design.head_write2);
      assert (u_mutant.head_write_bin == u_design.head_write_bin);
      assert (u_mutant.head_write_node == u_design.head_write_node);
      assert (u_mutant.remove_select1 == u_design.remove_select1);
      assert (u_mutant.remove_select2 == u_design.remove_select2);
      assert (u_mutant.remove_lookup == u_design.remove_lookup);
      assert (u_mutant.source_level1 == u_design.source_level1);
      assert (u_mutant.read == u_design.read);
      assert (u_mutant.read_node == u_design.read_node);
      assert (u_mutant.request == u_design.request);
      assert (u_mutant.request_bank == u_design.request_bank);
      assert (u_mutant.push == u_design.push);
      assert (u_mutant.push_node == u_design.push_node);
      assert (u_mutant.push_data == u_design.push_data);
      assert (u_mutant.request_level2 == u_design.request_level2);
      assert (u_mutant.append_lookup0 == u_design.append_lookup0);
      assert (u_mutant.append_lookup1 == u_design.append_lookup1);
      assert (u_mutant.append_select0 == u_design.append_select0);
      assert (u_mutant.append_select1 == u_design.append_select1);
      assert (u_mutant.append_tail == u_design.append_tail);
      assert (u_mutant.serve_ready == u_design.serve_ready);
      assert (u_mutant.serve_desc == u_design.serve_desc);
      assert (u_mutant.serve_node == u_design.serve_node);
      assert (u_mutant.serve_bin == u_design.serve_bin);
      assert (u_mutant.serve_level2 == u_design.serve_level2);
      assert (u_mutant.serve_bin1 == u_design.serve_bin1);
      assert (u_mutant.keep_time == u_design.keep_time);
      assert (u_mutant.level2_moving == u_design.level2_moving);
      assert (u_mutant.level1_moving == u_design.level1_moving);
      assert (u_mutant.idle == u_design.idle);
    end
  end

  // reachability of a level-1 write in flight, the only state in which the mutated term is true
  always_comb begin
    if (!first)
      cover (u_design.write_valid_q && !u_design.write_level2_q);
  end

endmodule
