`timescale 1ns/1ps
module bank_pair_tb;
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

  localparam int WINDOW = 2000;

  int  sent = 0;
  int  received = 0;
  bit  counting = 1'b0;
  int  window_enqueued = 0;
  int  window_dequeued = 0;
  int  errors = 0;
  int  last_handle[2] = '{-1, -1};
  bit  seen [4096];

  always #0.5 clk = ~clk;

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  // flows 1 and 2 in turn, both on flow-state bank 0, 32 tag units each, so every tag stays in fine bin 0
  function automatic logic [47:0] descriptor(int handle);
    return {3'd0, 9'(1 + handle % 2), 14'd32, 22'(handle)};
  endfunction

  always @(posedge clk) begin
    if (ingress_valid && ingress_ready) begin
      sent <= sent + 1;
      ingress_desc <= descriptor(sent + 1);
      if (counting)
        window_enqueued <= window_enqueued + 1;
    end
    if (egress_valid) begin
      received <= received + 1;
      if (counting)
        window_dequeued <= window_dequeued + 1;
      if (seen[egress_desc[11:0]]) begin
        $display("BANK PAIR FAIL: handle %0d returned twice", egress_desc[21:0]);
        errors++;
      end
      seen[egress_desc[11:0]] = 1'b1;
      if (int'(egress_desc[21:0]) <= last_handle[egress_desc[36]]) begin
        $display("BANK PAIR FAIL: flow %0d handle %0d after %0d", egress_desc[44:36], egress_desc[21:0],
                 last_handle[egress_desc[36]]);
        errors++;
      end
      last_handle[egress_desc[36]] = int'(egress_desc[21:0]);
    end
  end

  // A backlog of 16 is built with egress paused, then both ports run at one descriptor a cycle for 2,200 cycles. A
  // descriptor two behind one of its flow takes the weight and tag from the pipeline, so bank 0 stays free for the
  // scrub and the pipeline is never held.
  initial begin
    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    @(negedge clk);
    ingress_desc  = descriptor(0);
    ingress_valid = 1'b1;
    wait (sent == 16);
    @(negedge clk);
    egress_pull = 1'b1;
    repeat (200) @(negedge clk);
    counting = 1'b1;
    repeat (WINDOW) @(negedge clk);
    counting = 1'b0;
    egress_pull = 1'b0;
    ingress_valid = 1'b0;
    repeat (10) @(negedge clk);
    repeat (40) begin
      egress_pull = 1'b1;
      @(negedge clk);
      egress_pull = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (10) @(negedge clk);

    $display("FIGURE bank_pair_enq_permille %0d", window_enqueued * 1000 / WINDOW);
    $display("FIGURE bank_pair_deq_permille %0d", window_dequeued * 1000 / WINDOW);
    if (window_enqueued < WINDOW || window_dequeued < WINDOW) begin
      $display("BANK PAIR FAIL: %0d enqueued and %0d dequeued in %0d cycles, the steady rate is one a cycle",
               window_enqueued, window_dequeued, WINDOW);
      errors++;
    end
    if (received != sent || dut.held_count != 0) begin
      $display("BANK PAIR FAIL: %0d sent, %0d returned, %0d left in the slice", sent, received, dut.held_count);
      errors++;
    end
    if (errors == 0)
      $display("BANK PAIR PASS: %0d descriptors of two flows on one bank, one a cycle each way, each once in order", sent);
    $finish;
  end

  initial begin
    #4000;
    $display("BANK PAIR FAIL: watchdog");
    $finish;
  end
endmodule
