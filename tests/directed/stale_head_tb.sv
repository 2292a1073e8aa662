`timescale 1ns/1ps
module stale_head_tb;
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
  int          answers[$];

  always #0.5 clk = ~clk;

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  function automatic logic [47:0] descriptor(int flow, int length, int handle);
    return {3'd0, 9'(flow), 14'(length), 22'(handle)};
  endfunction

  task automatic write_weight(int flow, int weight);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 10'(flow);
    cfg_wdata = 16'(weight);
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!cfg_done) @(negedge clk);
  endtask

  task automatic enqueue(logic [47:0] value);
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_desc  = value;
    @(posedge clk);
    while (!ingress_ready) @(posedge clk);
    @(negedge clk);
    ingress_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (egress_valid)
      answers.push_back(int'(egress_desc[21:0]));
  end

  // Two descriptors of two flows share level-1 bin 3 at GRAN 16 (tag 3 x 2^21). The announced level-1 step is held
  // off, and a single pull makes a level-1 serve of bin 3 with the dequeue told that the due level-2 bin drains.
  // The serve moves V to bin 3 and leaves one descriptor in the newly due bin while its next pointer is still on
  // its way to the bin table, and the engine, which sees no drain, wants to load that bin.
  initial begin
    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    write_weight(1, 512);
    write_weight(2, 512);
    force dut.u_time.step1_wanted = 1'b0;
    enqueue(descriptor(1, 12288, 301));
    enqueue(descriptor(2, 12288, 302));
    wait (dut.u_level1.count[3] == 2);
    repeat (4) @(posedge clk);
    @(negedge clk);
    egress_pull = 1'b1;
    force dut.u_dequeue.level2_draining = 1'b1;
    @(negedge clk);
    egress_pull = 1'b0;
    @(negedge clk);
    release dut.u_dequeue.level2_draining;
    release dut.u_time.step1_wanted;
    if (dut.time_level1 != 3)
      $display("STALE HEAD FAIL: V's level-1 bin %0d after the serve, expected 3", dut.time_level1);
    repeat (20) @(posedge clk);
    @(negedge clk);
    egress_pull = 1'b1;
    repeat (3) @(negedge clk);
    egress_pull = 1'b0;
    repeat (10) @(posedge clk);
    foreach (answers[i])
      $display("answer %0d: handle %0d", i, answers[i]);
    if (answers.size() == 2 && answers[0] == 301 && answers[1] == 302 && dut.held_count == 0)
      $display("STALE HEAD PASS: handles 301, 302, each once, store empty");
    else
      $display("STALE HEAD FAIL: answers, expected handles 301 and 302 each once and an empty store");
    $finish;
  end

  initial begin
    #3000;
    $display("STALE HEAD FAIL: watchdog");
    $finish;
  end
endmodule
