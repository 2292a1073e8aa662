--- a/rtl/wfq_scrub.sv
+++ b/rtl/wfq_scrub.sv
@@ -36,12 +36,20 @@
   logic        read_grant;
   logic        write_grant;
   logic        behind;
+  logic        time_moved;
+
+  // bits 47:40 of V at the first read of this pass and of the pass before
+  logic [7:0]  pass_time;
+  logic [7:0]  previous_pass_time;
 
   // flows in order bank 0..3 of one row, then the next row
   assign bank = flow[1:0];
   assign row = flow[8:2];
 
-  assign forced = kept_out[4];
+  // A visit takes a port by force only once V has moved 2^45 since the previous pass began, which costs steady
+  // traffic a few cycles in 10^5. Counting from the previous pass covers a flow visited early in one pass and late
+  // in the next, so every last tag is still raised before it falls 2^47 behind V.
+  assign forced = kept_out[4] && time_moved;
 
   assign written_now = enqueue_write && (enqueue_write_flow == {bank, row});
 
@@ -67,13 +75,19 @@
       flow <= 9'd0;
       kept_out <= 5'd0;
       written <= 1'b0;
+      pass_time <= 8'd0;
+      previous_pass_time <= 8'd0;
     end else if (enable) begin
       case (state)
         READ: begin
           if (read_grant) begin
             state <= CHECK;
             written <= written_now;
-          end else if (!forced) begin
+            if (flow == 9'd0) begin
+              previous_pass_time <= pass_time;
+              pass_time <= virtual_time[47:40];
+            end
+          end else if (!kept_out[4]) begin
             kept_out <= kept_out + 5'd1;
           end
         end
@@ -95,7 +109,7 @@
             state <= READ;
             flow <= flow + 9'd1;
             kept_out <= 5'd0;
-          end else if (!forced) begin
+          end else if (!kept_out[4]) begin
             kept_out <= kept_out + 5'd1;
           end
         end
@@ -103,4 +117,13 @@
     end
   end
 
+  // registered to keep the subtract off the stall
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      time_moved <= 1'b0;
+    end else begin
+      time_moved <= 8'(virtual_time[47:40] - previous_pass_time) >= 8'd32;
+    end
+  end
+
 endmodule
