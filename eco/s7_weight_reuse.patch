--- a/rtl/wfq_enqueue.sv
+++ b/rtl/wfq_enqueue.sv
@@ -199,6 +199,7 @@
 
   // read skipped when the next older descriptor has the same flow
   logic chain_blocked;
+  logic chain2_blocked;
   logic port_chain;
   logic port_chain2;
   logic port_read;
@@ -207,7 +208,7 @@
   // Two flows in turn on one flow-state bank would otherwise read and write it in every cycle and leave the scrub
   // only its forced accesses, so a descriptor two behind one of its flow skips the read as well.
   assign port_chain = stage1_valid && port_follows && !chain_blocked;
-  assign port_chain2 = stage2_valid && port_follows2 && !port_chain && !chain_blocked;
+  assign port_chain2 = stage2_valid && port_follows2 && !port_chain && !chain2_blocked;
   assign port_read = port_valid && !port_chain && !port_chain2;
 
   // tag write skipped when one of the two next younger descriptors of the flow writes a newer tag
@@ -494,14 +495,18 @@
     end
   end
 
-  // a weight write makes the next descriptor read its own word
+  // A descriptor that leaves c0 in or before a weight write's grant cycle holds the old weight. The next one to
+  // leave c0 therefore reads its word, and the one after it may reuse only from one place ahead.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       chain_blocked <= 1'b0;
+      chain2_blocked <= 1'b0;
     end else if (config_write_grant) begin
       chain_blocked <= 1'b1;
+      chain2_blocked <= 1'b1;
     end else if (port_valid && advance) begin
       chain_blocked <= 1'b0;
+      chain2_blocked <= chain_blocked;
     end
   end
 
