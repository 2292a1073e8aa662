`timescale 1ns/1ps
module migrate_pair_tb;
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

  // flows
  localparam int EARLY  = 0;
  localparam int FAR    = 1;
  localparam int ANCHOR = 2;
  localparam int LIST   = 3;
  localparam int WINDOW = 400;

  // level-1 list: fillers for level-0 bin 8, y and x for bin 4, two single moves, then the window flow
  localparam int FILLERS    = 13;
  localparam int SINGLES    = 2;
  localparam int LIST_SIZE  = FILLERS + 2 + SINGLES + 1;
  localparam int WINDOW_RUN = 30;
  localparam int WINDOW_LAG = 20;
  localparam int PULL_LAG   = 3;
  localparam int PULL_RUN   = 40;

  int cycle = 0;
  int handle = 1;
  int fired = 0;
  int pairs = 0;
  int errors = 0;
  logic [9:0]  fired_node;
  logic [9:0]  list_node [LIST_SIZE];
  int          list_bin [LIST_SIZE];
  logic [9:0]  x_source = '1;
  logic        stepped = 1'b0;
  logic        x_read = 1'b0;
  logic        pulls_done = 1'b0;
  logic        ready_seen = 1'b0;
  logic [47:0] send_queue [$];
  logic [47:0] accepted [$];
  logic [47:0] delivered [$];

  always @(posedge clk) cycle <= cycle + 1;

  // The bench acts a little after the falling edge, so its inputs and queues never change beside a clock edge
  // or beside the falling-edge processes that read them.
  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  function automatic logic [47:0] descriptor(int flow, int length, int id);
    return {3'd0, 9'(flow), 14'(length), 22'(id)};
  endfunction

  // +record=FILE keeps every input event with its cycle, for the replay bench
  int record = 0;
  logic egress_pull_seen = 1'b0;

  task automatic note(int kind, logic [47:0] payload);
    if (record != 0)
      $fdisplay(record, "%h", {4'(kind), 28'(cycle), payload});
  endtask

  task automatic push(logic [47:0] value);
    note(1, value);
    send_queue.push_back(value);
  endtask

  always @(negedge clk) begin
    #0.2;
    if (egress_pull != egress_pull_seen)
      note(2, 48'(egress_pull));
    egress_pull_seen = egress_pull;
  end

  task automatic write_weight(int flow, int weight);
    step();
    note(3, {22'd0, 10'(flow), 16'(weight)});
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 10'(flow);
    cfg_wdata = 16'(weight);
    step();
    cfg_valid = 1'b0;
    while (!cfg_done) step();
  endtask

  // ingress driver, inputs change on the falling edge
  always @(negedge clk) begin
    if (ingress_valid && ready_seen) begin
      accepted.push_back(ingress_desc);
      void'(send_queue.pop_front());
    end
    if (send_queue.size() > 0) begin
      ingress_valid <= 1'b1;
      ingress_desc  <= send_queue[0];
    end else begin
      ingress_valid <= 1'b0;
    end
    ready_seen <= ingress_ready;
  end

  always @(negedge clk) begin
    if (dut.u_append.fire) begin
      fired++;
      fired_node = dut.u_append.push_node;
    end
    if (egress_valid)
      delivered.push_back(egress_desc);
    if (dut.step_level1)
      stepped <= 1'b1;
    if (dut.migrate_grant && (dut.migrate_node == x_source))
      x_read <= 1'b1;
  end

  function automatic int free_nodes(int bank);
    logic [255:0] bits;
    int count;
    case (bank)
      0: bits = dut.u_node_pool.g_bank[0].free;
      1: bits = dut.u_node_pool.g_bank[1].free;
      2: bits = dut.u_node_pool.g_bank[2].free;
      default: bits = dut.u_node_pool.g_bank[3].free;
    endcase
    count = 0;
    for (int i = 0; i < 256; i++)
      count += bits[i];
    return count;
  endfunction

  function automatic logic [1:0] spare_bank();
    return dut.u_node_pool.spare_node[9:8];
  endfunction

  task automatic settle();
    do step(); while (send_queue.size() > 0 || fired != accepted.size());
    repeat (3) step();
  endtask

  task automatic send(logic [47:0] value);
    push(value);
    settle();
  endtask

  task automatic pull_one();
    step();
    egress_pull <= 1'b1;
    step();
    egress_pull <= 1'b0;
    repeat (4) step();
  endtask

  // level-0 bin 0 only, so the anchor in bin 31 stays
  task automatic drain_early();
    while (dut.occupied0[0]) pull_one();
    repeat (4) step();
  endtask

  function automatic logic [47:0] early();
    return descriptor(EARLY, 1, handle++);
  endfunction

  function automatic logic [47:0] far();
    return descriptor(FAR, 16383, handle++);
  endfunction

  // two queued writes of one node met by a granted migration read
  for (genvar k = 0; k < 4; k++) begin : g_watch
    always @(negedge clk) begin
      if (dut.migrate_grant && (dut.migrate_node[9:8] == 2'(k))
          && ($countones(dut.u_store.g_bank[k].u_queue.entry_hit_b) > 1)) begin
        pairs++;
        $display("cycle %0d: migration read of node %h meets queued writes in entries %b, read pointer %0d, newest chosen %b",
                 cycle, dut.migrate_node, dut.u_store.g_bank[k].u_queue.entry_hit_b,
                 dut.u_store.g_bank[k].u_queue.read_pointer, dut.u_store.g_bank[k].u_queue.lookup_b_select);
      end
    end
  end

  initial begin
    string path;
    if ($value$plusargs("record=%s", path)) begin
      record = $fopen(path, "w");
      $fdisplay(record, "// input events of tests/directed/migrate_pair_tb.sv, written by tests/directed/migrate_pair.sh --record");
      $fdisplay(record, "// kind (1 ingress descriptor, 2 pull level, 3 weight write), cycle, payload");
    end
    repeat (4) step();
    rst_n = 1'b1;
    wait (dut.slice_ready && dut.u_enqueue.init_done);
    repeat (4) step();

    write_weight(FAR, 65535);
    write_weight(ANCHOR, 256);
    write_weight(WINDOW, 256);
    for (int i = 0; i < LIST_SIZE - 1; i++)
      write_weight(LIST + i, 256);

    // anchor in level-0 bin 31, so V stays in level-1 bin 0 while the store fills
    send(descriptor(ANCHOR, 31 * 256 + 16, handle++));

    // Spares rotate over the banks. The far flow takes every bank-1 spare and the early flow every other one.
    // The early descriptors are pulled again, so bank 1 fills while the other banks stay nearly free.
    while (free_nodes(1) > LIST_SIZE + 8) begin
      int bank;
      bank = spare_bank();
      for (int i = 0; i < 16; i++)
        push(((bank + i) % 4 == 1) ? far() : early());
      settle();
      drain_early();
    end
    $display("cycle %0d: free nodes by bank %0d %0d %0d %0d", cycle, free_nodes(0), free_nodes(1), free_nodes(2),
             free_nodes(3));

    // level-1 bin 1: each entry is stored in the spare taken by the one before, so a bank-1 spare is waited for
    for (int i = 0; i < FILLERS; i++)
      list_bin[i] = 8;
    list_bin[FILLERS]     = 4;
    list_bin[FILLERS + 1] = 4;
    for (int i = 0; i < SINGLES; i++)
      list_bin[FILLERS + 2 + i] = 20 + 2 * i;
    list_bin[LIST_SIZE - 1] = 30;

    for (int i = 0; i < LIST_SIZE; i++) begin
      logic [47:0] value;
      if (i == LIST_SIZE - 2) begin
        // the window flow's entry goes outside bank 1, and bank 1 is left without a free node
        while (spare_bank() == 2'd1 || free_nodes(1) != 0 || dut.u_node_pool.candidate_valid[1])
          send((spare_bank() == 2'd1) ? far() : early());
      end else if (i < LIST_SIZE - 2) begin
        while (spare_bank() != 2'd1)
          send(early());
      end
      if (i == LIST_SIZE - 1)
        value = descriptor(WINDOW, 8192 + 30 * 256 + 16, handle++);
      else
        value = descriptor(LIST + i, 8192 + list_bin[i] * 256 + 16, handle++);
      send(value);
      list_node[i] = fired_node;
      drain_early();
    end

    // an inverse weight of 0 keeps every later tag of the window flow at level-0 bin 30 of level-1 bin 1
    write_weight(WINDOW, 0);
    x_source = list_node[FILLERS + 1];
    $display("cycle %0d: level-1 bin 1 holds %0d entries, y in node %h, x in node %h, free nodes by bank %0d %0d %0d %0d",
             cycle, LIST_SIZE, list_node[FILLERS], list_node[FILLERS + 1], free_nodes(0), free_nodes(1),
             free_nodes(2), free_nodes(3));

    // the anchor leaves, V steps into level-1 bin 1 and the engine drains it
    pull_one();
    wait (stepped);
    repeat (WINDOW_LAG) step();
    for (int i = 0; i < WINDOW_RUN; i++)
      push(descriptor(WINDOW, 1, handle++));
    wait (pulls_done);

    // every descriptor leaves once, unchanged and in its flow's order
    for (int i = 0; i < 20000 && delivered.size() < accepted.size(); i++) begin
      step();
      egress_pull <= 1'b1;
    end
    step();
    egress_pull <= 1'b0;
    repeat (10) step();
    check();
    if (record != 0)
      $fclose(record);
    $finish;
  end

  // Pulls start as the engine reads x's node. The dequeue then reads y and x from level-0 bin 4 and the fillers
  // of bin 8, which keeps bank 1 busy while x's node is freed, taken again for the window flow and written.
  initial begin
    wait (x_read);
    repeat (PULL_LAG) step();
    for (int i = 0; i < PULL_RUN; i++) begin
      egress_pull <= 1'b1;
      step();
    end
    egress_pull <= 1'b0;
    pulls_done = 1'b1;
  end

  task automatic check();
    logic [47:0] sent [4096];
    int          times [4096];
    int          last [512];
    logic [47:0] value;
    int          flow;
    int          id;
    for (int i = 0; i < 4096; i++)
      times[i] = -1;
    for (int i = 0; i < 512; i++)
      last[i] = 0;
    foreach (accepted[i]) begin
      value = accepted[i];
      id    = value[21:0];
      sent[id]  = value;
      times[id] = 0;
    end
    foreach (delivered[i]) begin
      value = delivered[i];
      flow  = value[44:36];
      id    = value[21:0];
      if (id >= 4096 || times[id] < 0 || sent[id] != value) begin
        if (errors < 10) $display("descriptor %h was never sent", value);
        errors++;
      end else begin
        if (times[id] != 0) begin
          if (errors < 10) $display("descriptor %h delivered twice", value);
          errors++;
        end
        times[id]++;
        if (id < last[flow]) begin
          if (errors < 10) $display("flow %0d: handle %0d after handle %0d", flow, id, last[flow]);
          errors++;
        end
        last[flow] = id;
      end
    end
    foreach (accepted[i]) begin
      value = accepted[i];
      id    = value[21:0];
      if (times[id] == 0) begin
        if (errors < 10) $display("descriptor %h never delivered", value);
        errors++;
      end
    end
    if (delivered.size() != accepted.size()) begin
      $display("%0d descriptors accepted, %0d delivered", accepted.size(), delivered.size());
      errors++;
    end
    if (pairs == 0) begin
      $display("MIGRATE PAIR FAIL: no migration read met two queued writes of its node");
    end else if (errors != 0) begin
      $display("MIGRATE PAIR FAIL: answers, %0d errors in %0d descriptors", errors, accepted.size());
    end else begin
      $display("MIGRATE PAIR PASS: %0d descriptors delivered once, unchanged and in flow order, %0d paired reads",
               accepted.size(), pairs);
    end
  endtask

  initial begin
    #200000;
    $display("MIGRATE PAIR FAIL: watchdog at cycle %0d, %0d of %0d delivered", cycle, delivered.size(), accepted.size());
    $finish;
  end
endmodule
