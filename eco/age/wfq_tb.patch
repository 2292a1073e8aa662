--- a/tb/wfq_tb.sv
+++ b/tb/wfq_tb.sv
@@ -1354,8 +1354,8 @@
     measure(2000);
     note($sformatf("one flow from ingress0 to slice 5: %0d transfers and %0d dequeues in 2000 cycles", window_port[0],
                    window_deq[5]));
-    // Each descriptor takes its weight and tag from the one ahead and skips the tag write, so the flow's bank stays
-    // free for the scrub and every cycle moves a descriptor.
+    // Each descriptor takes its weight and tag from the one ahead and skips the tag write, so every cycle moves a
+    // descriptor.
     if (window_port[0] != 2000)
       fail($sformatf("ingress0 streaming one flow to slice 5 moved %0d descriptors in 2000 cycles", window_port[0]));
     drain_all(3000);
@@ -1644,8 +1644,8 @@
     drain_all(4000);
 
     // The enqueue reads and writes bank 0 of slice 0 in every cycle, from eight flows in turn, and every idle flow
-    // of bank 0 is behind V once V leaves 0. A scrub visit to bank 0 then finds no free port, but V stays far below
-    // the 2^45 tag units at which the scrub takes a port by force, so every cycle moves a descriptor.
+    // of bank 0 is behind V once V leaves 0. Stale last tags take no flow-state port, so every cycle moves a
+    // descriptor.
     ports_off();
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_ready();
@@ -1659,7 +1659,7 @@
     pulls(0);
     pull_permille[0] = 1000;
     script_mode = 1'b1;
-    // V leaves 0 within 300 cycles, so from then on every idle flow is behind V when the scrub reaches it
+    // V leaves 0 within 300 cycles, so from then on every idle flow is behind V
     wait_cycles(400);
     ready_low[0] = 0;
     ready_watch = 1'b1;
@@ -1668,7 +1668,7 @@
     note($sformatf("bank 0 busy in every cycle: ingress0 moved %0d descriptors in 2000 cycles, ready low in %0d",
                    window_port[0], ready_low[0]));
     if (window_port[0] != 2000 || ready_low[0] != 0)
-      fail($sformatf("ingress0 moved %0d descriptors in 2000 cycles with bank 0 busy and ready low in %0d, so the scrub held the enqueue",
+      fail($sformatf("ingress0 moved %0d descriptors in 2000 cycles with bank 0 busy and ready low in %0d, so the enqueue was held",
                      window_port[0], ready_low[0]));
     drain_all(4000);
 
@@ -1694,7 +1694,7 @@
     note($sformatf("bank 0 busy in half of the rows: ingress0 moved %0d descriptors in %0d cycles, ready low in %0d",
                    window_port[0], 128 * 28, ready_low[0]));
     if (window_port[0] != 128 * 28 || ready_low[0] != 0)
-      fail($sformatf("ingress0 moved %0d descriptors in %0d cycles with idle flows in half of the rows of bank 0 and ready low in %0d, so the scrub held the enqueue",
+      fail($sformatf("ingress0 moved %0d descriptors in %0d cycles with idle flows in half of the rows of bank 0 and ready low in %0d, so the enqueue was held",
                      window_port[0], 128 * 28, ready_low[0]));
     drain_all(4000);
     script_mode = 1'b0;
@@ -1733,8 +1733,7 @@
 
     // Flows 0 and 9 in turn on bank 0. Each descriptor reuses the weight and tag of the one two places ahead and
     // skips its tag write, so both ports of bank 0 stay free, and a weight access to any bank of the slice is
-    // granted without the 16-cycle wait. 1,024-byte frames take V out of fine bin 0 in the warm-up, so that the
-    // scrub writes every idle flow it visits.
+    // granted without the 16-cycle wait. 1,024-byte frames take V out of fine bin 0 in the warm-up.
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_ready();
     probes = '{100, 27, 64, 120, 200, 300, 400};
@@ -1743,8 +1742,7 @@
     steady_in_turn("steady_pair", '{0, 9}, 1024, probes);
 
     // Flows 0, 9 and 18 in turn on bank 0 in bursts of 30 rounds, with one descriptor of flow 300 (bank 2) between
-    // bursts. The scrub gets bank 0's ports only in that gap, while banks 1 and 3 stay free for its visits and for
-    // the weight accesses.
+    // bursts, while banks 1 and 3 stay free for the weight accesses.
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_ready();
     for (int n = 0; n < 90; n++)
