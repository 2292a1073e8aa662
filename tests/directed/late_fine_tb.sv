`timescale 1ns/1ps
module late_fine_tb;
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

  // The stalls stand for full bank write queues: the engine's target queue first, then the append stage's.
  // A pull then serves flow 1's waiting move and moves V's fine bin past flow 2's waiting tag.
  initial begin
    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    write_weight(1, 256);
    write_weight(2, 256);
    force dut.u_migrate.room = 1'b0;
    enqueue(descriptor(1, 10240, 101));
    enqueue(descriptor(2, 8960, 201));
    wait (dut.u_migrate.move_count == 2);
    force dut.u_append.room = 1'b0;
    enqueue(descriptor(2, 512, 202));
    wait (dut.u_append.stage_valid);
    @(negedge clk);
    egress_pull = 1'b1;
    @(negedge clk);
    egress_pull = 1'b0;
    wait (dut.serve_take);
    @(negedge clk);
    release dut.u_migrate.room;
    wait (dut.migrate_push);
    @(negedge clk);
    release dut.u_append.room;
    repeat (3) @(posedge clk);
    @(negedge clk);
    egress_pull = 1'b1;
    repeat (2) @(negedge clk);
    egress_pull = 1'b0;
    repeat (10) @(posedge clk);
    foreach (answers[i])
      $display("answer %0d: handle %0d", i, answers[i]);
    if (answers.size() == 3 && answers[0] == 101 && answers[1] == 201 && answers[2] == 202)
      $display("LATE FINE PASS: handles 101, 201, 202 in order");
    else
      $display("LATE FINE FAIL: answers out of order, expected handles 101, 201, 202");
    $finish;
  end

  initial begin
    #3000;
    $display("LATE FINE FAIL: watchdog");
    $finish;
  end
endmodule
