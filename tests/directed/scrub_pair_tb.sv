`timescale 1ns/1ps
module scrub_pair_tb;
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

  localparam int WINDOW = 3000;

  int  sent = 0;
  int  received = 0;
  bit  counting = 1'b0;
  int  window_enqueued = 0;
  int  window_dequeued = 0;
  int  visits = 0;
  int  forced = 0;
  int  read_gap = 0;
  int  longest_gap = 0;
  int  errors = 0;
  bit  visited [512];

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
    end
  end

  // the scrub's reads and forced accesses inside the slice
  always @(posedge clk) begin
    if (counting) begin
      if (dut.u_enqueue.u_scrub.read_enable) begin
        visited[{dut.u_enqueue.u_scrub.bank, dut.u_enqueue.u_scrub.row}] = 1'b1;
        visits++;
        read_gap = 0;
      end else begin
        read_gap++;
        if (read_gap > longest_gap)
          longest_gap = read_gap;
      end
      if (dut.u_enqueue.u_scrub.read_forced || dut.u_enqueue.u_scrub.write_forced)
        forced++;
    end
  end

  // The enqueue would read bank 0 in every cycle but for the reuse of a descriptor two behind one of its flow, and
  // with V near 0 the scrub never takes a port by force. Only that reuse leaves the scrub the bank-0 ports it needs
  // to visit every flow within the window.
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

    begin
      int flows;
      flows = 0;
      foreach (visited[f])
        flows += visited[f];
      $display("FIGURE scrub_pair_flows_visited %0d", flows);
      $display("FIGURE scrub_pair_longest_read_gap %0d", longest_gap);
      if (flows != 512) begin
        $display("SCRUB PAIR FAIL: the scrub read %0d of 512 flows in %0d cycles (%0d reads, longest gap %0d cycles)",
                 flows, WINDOW, visits, longest_gap);
        errors++;
      end
    end
    if (forced != 0) begin
      $display("SCRUB PAIR FAIL: %0d forced scrub accesses with V below 2^45", forced);
      errors++;
    end
    if (window_enqueued < WINDOW || window_dequeued < WINDOW) begin
      $display("SCRUB PAIR FAIL: %0d enqueued and %0d dequeued in %0d cycles, the steady rate is one a cycle",
               window_enqueued, window_dequeued, WINDOW);
      errors++;
    end
    if (received != sent || dut.held_count != 0) begin
      $display("SCRUB PAIR FAIL: %0d sent, %0d returned, %0d left in the slice", sent, received, dut.held_count);
      errors++;
    end
    if (errors == 0)
      $display("SCRUB PAIR PASS: every flow read by the scrub in %0d cycles (%0d reads, longest gap %0d cycles) with two flows on one bank",
               WINDOW, visits, longest_gap);
    $finish;
  end

  initial begin
    #6000;
    $display("SCRUB PAIR FAIL: watchdog");
    $finish;
  end
endmodule
