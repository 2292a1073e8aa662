`timescale 1ns/1ps
module level1_serve_tb;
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

  int cycle = 0;
  int pull_cycles[$];
  int answers[$];
  int answer_cycles[$];
  int expected[$];
  int errors = 0;
  int serve_pull;
  int first_pull;
  bit found;
  bit same;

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

  // At inverse weight 8,192 a length of 8 x n adds n x 2^16 to the tag, so with G = 16 a fresh flow that starts at
  // V = 0 lands in level-2 bin 1, level-1 bin l and fine bin f for n = 1,024 + 32 l + f.
  function automatic int length_for(int level1, int fine);
    return 8 * (1024 + 32 * level1 + fine);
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

  task automatic pull(int cycles, output int first);
    @(negedge clk);
    first = cycle;
    egress_pull = 1'b1;
    repeat (cycles) @(negedge clk);
    egress_pull = 1'b0;
  endtask

  // pulls and answers at the pins
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (egress_pull)
      pull_cycles.push_back(cycle);
    if (egress_valid) begin
      answers.push_back(int'(egress_desc[21:0]));
      answer_cycles.push_back(cycle);
    end
  end

  // Flow 50 holds level 0 while the list of level-2 bin 1 is built, so the level-2 step waits for the first pull.
  // The list holds A (level-1 bin 0), twelve descriptors of flow 2 in bin 3 and 24 of flow 3 in bins 4 to 27, and
  // W waits in level-2 bin 2. The engine moves A and flow 2 into level 1 with no pull, and A keeps V's level-1 bin
  // 0 due, so no level-1 step is taken. Then every cycle pulls. The first of these pulls must get A by a level-1
  // serve, and the next twelve serve bin 3 and set V to its start. X, a fresh flow whose increment is 29 level-1
  // bins, reaches the tag stage meanwhile, so its tag is the start of level-2 bin 2 and X must leave after W.
  initial begin
    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    write_weight(1, 8192);
    write_weight(2, 8192);
    write_weight(3, 8192);
    write_weight(4, 16384);
    write_weight(5, 8192);

    enqueue(descriptor(50, 64, 500));
    enqueue(descriptor(1, length_for(0, 0), 100));
    enqueue(descriptor(2, length_for(3, 0), 200));
    for (int i = 1; i < 12; i++)
      enqueue(descriptor(2, 8, 200 + i));
    enqueue(descriptor(3, length_for(4, 0), 300));
    for (int i = 1; i < 24; i++)
      enqueue(descriptor(3, 256, 300 + i));
    enqueue(descriptor(4, 4 * (2048 + 5), 400));
    repeat (30) @(posedge clk);

    pull(1, first_pull);
    wait (dut.u_level1.count[3] == 12);
    @(negedge clk);
    if (!(dut.level2_draining && dut.occupied2[1] && dut.occupied0 == '0 && dut.occupied1[0] && dut.time_level1 == 0)) begin
      $display("LEVEL1 SERVE FAIL: state not reached, draining %0b, level 2 %h, level 0 %h, level 1 %h, V's level-1 bin %0d",
               dut.level2_draining, dut.occupied2, dut.occupied0, dut.occupied1, dut.time_level1);
      errors++;
    end
    fork
      pull(150, serve_pull);
      begin
        repeat (3) @(posedge clk);
        enqueue(descriptor(5, 29 * 256, 600));
      end
    join
    repeat (10) @(posedge clk);

    // every answer four cycles after its pull
    foreach (answer_cycles[i]) begin
      found = 0;
      foreach (pull_cycles[j])
        found |= (pull_cycles[j] + 4 == answer_cycles[i]);
      if (!found) begin
        $display("LEVEL1 SERVE FAIL: answer in cycle %0d with no pull in cycle %0d", answer_cycles[i], answer_cycles[i] - 4);
        errors++;
      end
    end
    found = 0;
    foreach (answer_cycles[i])
      found |= (answer_cycles[i] == serve_pull + 4);
    if (!found) begin
      $display("LEVEL1 SERVE FAIL: the pull in cycle %0d with level 1 occupied was answered empty", serve_pull);
      errors++;
    end

    expected = '{500, 100};
    for (int i = 0; i < 12; i++)
      expected.push_back(200 + i);
    for (int i = 0; i < 24; i++)
      expected.push_back(300 + i);
    expected.push_back(400);
    expected.push_back(600);
    foreach (answers[i])
      $display("answer %0d: handle %0d in cycle %0d", i, answers[i], answer_cycles[i]);
    same = (answers.size() == expected.size());
    foreach (expected[i])
      same &= (i < answers.size()) && (answers[i] == expected[i]);
    if (!same) begin
      $display("LEVEL1 SERVE FAIL: order, expected 500, 100, 200 to 211, 300 to 323, 400, 600");
      errors++;
    end
    if (dut.held_count != 0) begin
      $display("LEVEL1 SERVE FAIL: %0d descriptors left in the slice", dut.held_count);
      errors++;
    end
    if (errors == 0)
      $display("LEVEL1 SERVE PASS: level-1 serve answered in 4 cycles, V at the served bin, 40 handles in order");
    $finish;
  end

  initial begin
    #5000;
    $display("LEVEL1 SERVE FAIL: watchdog");
    $finish;
  end
endmodule
