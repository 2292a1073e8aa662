`timescale 1ns/1ps
module age_pair_tb;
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

  // A weight access that finds its port free ends in 3 cycles, one kept out 16 cycles in 19 or more.
  localparam int FREE_PORT_CYCLES = 8;

  int  sent = 0;
  int  received = 0;
  bit  counting = 1'b0;
  int  window_enqueued = 0;
  int  window_dequeued = 0;
  int  ready_low = 0;
  int  accesses = 0;
  int  slowest = 0;
  int  errors = 0;

  always #0.5 clk = ~clk;

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  // flows 1 and 2 in turn, both on flow-state bank 0, 32 bytes each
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
    if (counting && ingress_valid && !ingress_ready)
      ready_low <= ready_low + 1;
    if (egress_valid) begin
      received <= received + 1;
      if (counting)
        window_dequeued <= window_dequeued + 1;
    end
  end

  // one weight access, timed from its request to cfg_done
  task automatic access(bit write, int flow, int data);
    int cycles;
    string kind;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 10'(flow);
    cfg_wdata = 16'(data);
    @(negedge clk);
    cfg_valid = 1'b0;
    cycles = 1;
    while (!cfg_done && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    accesses++;
    if (cycles > slowest)
      slowest = cycles;
    kind = "read";
    if (write)
      kind = "write";
    if (cycles > FREE_PORT_CYCLES) begin
      $display("AGE PAIR FAIL: weight %s of flow %0d took %0d cycles with its port left free, bound %0d", kind, flow,
               cycles, FREE_PORT_CYCLES);
      errors++;
    end
    if (!write && cfg_rdata !== 16'(data)) begin
      $display("AGE PAIR FAIL: weight of flow %0d reads %04h, %04h written", flow, cfg_rdata, data);
      errors++;
    end
  endtask

  // The enqueue would read bank 0 in every cycle but for the reuse of a descriptor two behind one of its flow, and
  // would write it in every cycle but for the skipped writes. Only that reuse leaves the read port to the weight
  // reads, which must then end without the 16-cycle wait and without holding the enqueue. The writes to flows 1
  // and 2 block the reuse for the next descriptors, and it must start again after them.
  initial begin
    int probes [10];
    probes = '{100, 3, 64, 1, 127, 2, 200, 300, 1, 400};

    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    @(negedge clk);
    ingress_desc = descriptor(0);
    ingress_valid = 1'b1;
    egress_pull = 1'b1;
    repeat (100) @(negedge clk);
    counting = 1'b1;
    fork
      repeat (WINDOW) @(negedge clk);
      foreach (probes[n]) begin
        repeat (40) @(negedge clk);
        access(1'b1, probes[n], 2 + n);
        repeat (20) @(negedge clk);
        access(1'b0, probes[n], 2 + n);
        access(1'b0, probes[n], 2 + n);
      end
    join
    counting = 1'b0;
    ingress_valid = 1'b0;
    repeat (40) @(negedge clk);
    egress_pull = 1'b0;

    $display("FIGURE age_pair_accesses %0d", accesses);
    $display("FIGURE age_pair_slowest_access_cycles %0d", slowest);
    $display("FIGURE age_pair_ready_low_cycles %0d", ready_low);
    if (window_enqueued < WINDOW || window_dequeued < WINDOW || ready_low != 0) begin
      $display("AGE PAIR FAIL: %0d enqueued and %0d dequeued in %0d cycles with ready low in %0d, the steady rate is one a cycle",
               window_enqueued, window_dequeued, WINDOW, ready_low);
      errors++;
    end
    if (received != sent) begin
      $display("AGE PAIR FAIL: %0d sent, %0d returned", sent, received);
      errors++;
    end
    if (errors == 0)
      $display("AGE PAIR PASS: %0d weight accesses beside two flows in turn on one bank, slowest %0d cycles, no enqueue cycle lost",
               accesses, slowest);
    $finish;
  end

  initial begin
    #8000;
    $display("AGE PAIR FAIL: watchdog");
    $finish;
  end
endmodule
