`timescale 1ns/1ps
module weight_write_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [47:0] ingress_desc = '0;
  logic        egress_pull = 1'b0;
  logic        egress_valid;
  logic [47:0] egress_desc;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_done;
  logic        cfg_error;
  logic [15:0] cfg_rdata;
  logic        stat_enq;
  logic        stat_deq;
  logic        stat_mig;
  logic [3:0]  scan_out;

  always #0.5 clk = ~clk;

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  // every descriptor has length 1, so a tag rises over the last one of its flow by the inverse weight
  function automatic logic [47:0] descriptor(int flow, int handle);
    return {3'd0, 9'(flow), 14'd1, 22'(handle)};
  endfunction

  int cycle = 0;
  int taken_cycle [256];
  int handle_flow [256];
  int weight_used [256];
  int last_tag [512];
  int written_flow = -1;
  int old_weight = 1;
  int new_weight = 0;
  int valid_cycle = -1;
  int done_cycle = -1;
  int sent = 0;
  int received = 0;
  int errors = 0;

  // ingress, configuration and egress at the slice's ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ingress_valid && ingress_ready) begin
      taken_cycle[int'(ingress_desc[21:0])] = cycle;
      handle_flow[int'(ingress_desc[21:0])] = int'(ingress_desc[44:36]);
      sent++;
    end
    if (cfg_valid)
      valid_cycle = cycle;
    if (cfg_done) begin
      done_cycle = cycle;
      if (cfg_error) begin
        $display("WEIGHT WRITE FAIL: weight write refused");
        errors++;
      end
    end
    if (egress_valid)
      received++;
  end

  // The tag leaves the enqueue pipeline on the slice's own tag bus. Its rise over the flow's last tag gives the
  // weight used, because V stays at 0 while nothing is pulled.
  always @(posedge clk) begin
    if (dut.tag_valid && dut.tag_ready) begin
      int flow;
      flow = int'(dut.tag_desc[44:36]);
      weight_used[int'(dut.tag_desc[21:0])] = int'(dut.tag_value) - last_tag[flow];
      last_tag[flow] = int'(dut.tag_value);
    end
  end

  task automatic present(logic [47:0] value);
    ingress_valid = 1'b1;
    ingress_desc  = value;
    @(posedge clk);
    while (!ingress_ready) @(posedge clk);
  endtask

  task automatic offer(logic [47:0] value);
    @(negedge clk);
    present(value);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ingress_valid = 1'b0;
    end
  endtask

  // the request pulse goes with the offer of a descriptor
  task automatic offer_with_write(logic [47:0] value, int flow, int weight);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 10'(flow);
    cfg_wdata = 16'(weight);
    fork
      begin
        @(negedge clk);
        cfg_valid = 1'b0;
      end
    join_none
    written_flow = flow;
    new_weight = weight;
    present(value);
  endtask

  // Each descriptor of the written flow taken before cfg_valid must carry the old weight, and each one taken after
  // the edge that sees cfg_done the new one. Every other flow keeps its weight.
  task automatic check(string name, int first, int last, int other_weight);
    int late = 0;
    for (int handle = first; handle <= last; handle++) begin
      int expected;
      if (taken_cycle[handle] < 0)
        continue;
      if (weight_used[handle] < 0) begin
        $display("WEIGHT WRITE FAIL: %s, handle %0d has no tag", name, handle);
        errors++;
        continue;
      end
      expected = -1;
      if (handle_flow[handle] != written_flow)
        expected = other_weight;
      else if (taken_cycle[handle] < valid_cycle)
        expected = old_weight;
      else if (taken_cycle[handle] > done_cycle) begin
        expected = new_weight;
        late++;
      end
      if (expected >= 0 && weight_used[handle] != expected) begin
        $display("WEIGHT WRITE FAIL: %s, flow %0d handle %0d taken %0d cycles after cfg_done used weight %0d, not %0d",
                 name, handle_flow[handle], handle, taken_cycle[handle] - done_cycle, weight_used[handle], expected);
        errors++;
      end
    end
    $display("%s: %0d descriptors of flow %0d taken after cfg_done checked", name, late, written_flow);
  endtask

  initial begin
    foreach (taken_cycle[handle]) begin
      taken_cycle[handle] = -1;
      weight_used[handle] = -1;
    end
    foreach (last_tag[flow])
      last_tag[flow] = 0;

    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // Flows 1 and 2 (both on flow-state bank 0) in turn, one descriptor a cycle. WEIGHT[1] goes from 1 to 100
    // in mid-stream, with a flow-1 descriptor offered in the cycle of the request.
    for (int handle = 0; handle < 120; handle++) begin
      if (handle == 40)
        offer_with_write(descriptor(1, handle), 1, 100);
      else
        offer(descriptor(1 + handle % 2, handle));
    end
    idle(30);
    check("alternating flows", 0, 119, 1);

    // Short form: X of flow 5 is offered with the request, Y of flow 6 follows, the pipeline is held for one cycle,
    // then Z of flow 5 is taken in the cycle after cfg_done. P0 and P1 (flow 300, bank 2) fill c3 and the tag
    // register, so that a tag refused for one cycle holds the pipeline.
    offer(descriptor(5, 200));
    offer(descriptor(6, 201));
    idle(20);
    offer(descriptor(300, 202));
    offer(descriptor(300, 203));
    idle(1);
    offer_with_write(descriptor(5, 210), 5, 7);
    offer(descriptor(6, 211));
    // no slice port holds the pipeline for exactly one cycle, so the append stage's ready is forced low instead
    @(negedge clk);
    ingress_valid = 1'b0;
    force dut.tag_ready = 1'b0;
    @(negedge clk);
    release dut.tag_ready;
    present(descriptor(5, 212));
    idle(1);
    offer(descriptor(5, 213));
    idle(30);
    check("held pipeline", 200, 213, 1);
    if (taken_cycle[212] - done_cycle != 1) begin
      $display("WEIGHT WRITE FAIL: handle 212 taken %0d cycles after cfg_done, the case needs 1",
               taken_cycle[212] - done_cycle);
      errors++;
    end

    // every descriptor leaves once
    @(negedge clk);
    egress_pull = 1'b1;
    while (received < sent) @(negedge clk);
    egress_pull = 1'b0;
    repeat (10) @(negedge clk);
    if (received != sent || dut.held_count != 0) begin
      $display("WEIGHT WRITE FAIL: %0d sent, %0d returned, %0d left in the slice", sent, received, dut.held_count);
      errors++;
    end

    if (errors == 0)
      $display("WEIGHT WRITE PASS: %0d descriptors, every one taken after cfg_done with the new weight", sent);
    $finish;
  end

  initial begin
    #3000;
    $display("WEIGHT WRITE FAIL: watchdog");
    $finish;
  end
endmodule
