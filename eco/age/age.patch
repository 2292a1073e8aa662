--- a/rtl/wfq_append.sv
+++ b/rtl/wfq_append.sv
@@ -47,7 +47,7 @@
 );
 
   localparam int unsigned BIN_BITS    = $clog2(BINS);
-  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
+  // legal G: one maximum increment fits the level-2 window
   localparam int unsigned GRAN_MIN    = 31 - 3 * BIN_BITS;
   localparam int unsigned COARSE_BITS = 48 - GRAN_MIN - 2 * BIN_BITS;
   localparam int unsigned OFFSET_SHIFT = (BIN_BITS > 6) ? BIN_BITS - 6 : 0;
--- a/rtl/wfq_enqueue.sv
+++ b/rtl/wfq_enqueue.sv
@@ -34,7 +34,7 @@
 
   localparam int unsigned BIN_BITS = $clog2(BINS);
   localparam int unsigned ADMISSION_LIMIT = 1024 - 3 * BINS;
-  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
+  // legal G: one maximum increment fits the level-2 window
   localparam int unsigned GRAN_MIN = 31 - 3 * BIN_BITS;
   localparam int unsigned GRAN_MAX = GRAN_MIN + 2;
   localparam logic [63:0] TAG_MASK = {16'h0000, {48{1'b1}}};
@@ -124,6 +124,7 @@
   logic        stage1_chain;
   logic        stage1_chain2;
   logic        stage1_forward;
+  logic        stage1_aged;
   logic [47:0] stage1_forward_tag;
   logic [15:0] stage1_hold_weight;
   logic [47:0] stage1_hold_tag;
@@ -205,8 +206,8 @@
   logic port_read;
   logic stage3_write;
 
-  // Two flows in turn on one flow-state bank would otherwise read and write it in every cycle and leave the scrub
-  // only its forced accesses, so a descriptor two behind one of its flow skips the read as well.
+  // A descriptor two behind one of its flow skips the read as well, so two flows in turn on one flow-state bank leave
+  // its read port free for weight accesses.
   assign port_chain = stage1_valid && port_follows && !chain_blocked;
   assign port_chain2 = stage2_valid && port_follows2 && !port_chain && !chain2_blocked;
   assign port_read = port_valid && !port_chain && !port_chain2;
@@ -217,6 +218,43 @@
 
   assign stage3_write = stage3_valid && !stage2_follows && !stage1_follows2;
 
+  // Flow ages. Each flow counts the times that V has entered a new multiple of 2^45 since the cycle of its last tag
+  // write, up to two (00, 01, 11); a write or reset sets 00. Every tag is at most 2^33 ahead of V when written, so a
+  // last tag of age two lies behind V, and the read takes V in its place (stage 1). A younger one lies at most 2^47
+  // behind V at stage 3 unless V enters three more multiples between the read and stage 3, and the signed comparison
+  // there reads it right. No flow-state port is used, so no enqueue cycle is lost to stale tags.
+  logic         time_bit_q;
+  logic         crossed;
+  logic         age_write;
+  logic [511:0] age_low;
+  logic [511:0] age_high;
+  logic         port_aged;
+
+  // V moves less than 2^45 in a cycle, so bit 45 changes exactly when V enters a new multiple
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      time_bit_q <= 1'b0;
+    end else begin
+      time_bit_q <= time_q[45];
+    end
+  end
+
+  assign crossed = time_q[45] ^ time_bit_q;
+  assign age_write = stage3_write && advance;
+
+  for (genvar f = 0; f < 512; f++) begin : g_age
+    logic kept;
+
+    assign kept = rst_n && !(age_write && (stage3_flow == 9'(f)));
+
+    always_ff @(posedge clk) begin
+      age_low[f] <= kept && (crossed || age_low[f]);
+      age_high[f] <= kept && (crossed ? age_low[f] : age_high[f]);
+    end
+  end
+
+  assign port_aged = age_high[port_flow];
+
   // stage 1: flow-state data, multiply stage 1
   logic [63:0] stage1_word;
   logic [15:0] stage1_weight;
@@ -225,7 +263,9 @@
   assign stage1_word = bank_read_data[stage1_flow[8:7]];
   assign stage1_weight = stage1_chain ? stage2_weight
     : (stage1_chain2 ? stage3_weight : (stage1_fresh ? stage1_word[63:48] : stage1_hold_weight));
-  assign stage1_last = stage1_forward ? stage1_forward_tag : (stage1_fresh ? stage1_word[47:0] : stage1_hold_tag);
+  // a last tag of age two lies behind V, and V stands in for it
+  assign stage1_last = stage1_forward ? stage1_forward_tag
+    : (stage1_fresh ? (stage1_aged ? time_q : stage1_word[47:0]) : stage1_hold_tag);
 
   wfq_multiply u_multiply (
     .clk     (clk),
@@ -244,9 +284,11 @@
       stage1_chain <= 1'b0;
       stage1_chain2 <= 1'b0;
       stage1_forward <= 1'b0;
+      stage1_aged <= 1'b0;
     end else if (advance) begin
       stage1_valid <= port_valid;
       stage1_fresh <= port_read;
+      stage1_aged <= port_aged;
       stage1_chain <= port_chain;
       stage1_chain2 <= port_chain2;
       stage1_forward <= stage3_valid && (stage3_flow == port_flow);
@@ -393,26 +435,13 @@
   logic [3:0]  enqueue_write_request;
   logic [3:0]  config_read_forced;
   logic [3:0]  config_write_forced;
-  logic [1:0]  scrub_bank;
-  logic [6:0]  scrub_row;
-  logic        scrub_read_request;
-  logic        scrub_read_enable;
-  logic        scrub_read_forced;
-  logic        scrub_write_request;
-  logic        scrub_write_enable;
-  logic        scrub_write_forced;
-  logic [47:0] scrub_write_tag;
 
   assign config_forced = config_kept_out[4];
   assign config_weight = config_pending && slice_ready && !config_addr[9];
   assign config_bank = config_addr[8:7];
 
-  assign config_read_grant = config_weight && !config_write
-    && (config_forced
-        || (!enqueue_read_request[config_bank] && !(scrub_read_request && scrub_bank == config_bank)));
-  assign config_write_grant = config_weight && config_write
-    && (config_forced
-        || (!enqueue_write_request[config_bank] && !(scrub_write_request && scrub_bank == config_bank)));
+  assign config_read_grant = config_weight && !config_write && (config_forced || !enqueue_read_request[config_bank]);
+  assign config_write_grant = config_weight && config_write && (config_forced || !enqueue_write_request[config_bank]);
 
   assign pipeline_empty = !port_valid && !spare_valid && !stage1_valid && !stage2_valid && !stage3_valid
     && !tag_valid && !spill_valid;
@@ -518,38 +547,12 @@
     assign config_write_forced[b] = config_write_grant && config_forced && (config_bank == b);
   end
 
-  // scrub, told of a pending tag write even while stalled, because that write will follow
-  wfq_scrub u_scrub (
-    .clk                   (clk),
-    .rst_n                 (rst_n),
-    .enable                (init_done),
-    .virtual_time          (time_q),
-    .enqueue_read_request  (enqueue_read_request),
-    .enqueue_write_request (enqueue_write_request),
-    .read_blocked          (config_read_forced),
-    .write_blocked         (config_write_forced),
-    .enqueue_write         (stage3_write),
-    .enqueue_write_flow    (stage3_flow),
-    .read_tag              (bank_read_data[scrub_bank][47:0]),
-    .bank                  (scrub_bank),
-    .row                   (scrub_row),
-    .read_request          (scrub_read_request),
-    .read_enable           (scrub_read_enable),
-    .read_forced           (scrub_read_forced),
-    .write_request         (scrub_write_request),
-    .write_enable          (scrub_write_enable),
-    .write_forced          (scrub_write_forced),
-    .write_tag             (scrub_write_tag)
-  );
-
-  // a forced access that meets the enqueue on its bank holds the pipeline
+  // a forced weight access that meets the enqueue on its bank holds the pipeline
   logic read_conflict;
   logic write_conflict;
 
-  assign read_conflict = port_read
-    && (config_read_forced[port_flow[8:7]] || (scrub_read_forced && scrub_bank == port_flow[8:7]));
-  assign write_conflict = stage3_write
-    && (config_write_forced[stage3_flow[8:7]] || (scrub_write_forced && scrub_bank == stage3_flow[8:7]));
+  assign read_conflict = port_read && config_read_forced[port_flow[8:7]];
+  assign write_conflict = stage3_write && config_write_forced[stage3_flow[8:7]];
 
   assign advance = init_done && !spill_valid && !read_conflict && !write_conflict;
 
@@ -558,9 +561,6 @@
   logic [3:0] enqueue_write;
   logic [3:0] config_read_port;
   logic [3:0] config_write_port;
-  logic [3:0] scrub_read_port;
-  logic [3:0] scrub_write_port;
-  logic [3:0] tag_select;
   logic       initialising;
   logic [6:0] init_row;
   logic [6:0] port_row;
@@ -578,24 +578,14 @@
     assign enqueue_write[b] = enqueue_write_request[b] && advance;
     assign config_read_port[b] = config_read_grant && (config_bank == b);
     assign config_write_port[b] = config_write_grant && (config_bank == b);
-    assign scrub_read_port[b] = scrub_read_enable && (scrub_bank == b);
-    assign scrub_write_port[b] = scrub_write_enable && (scrub_bank == b);
-
-    assign bank_read_enable[b] = enqueue_read[b] || config_read_port[b] || scrub_read_port[b];
-    assign bank_read_addr[b] = enqueue_read[b] ? port_row : (config_read_port[b] ? config_row : scrub_row);
+    assign bank_read_enable[b] = enqueue_read[b] || config_read_port[b];
+    assign bank_read_addr[b] = enqueue_read[b] ? port_row : config_row;
 
-    assign bank_write_enable[b] = initialising || enqueue_write[b] || config_write_port[b] || scrub_write_port[b];
+    assign bank_write_enable[b] = initialising || enqueue_write[b] || config_write_port[b];
 
-    // data and address are steered by the request, not by advance, to keep the stall off the tag path
-    assign tag_select[b] = enqueue_write_request[b] && !(scrub_write_forced && scrub_bank == b);
-
-    assign bank_write_addr[b] = !init_done ? init_row
-      : config_write_port[b] ? config_row
-      : tag_select[b] ? stage3_row
-      : scrub_row;
-    assign bank_write_data[b] = !init_done ? {16'd1, 48'd0}
-      : tag_select[b] ? {config_data, tag_next}
-      : {config_data, scrub_write_tag};
+    // the mask keeps a weight write off the tag bits and a tag write off the weight bits
+    assign bank_write_addr[b] = !init_done ? init_row : (config_write_port[b] ? config_row : stage3_row);
+    assign bank_write_data[b] = !init_done ? {16'd1, 48'd0} : {config_data, tag_next};
     assign bank_write_mask[b] = !init_done ? {64{1'b1}}
       : config_write_port[b] ? WEIGHT_MASK
       : TAG_MASK;
--- a/rtl/wfq_time.sv
+++ b/rtl/wfq_time.sv
@@ -35,7 +35,7 @@
 );
 
   localparam int unsigned BIN_BITS    = $clog2(BINS);
-  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
+  // legal G: one maximum increment fits the level-2 window
   localparam int unsigned GRAN_MIN    = 31 - 3 * BIN_BITS;
   localparam int unsigned COARSE_BITS = 48 - GRAN_MIN - 2 * BIN_BITS;
 
--- a/rtl/wfq_scrub.sv
+++ /dev/null
@@ -1,129 +0,0 @@
-module wfq_scrub (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        enable,
-  input  logic [47:0] virtual_time,
-  input  logic [3:0]  enqueue_read_request,
-  input  logic [3:0]  enqueue_write_request,
-  input  logic [3:0]  read_blocked,
-  input  logic [3:0]  write_blocked,
-  input  logic        enqueue_write,
-  input  logic [8:0]  enqueue_write_flow,
-  input  logic [47:0] read_tag,
-  output logic [1:0]  bank,
-  output logic [6:0]  row,
-  output logic        read_request,
-  output logic        read_enable,
-  output logic        read_forced,
-  output logic        write_request,
-  output logic        write_enable,
-  output logic        write_forced,
-  output logic [47:0] write_tag
-);
-
-  typedef enum logic [1:0] {
-    READ,
-    CHECK,
-    WRITE
-  } state_t;
-
-  state_t      state;
-  logic [8:0]  flow;
-  logic [4:0]  kept_out;
-  logic        forced;
-  logic        written;
-  logic        written_now;
-  logic        read_grant;
-  logic        write_grant;
-  logic        behind;
-  logic        time_moved;
-
-  // bits 47:40 of V at the first read of this pass and of the pass before
-  logic [7:0]  pass_time;
-  logic [7:0]  previous_pass_time;
-
-  // flows in order bank 0..3 of one row, then the next row
-  assign bank = flow[1:0];
-  assign row = flow[8:2];
-
-  // A visit takes a port by force only once V has moved 2^45 since the previous pass began, which costs steady
-  // traffic a few cycles in 10^5. Counting from the previous pass covers a flow visited early in one pass and late
-  // in the next, so every last tag is still raised before it falls 2^47 behind V.
-  assign forced = kept_out[4] && time_moved;
-
-  assign written_now = enqueue_write && (enqueue_write_flow == {bank, row});
-
-  assign read_request = enable && (state == READ);
-  assign write_request = enable && (state == WRITE);
-
-  assign read_grant = !read_blocked[bank] && (forced || !enqueue_read_request[bank]);
-  assign write_grant = !write_blocked[bank] && (forced || !enqueue_write_request[bank]);
-
-  assign read_enable = read_request && read_grant;
-  assign read_forced = read_enable && forced;
-
-  // an enqueue write to this flow since the read makes the scrub write stale
-  assign write_enable = write_request && write_grant && !written;
-  assign write_forced = write_enable && forced;
-
-  // signed 48-bit difference below zero
-  assign behind = ((read_tag - virtual_time) >> 47) != 48'd0;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      state <= READ;
-      flow <= 9'd0;
-      kept_out <= 5'd0;
-      written <= 1'b0;
-      pass_time <= 8'd0;
-      previous_pass_time <= 8'd0;
-    end else if (enable) begin
-      case (state)
-        READ: begin
-          if (read_grant) begin
-            state <= CHECK;
-            written <= written_now;
-            if (flow == 9'd0) begin
-              previous_pass_time <= pass_time;
-              pass_time <= virtual_time[47:40];
-            end
-          end else if (!kept_out[4]) begin
-            kept_out <= kept_out + 5'd1;
-          end
-        end
-
-        CHECK: begin
-          write_tag <= virtual_time;
-          if (behind && !written && !written_now) begin
-            state <= WRITE;
-          end else begin
-            state <= READ;
-            flow <= flow + 9'd1;
-            kept_out <= 5'd0;
-          end
-          written <= written || written_now;
-        end
-
-        default: begin
-          if (written || written_now || write_grant) begin
-            state <= READ;
-            flow <= flow + 9'd1;
-            kept_out <= 5'd0;
-          end else if (!kept_out[4]) begin
-            kept_out <= kept_out + 5'd1;
-          end
-        end
-      endcase
-    end
-  end
-
-  // registered to keep the subtract off the stall
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      time_moved <= 1'b0;
-    end else begin
-      time_moved <= 8'(virtual_time[47:40] - previous_pass_time) >= 8'd32;
-    end
-  end
-
-endmodule
