module search;
  logic clk = 0;
  logic rst_n = 0;
  logic ingress_valid = 0;
  logic ingress_ready;
  logic [47:0] ingress_desc = 0;
  logic egress_pull = 0;
  logic egress_valid;
  logic [47:0] egress_desc;
  logic cfg_valid = 0, cfg_write = 0;
  logic [9:0] cfg_addr = 0;
  logic [15:0] cfg_wdata = 0;
  logic cfg_done, cfg_error;
  logic [15:0] cfg_rdata;
  logic stat_enq, stat_deq, stat_mig;
  logic [3:0] scan_out;

  wfq_slice u_slice (
    .clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out,
    .ingress_valid, .ingress_ready, .ingress_desc, .egress_pull, .egress_valid, .egress_desc,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_error, .cfg_rdata,
    .stat_enq, .stat_deq, .stat_mig
  );

  always #1 clk = ~clk;

  longint cycle = 0;
  int enq = 0, deq = 0, mig = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    enq <= enq + stat_enq;
    deq <= deq + stat_deq;
    mig <= mig + stat_mig;
  end

  // monitors
  int dup [4];
  int dupread_b [4];
  int dupread_a [4];
  int m30 = 0;
  int m30_data = 0;
  `define Q(k) u_slice.u_store.g_bank[k].u_queue
  function automatic logic [3:0] mutant_select(logic [3:0] hit, logic [3:0][1:0] age, logic [3:0] good);
    return good | {hit[3] && !(hit[2] && (age[2] > age[3])), 3'b000};
  endfunction
  int kinds [string];
  generate for (genvar k = 0; k < 4; k++) begin : g_mon
    string kind [4];
    string akind, mkind;
    always @(posedge clk) begin
      mkind = u_slice.u_migrate.move_level2[0] ? "M1" : "M0";
      akind = u_slice.u_append.rule4 ? "A0" : ((u_slice.u_append.rule3 || u_slice.u_append.rule5) ? "A1" : "A2");
      if (`Q(k).first_push) kind[`Q(k).write_pointer] = mkind;
      if (`Q(k).second_push) kind[2'(`Q(k).write_pointer + 2'(`Q(k).first_push))] = akind;
    end
    always @(posedge clk) if (rst_n) begin
      int n;
      logic same;
      same = 0;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (`Q(k).entry_valid[i] && `Q(k).entry_valid[j] && `Q(k).current_addr[i] == `Q(k).current_addr[j]) begin
            string pair;
            pair = (`Q(k).entry_age[i] < `Q(k).entry_age[j]) ? {kind[i], ">", kind[j]} : {kind[j], ">", kind[i]};
            if (!same) kinds[pair]++;
            same = 1;
          end
      if (same) begin
        if (dup[k] < 5) $display("DUP bank %0d cycle %0d count %0d rp %0d addr %h", k, cycle, `Q(k).count, `Q(k).read_pointer, `Q(k).current_addr);
        dup[k]++;
      end
      if (u_slice.u_store.migrate_grant && u_slice.u_store.migrate_node[9:8] == 2'(k) && $countones(`Q(k).entry_hit_b) > 1) begin
        $display("DUPREAD_B bank %0d cycle %0d node %h hits %b rp %0d", k, cycle, u_slice.u_store.migrate_node, `Q(k).entry_hit_b, `Q(k).read_pointer);
        dupread_b[k]++;
      end
      if (u_slice.u_store.dequeue_read && u_slice.u_store.dequeue_node[9:8] == 2'(k) && $countones(`Q(k).entry_hit_a) > 1) begin
        $display("DUPREAD_A bank %0d cycle %0d node %h hits %b", k, cycle, u_slice.u_store.dequeue_node, `Q(k).entry_hit_a);
        dupread_a[k]++;
      end
      if (k == 1 && u_slice.u_store.migrate_grant && u_slice.u_store.migrate_node[9:8] == 2'd1) begin
        logic [3:0] good, bad;
        good = `Q(1).lookup_b_select;
        bad = mutant_select(`Q(1).entry_hit_b, `Q(1).entry_age, good);
        if (good != bad) begin
          logic [63:0] wg, wb;
          wg = 0; wb = 0;
          for (int i = 0; i < 4; i++) begin
            if (good[i]) wg |= `Q(1).current_data[i];
            if (bad[i]) wb |= `Q(1).current_data[i];
          end
          $display("M30 cycle %0d node %h good %b bad %b words differ %0d", cycle, u_slice.u_store.migrate_node, good, bad, wg != wb);
          m30++;
          if (wg != wb) m30_data++;
        end
      end
    end
  end endgenerate

  // stimulus
  int seed, mode, cycles, flows, weight_max, len_max, in_pct, pull_on, pull_off, burst;
  task automatic cfg(input logic [9:0] a, input logic [15:0] d);
    @(negedge clk);
    cfg_valid = 1; cfg_write = 1; cfg_addr = a; cfg_wdata = d;
    @(negedge clk);
    cfg_valid = 0;
    while (!cfg_done) @(negedge clk);
  endtask

  int rr = 0;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("flows=%d", flows)) flows = 4;
    if (!$value$plusargs("wmax=%d", weight_max)) weight_max = 4096;
    if (!$value$plusargs("lmax=%d", len_max)) len_max = 16383;
    if (!$value$plusargs("in=%d", in_pct)) in_pct = 100;
    if (!$value$plusargs("on=%d", pull_on)) pull_on = 50;
    if (!$value$plusargs("off=%d", pull_off)) pull_off = 50;
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst_n = 1;
    wait (u_slice.slice_ready && u_slice.u_enqueue.init_done);
    repeat (20) @(negedge clk);
    if (mode == 2) begin
      for (int f = 0; f < 4; f++)
        cfg(10'(f), (f == 1) ? 16'($urandom_range(1, weight_max)) : 16'hffff);
    end else if (mode == 3) begin
      for (int f = 0; f < 4; f++)
        cfg(10'(f), (f == 1) ? 16'($urandom_range(1, weight_max)) : 16'($urandom_range(256, 65535)));
    end else begin
      for (int f = 0; f < flows; f++)
        cfg(10'(f), 16'($urandom_range(1, weight_max)));
    end
    repeat (10) @(negedge clk);
    fork
      forever begin
        @(negedge clk);
        if (!ingress_valid || ingress_ready) begin
          ingress_valid = ($urandom_range(0, 99) < in_pct);
          if (mode == 3) begin
            rr = (rr + 1) % 4;
            ingress_desc = {3'd0, 9'(rr), (rr == 1) ? 14'($urandom_range(1, len_max)) : 14'($urandom_range(1, 16383)), 22'($urandom)};
          end else if (mode == 2) begin
            rr = (rr + 1) % 4;
            ingress_desc = {3'd0, 9'(rr), (rr == 1) ? 14'($urandom_range(1, len_max)) : 14'h3fff, 22'($urandom)};
          end else begin
            rr = (mode == 1) ? (rr + 1) % flows : $urandom_range(0, flows - 1);
            ingress_desc = {3'd0, 9'(rr), 14'($urandom_range(1, len_max)), 22'($urandom)};
          end
        end
      end
      forever begin
        int n;
        n = $urandom_range(1, pull_on);
        repeat (n) begin @(negedge clk); egress_pull = 1; end
        n = $urandom_range(1, pull_off);
        repeat (n) begin @(negedge clk); egress_pull = 0; end
      end
    join_none
    repeat (cycles) @(negedge clk);
    $display("SUMMARY seed %0d dup %0d %0d %0d %0d dupread_b %0d %0d %0d %0d dupread_a %0d %0d %0d %0d m30 %0d m30_data %0d held %0d cycles %0d enq %0d deq %0d mig %0d",
             seed, dup[0], dup[1], dup[2], dup[3], dupread_b[0], dupread_b[1], dupread_b[2], dupread_b[3],
             dupread_a[0], dupread_a[1], dupread_a[2], dupread_a[3], m30, m30_data, u_slice.held_count, cycle, enq, deq, mig);
    foreach (kinds[s]) $display("KIND %s %0d", s, kinds[s]);
    $finish;
  end
endmodule
