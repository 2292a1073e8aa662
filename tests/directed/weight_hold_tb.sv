`timescale 1ns/1ps
module weight_hold_tb;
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

  function automatic logic [47:0] descriptor(int flow, int length, int handle);
    return {3'd0, 9'(flow), 14'(length), 22'(handle)};
  endfunction

  // At GRAN 16 a fine bin is 2^16 tag units. Flows 1 and 2 send 1,024 bytes at inverse weight 1 (fine bin 0) or
  // 256 (fine bin 4), and the reference flows 300 and 301 send 8,192 bytes at 16 (fine bin 2).
  localparam int NEW_WEIGHT = 256;
  localparam int HELD = 11;
  localparam int BOUNDARY = 21;
  localparam int HELD_REFERENCE = 30;
  localparam int BOUNDARY_REFERENCE = 31;

  int cycle = 0;
  int taken_cycle [64];
  int leave_cycle [64];
  int grant_cycle = -1;
  int valid_cycle = -1;
  int done_cycle = -1;
  int answers[$];
  int sent = 0;
  int errors = 0;

  // ports, and the cycle in which each descriptor leaves c0 with its flow-state read
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ingress_valid && ingress_ready) begin
      taken_cycle[int'(ingress_desc[21:0])] = cycle;
      sent++;
    end
    if (cfg_valid)
      valid_cycle = cycle;
    if (cfg_done) begin
      done_cycle = cycle;
      if (cfg_error) begin
        $display("WEIGHT HOLD FAIL: weight write refused");
        errors++;
      end
    end
    if (egress_valid)
      answers.push_back(int'(egress_desc[21:0]));
    if (dut.u_enqueue.port_valid && dut.u_enqueue.advance)
      leave_cycle[int'(dut.u_enqueue.port_desc[21:0])] = cycle;
    if (dut.u_enqueue.config_write_grant)
      grant_cycle = cycle;
  end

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

  task automatic request_weight(int flow, int weight);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 10'(flow);
    cfg_wdata = 16'(weight);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // back to back, one descriptor a cycle while ready is high
  task automatic stream(logic [47:0] value);
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_desc  = value;
    @(posedge clk);
    while (!ingress_ready) @(posedge clk);
  endtask

  task automatic enqueue(logic [47:0] value);
    stream(value);
    @(negedge clk);
    ingress_valid = 1'b0;
  endtask

  // place of a handle against its reference in the answers
  task automatic order(int handle, int reference, bit ahead, string rule);
    int handle_place = -1;
    int reference_place = -1;
    string side = ahead ? "after" : "before";
    foreach (answers[i]) begin
      if (answers[i] == handle)
        handle_place = i;
      if (answers[i] == reference)
        reference_place = i;
    end
    if (handle_place < 0 || reference_place < 0 || (handle_place < reference_place) != ahead) begin
      $display("WEIGHT HOLD FAIL: handle %0d left %s handle %0d. %s", handle, side, reference, rule);
      errors++;
    end
  endtask

  initial begin
    foreach (taken_cycle[handle]) begin
      taken_cycle[handle] = -1;
      leave_cycle[handle] = -1;
    end

    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    write_weight(300, 16);
    write_weight(301, 16);

    // The forced room stands for full bank write queues, so the append stage stops taking tags. Seven descriptors of
    // flow 200 fill the pipeline behind it, C (handle 10) of flow 1 reads its word and stops in c1, and D (handle 11)
    // of flow 1 is taken and stops in c0 unread. WEIGHT[1] is requested three cycles after D's transfer and granted
    // while D waits, and the store is freed after cfg_done.
    force dut.u_append.room = 1'b0;
    for (int handle = 0; handle < 7; handle++)
      stream(descriptor(200, 1, handle));
    stream(descriptor(1, 1024, 10));
    stream(descriptor(1, 1024, HELD));
    @(negedge clk);
    ingress_valid = 1'b0;
    repeat (2) @(negedge clk);
    request_weight(1, NEW_WEIGHT);
    while (!cfg_done) @(negedge clk);
    repeat (3) @(negedge clk);
    release dut.u_append.room;
    repeat (20) @(negedge clk);

    if (!(taken_cycle[HELD] == valid_cycle - 3 && grant_cycle == done_cycle - 1
          && leave_cycle[10] < grant_cycle && leave_cycle[HELD] > grant_cycle)) begin
      $display("WEIGHT HOLD FAIL: held case not reached, C left c0 in cycle %0d, D taken in %0d and left c0 in %0d, ",
               leave_cycle[10], taken_cycle[HELD], leave_cycle[HELD],
               "cfg_valid in %0d, grant in %0d, cfg_done in %0d", valid_cycle, grant_cycle, done_cycle);
      errors++;
    end
    $display("held: D taken in cycle %0d, cfg_valid %0d, grant %0d, cfg_done %0d, D left c0 in %0d",
             taken_cycle[HELD], valid_cycle, grant_cycle, done_cycle, leave_cycle[HELD]);

    // Boundary: E (handle 21) of flow 2 waits in c0 in the same way, and WEIGHT[2] is requested one cycle after the
    // store is freed, so that its grant falls in the cycle in which E leaves c0. E's read then meets the write and
    // returns the old word.
    force dut.u_append.room = 1'b0;
    for (int handle = 12; handle < 20; handle++)
      stream(descriptor(200, 1, handle));
    stream(descriptor(2, 1024, BOUNDARY));
    @(negedge clk);
    ingress_valid = 1'b0;
    repeat (6) @(negedge clk);
    release dut.u_append.room;
    @(negedge clk);
    request_weight(2, NEW_WEIGHT);
    while (!cfg_done) @(negedge clk);
    repeat (20) @(negedge clk);

    if (!(taken_cycle[BOUNDARY] < valid_cycle && grant_cycle == done_cycle - 1
          && leave_cycle[BOUNDARY] == grant_cycle)) begin
      $display("WEIGHT HOLD FAIL: boundary case not reached, E taken in cycle %0d and left c0 in %0d, ",
               taken_cycle[BOUNDARY], leave_cycle[BOUNDARY],
               "cfg_valid in %0d, grant in %0d, cfg_done in %0d", valid_cycle, grant_cycle, done_cycle);
      errors++;
    end
    $display("boundary: E taken in cycle %0d, cfg_valid %0d, grant %0d, cfg_done %0d, E left c0 in %0d",
             taken_cycle[BOUNDARY], valid_cycle, grant_cycle, done_cycle, leave_cycle[BOUNDARY]);

    // references, then every descriptor out
    enqueue(descriptor(300, 8192, HELD_REFERENCE));
    enqueue(descriptor(301, 8192, BOUNDARY_REFERENCE));
    repeat (10) @(negedge clk);
    egress_pull = 1'b1;
    repeat (60) @(negedge clk);
    egress_pull = 1'b0;
    repeat (10) @(negedge clk);

    foreach (answers[i])
      $display("answer %0d: handle %0d", i, answers[i]);
    order(10, HELD, 1'b1, "C and D are one flow and leave in order.");
    order(HELD, HELD_REFERENCE, 1'b0, {"D was taken 3 cycles before cfg_valid and was still in c0 in the grant cycle ",
          "(the cycle before cfg_done), so it leaves c0 after the write and must use the new weight ",
          "(fine bin 4, behind fine bin 2)."});
    order(BOUNDARY, BOUNDARY_REFERENCE, 1'b1, {"E was taken before cfg_valid and left c0 in the grant cycle, ",
          "whose read returns the old word, so it must use the old weight (fine bin 0, ahead of fine bin 2)."});
    if (answers.size() != sent || dut.held_count != 0) begin
      $display("WEIGHT HOLD FAIL: %0d sent, %0d returned, %0d left in the slice", sent, answers.size(), dut.held_count);
      errors++;
    end

    if (errors == 0)
      $display("WEIGHT HOLD PASS: a descriptor taken before cfg_valid and held in c0 past the grant cycle (cfg_done - 1) ",
               "uses the new weight, one that leaves c0 in the grant cycle the old, %0d descriptors each once", sent);
    $finish;
  end

  initial begin
    #3000;
    $display("WEIGHT HOLD FAIL: watchdog");
    $finish;
  end
endmodule
