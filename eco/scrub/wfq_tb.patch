--- a/tb/wfq_tb.sv
+++ b/tb/wfq_tb.sv
@@ -20,6 +20,8 @@
 
   // data-phase wait states: a core register access ends within 24 hclk cycles of its address phase
   localparam int AHB_WAIT_BOUND = 23;
+  // a weight access that finds its flow-state port free, against 15 or more for one that takes it by force
+  localparam int AHB_FREE_PORT_WAITS = 12;
   localparam int AHB_HANG = 400;
 
   localparam int STATE_NONE = 0;
@@ -252,6 +254,10 @@
   int window_deq [SLICES];
   int window_port [SLICES];
 
+  // cycles in which an input drives valid and its ready is low
+  bit ready_watch = 1'b0;
+  int ready_low [SLICES];
+
   // core-side pin state
   bit port_busy [SLICES];
   int port_handle [SLICES];
@@ -618,6 +624,8 @@
       if (!port_busy[i])
         ingress_desc[i] = {$urandom, $urandom};
       will_transfer[i] = port_busy[i] && (ingress_ready[i] === 1'b1);
+      if (ready_watch && port_busy[i] && ingress_ready[i] !== 1'b1)
+        ready_low[i]++;
     end
   end
 
@@ -1073,6 +1081,129 @@
       fail($sformatf("pull latency %0d cycles, above 5", latency_max));
   endtask
 
+  // Weight accesses to banks whose ports the enqueue leaves free, a write and its read-back for each slice and
+  // flow in the list. Each starts four hclk cycles after the last, when the previous handshake has returned to zero.
+  task automatic free_port_weights(string name, int probes [$], output int most);
+    most = 0;
+    foreach (probes[n]) begin
+      int s;
+      int f;
+      logic [15:0] weight;
+      string kind;
+      logic [31:0] read_data;
+      bit error;
+      int waits;
+      bit aborted;
+      s = probes[n] / FLOWS;
+      f = probes[n] % FLOWS;
+      weight = 16'(2 + n % 5);
+      for (int pass = 0; pass < 2; pass++) begin
+        kind = "read";
+        if (pass == 0)
+          kind = "write";
+        repeat (4) @(negedge hclk);
+        ahb_access(pass == 0, weight_address(s, f), {16'h0, weight}, 3'd2, read_data, error, waits, aborted);
+        if (aborted || error)
+          fail($sformatf("%s: AHB %s of WEIGHT[%0d][%0d]: %s", name, kind, s, f, aborted ? "aborted" : "ERROR response"));
+        else if (pass == 0)
+          weight_model[sf_index(s, f)] = weight;
+        else if (read_data !== {16'h0, weight})
+          fail($sformatf("%s: WEIGHT[%0d][%0d] reads %08h after a write of %04h", name, s, f, read_data, weight));
+        if (waits > most)
+          most = waits;
+        if (waits > AHB_FREE_PORT_WAITS)
+          fail($sformatf("%s: AHB %s of WEIGHT[%0d][%0d] took %0d wait states with its bank's port free, bound %0d",
+                         name, kind, s, f, waits, AHB_FREE_PORT_WAITS));
+      end
+    end
+  endtask
+
+  // Steady rate with the flows of each slice offered in a fixed turn. Every input sends frames of one length to its
+  // own slice under a permutation, with valid high in every cycle, at inverse weight 1 and GRAN 16, so that every
+  // tag stays in level 0. Each slice takes 100 descriptors with egress paused before every port pulls in every
+  // cycle. The weight accesses of the probe list are made within the window.
+  task automatic steady_in_turn(string name, int flows [$], int frame, int probes [$]);
+    int shift;
+    int fill;
+    int warm;
+    int length;
+    int start;
+    int enq;
+    int deq;
+    int low;
+    int most;
+    int probes_end;
+    int base_mig [SLICES];
+
+    shift = 3;
+    fill = 100;
+    warm = 300;
+    length = 2000;
+    snapshot(1'b1);
+    for (int s = 0; s < SLICES; s++)
+      base_mig[s] = snap_mig[s];
+
+    // enough frames for the fill, the warm-up and the window
+    for (int i = 0; i < SLICES; i++)
+      for (int n = 0; n < fill + warm + length + 100; n++) begin
+        int h;
+        h = register_descriptor((i + shift) % SLICES, flows[n % flows.size()], frame);
+        script[i].push_back(sent_desc[h]);
+      end
+
+    for (int i = 0; i < SLICES; i++)
+      ready_low[i] = 0;
+    pulls(0);
+    ready_watch = 1'b1;
+    script_mode = 1'b1;
+    start = cycle;
+    while (lowest_held() < fill && cycle - start < 1000)
+      @(negedge clk);
+    if (lowest_held() < fill)
+      fail($sformatf("%s: store not filled to %0d with egress paused, held per slice%s", name, fill,
+                     list_counts(held)));
+    pulls(1000);
+    wait_cycles(warm);
+    probes_end = cycle;
+    fork
+      measure(length);
+      begin
+        free_port_weights(name, probes, most);
+        probes_end = cycle;
+      end
+    join
+    ready_watch = 1'b0;
+    if (probes.size() > 0) begin
+      note($sformatf("%s: weights of %0d flows written and read back with their banks' ports free, longest access %0d wait states",
+                     name, probes.size(), most));
+      if (probes_end > window_end)
+        fail($sformatf("%s: weight accesses ended in cycle %0d, after the window", name, probes_end));
+    end
+
+    enq = lowest_permille(window_enq, length);
+    deq = lowest_permille(window_deq, length);
+    low = 0;
+    for (int i = 0; i < SLICES; i++)
+      low += ready_low[i];
+    note($sformatf("%s: window of %0d cycles, enqueued per slice%s, dequeued per slice%s", name, length,
+                   list_counts(window_enq), list_counts(window_deq)));
+    note($sformatf("%s: cycles with valid high and ready low per input%s", name, list_counts(ready_low)));
+    drain_all(4000);
+    script_mode = 1'b0;
+    snapshot(1'b1);
+    for (int s = 0; s < SLICES; s++)
+      if (snap_mig[s] != base_mig[s])
+        fail($sformatf("%s: MIG[%0d] moved by %0d, so a tag left the fine level", name, s, snap_mig[s] - base_mig[s]));
+
+    $display("FIGURE %s_enq_permille %0d", name, enq);
+    $display("FIGURE %s_deq_permille %0d", name, deq);
+    $display("FIGURE %s_ready_low_cycles %0d", name, low);
+    if (enq < 1000 || deq < 1000)
+      fail($sformatf("%s: steady rates %0d and %0d per mille, below 1000", name, enq, deq));
+    if (low > 0)
+      fail($sformatf("%s: ingress_ready low in %0d cycles with valid high", name, low));
+  endtask
+
   function automatic int lowest_held();
     int lowest;
     lowest = held[0];
@@ -1223,8 +1354,9 @@
     measure(2000);
     note($sformatf("one flow from ingress0 to slice 5: %0d transfers and %0d dequeues in 2000 cycles", window_port[0],
                    window_deq[5]));
-    // the scrub may hold the enqueue for one cycle after 16 cycles kept out of the flow's bank
-    if (window_port[0] < 2000 * 16 / 17)
+    // Each descriptor takes its weight and tag from the one ahead and skips the tag write, so the flow's bank stays
+    // free for the scrub and every cycle moves a descriptor.
+    if (window_port[0] != 2000)
       fail($sformatf("ingress0 streaming one flow to slice 5 moved %0d descriptors in 2000 cycles", window_port[0]));
     drain_all(3000);
 
@@ -1492,6 +1624,10 @@
   // all traffic on flow-state bank 0 while its weights are written
   task automatic run_onebank();
     int flows [3];
+    int order [$];
+    int none [$];
+    int turn [$];
+    int probes [$];
     flows = '{3, 64, 127};
     for (int i = 0; i < SLICES; i++)
       port_fixed(i, i, 0, 16, 64, 1518, 1000);
@@ -1507,9 +1643,9 @@
     wait_cycles(300);
     drain_all(4000);
 
-    // The enqueue reads and writes bank 0 of slice 0 in every cycle, from eight flows in turn. A scrub visit to
-    // bank 0 then waits 16 cycles and holds the enqueue for its read, and for its write of a tag behind V, while a
-    // visit to banks 1 to 3 finds both ports free and takes 3 cycles. Four visits last at most 28 cycles.
+    // The enqueue reads and writes bank 0 of slice 0 in every cycle, from eight flows in turn, and every idle flow
+    // of bank 0 is behind V once V leaves 0. A scrub visit to bank 0 then finds no free port, but V stays far below
+    // the 2^45 tag units at which the scrub takes a port by force, so every cycle moves a descriptor.
     ports_off();
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_ready();
@@ -1525,27 +1661,18 @@
     script_mode = 1'b1;
     // V leaves 0 within 300 cycles, so from then on every idle flow is behind V when the scrub reaches it
     wait_cycles(400);
+    ready_low[0] = 0;
+    ready_watch = 1'b1;
     measure(2000);
-    begin
-      int rounds;
-      int quiet_rows;
-      int most;
-      // each round of four visits holds the enqueue twice, except in the eight rows of the busy flows, whose tags
-      // stay ahead of V, and the top buffers a few transfers
-      rounds = 2000 / 28;
-      quiet_rows = 8;
-      most = 2000 - 2 * rounds + quiet_rows + 6;
-      note($sformatf("bank 0 busy in every cycle: ingress0 moved %0d descriptors in 2000 cycles, at most %0d expected",
-                     window_port[0], most));
-      if (window_port[0] > most)
-        fail($sformatf("ingress0 moved %0d descriptors in 2000 cycles with bank 0 busy, so the scrub held the enqueue fewer than %0d times",
-                       window_port[0], 2000 - most));
-    end
+    ready_watch = 1'b0;
+    note($sformatf("bank 0 busy in every cycle: ingress0 moved %0d descriptors in 2000 cycles, ready low in %0d",
+                   window_port[0], ready_low[0]));
+    if (window_port[0] != 2000 || ready_low[0] != 0)
+      fail($sformatf("ingress0 moved %0d descriptors in 2000 cycles with bank 0 busy and ready low in %0d, so the scrub held the enqueue",
+                     window_port[0], ready_low[0]));
     drain_all(4000);
 
-    // Busy flows now fill bank 0 of rows 16-31, 48-63, 80-95 and 112-127, and the bank-0 flows of the other
-    // rows stay idle behind V. Four visits last at most 28 cycles, so a window of 128 x 28 cycles holds at least
-    // 127 whole rows, 63 of them idle, and a visit to an idle row holds the enqueue for its write as well.
+    // busy flows in bank 0 of rows 16-31, 48-63, 80-95 and 112-127, idle flows behind V in the other rows
     ports_off();
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_ready();
@@ -1560,18 +1687,73 @@
     pull_permille[0] = 1000;
     // V leaves 0 after 16 rounds of the 64 flows
     wait_cycles(1400);
+    ready_low[0] = 0;
+    ready_watch = 1'b1;
     measure(128 * 28);
-    begin
-      int most;
-      most = 128 * 28 - (127 + 63) + 6;
-      note($sformatf("bank 0 busy in half of the rows: ingress0 moved %0d descriptors in %0d cycles, at most %0d expected",
-                     window_port[0], 128 * 28, most));
-      if (window_port[0] > most)
-        fail($sformatf("ingress0 moved %0d descriptors in %0d cycles with idle flows in half of the rows of bank 0, so the scrub held the enqueue fewer than %0d times",
-                       window_port[0], 128 * 28, 128 * 28 - most));
-    end
+    ready_watch = 1'b0;
+    note($sformatf("bank 0 busy in half of the rows: ingress0 moved %0d descriptors in %0d cycles, ready low in %0d",
+                   window_port[0], 128 * 28, ready_low[0]));
+    if (window_port[0] != 128 * 28 || ready_low[0] != 0)
+      fail($sformatf("ingress0 moved %0d descriptors in %0d cycles with idle flows in half of the rows of bank 0 and ready low in %0d, so the scrub held the enqueue",
+                     window_port[0], 128 * 28, ready_low[0]));
     drain_all(4000);
     script_mode = 1'b0;
+
+    // every slice at once, from weights of 1 again
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_ready();
+
+    // flows 0, 9 and 18 are all on flow-state bank 0 (flow bits 8:7)
+    steady_in_turn("steady_bank", '{0, 9, 18}, 64, none);
+
+    // every flow in order, so each flow-state bank in turn takes 128 flows
+    for (int f = 0; f < FLOWS; f++)
+      order.push_back(f);
+    steady_in_turn("steady_order", order, 64, none);
+
+    // Flows 0, 9 and 18 in turn keep both ports of bank 0 busy in every cycle, so a weight write to flow 100 of
+    // that bank must take its port by force to end within its bound.
+    for (int i = 0; i < SLICES; i++)
+      for (int n = 0; n < 1500; n++) begin
+        int h;
+        h = register_descriptor((i + 3) % SLICES, 9 * (n % 3), 64);
+        script[i].push_back(sent_desc[h]);
+      end
+    pulls(1000);
+    script_mode = 1'b1;
+    wait_cycles(100);
+    for (int s = 0; s < SLICES; s++)
+      set_weight(s, 100, 16'd3);
+    if (script[0].size() == 0)
+      fail("three flows in turn on bank 0 ended before the weight writes");
+    for (int s = 0; s < SLICES; s++)
+      check_weight(s, 100);
+    drain_all(4000);
+    script_mode = 1'b0;
+
+    // Flows 0 and 9 in turn on bank 0. Each descriptor reuses the weight and tag of the one two places ahead and
+    // skips its tag write, so both ports of bank 0 stay free, and a weight access to any bank of the slice is
+    // granted without the 16-cycle wait. 1,024-byte frames take V out of fine bin 0 in the warm-up, so that the
+    // scrub writes every idle flow it visits.
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_ready();
+    probes = '{100, 27, 64, 120, 200, 300, 400};
+    for (int s = 1; s < SLICES; s++)
+      probes.push_back(sf_index(s, 100));
+    steady_in_turn("steady_pair", '{0, 9}, 1024, probes);
+
+    // Flows 0, 9 and 18 in turn on bank 0 in bursts of 30 rounds, with one descriptor of flow 300 (bank 2) between
+    // bursts. The scrub gets bank 0's ports only in that gap, while banks 1 and 3 stay free for its visits and for
+    // the weight accesses.
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_ready();
+    for (int n = 0; n < 90; n++)
+      turn.push_back(9 * (n % 3));
+    turn.push_back(300);
+    probes = '{130, 140, 150, 160, 170, 180, 190, 200, 400, 450};
+    for (int s = 1; s < SLICES; s++)
+      probes.push_back(sf_index(s, 200));
+    steady_in_turn("steady_burst", turn, 1024, probes);
   endtask
 
   // each reset alone, swept across an AHB write
