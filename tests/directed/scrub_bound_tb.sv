`timescale 1ns/1ps
module scrub_bound_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] virtual_time = '0;
  logic [3:0]  read_busy = '0;
  logic [3:0]  write_busy = '0;
  logic [47:0] read_tag = '0;
  logic [1:0]  bank;
  logic [6:0]  row;
  logic        read_request;
  logic        read_enable;
  logic        read_forced;
  logic        write_request;
  logic        write_enable;
  logic        write_forced;
  logic [47:0] write_tag;

  // fastest V at G = 18, less than 2^33 in two cycles
  localparam logic [47:0] STEP = 48'hFFFF_FFFF;
  // 2^45 before the force, one step past it, one cycle for the registered flag and 9,728 cycles of forced visits
  localparam longint BOUND = (64'd1 << 45) + 64'd4866 * (64'd1 << 33);

  int  errors = 0;
  int  forced_count = 0;
  int  early_count = 0;
  int  unforced_count = 0;
  int  passes = 0;
  bit  moving = 1'b0;
  logic [47:0] tags [512];
  logic [7:0]  pass_time = '0;
  logic [7:0]  previous_pass_time = '0;
  longint      worst = 0;

  always #0.5 clk = ~clk;

  wfq_scrub dut (
    .clk(clk), .rst_n(rst_n), .enable(1'b1), .virtual_time(virtual_time),
    .enqueue_read_request(read_busy), .enqueue_write_request(write_busy), .read_blocked(4'd0), .write_blocked(4'd0),
    .enqueue_write(1'b0), .enqueue_write_flow(9'd0), .read_tag(read_tag),
    .bank(bank), .row(row), .read_request(read_request), .read_enable(read_enable), .read_forced(read_forced),
    .write_request(write_request), .write_enable(write_enable), .write_forced(write_forced), .write_tag(write_tag));

  function automatic longint behind(logic [47:0] tag);
    logic [47:0] distance;
    distance = virtual_time - tag;
    return longint'(distance);
  endfunction

  // flow-state tags, read with one cycle of latency like the macro
  always @(posedge clk) begin
    if (rst_n && read_enable) begin
      read_tag <= tags[{bank, row}];
      if (behind(tags[{bank, row}]) > worst)
        worst = behind(tags[{bank, row}]);
      if (behind(tags[{bank, row}]) >= BOUND) begin
        $display("SCRUB BOUND FAIL: flow %0d read %0d tag units behind V, bound %0d", {bank, row},
                 behind(tags[{bank, row}]), BOUND);
        errors++;
      end
      if (bank == 2'd0 && row == 7'd0) begin
        previous_pass_time <= pass_time;
        pass_time <= virtual_time[47:40];
        passes++;
      end
    end
    if (rst_n && write_enable)
      tags[{bank, row}] <= write_tag;
    if (rst_n && ((read_enable && read_busy[bank] && !read_forced) || (write_enable && write_busy[bank] && !write_forced)))
      unforced_count++;
    if (rst_n && (read_forced || write_forced)) begin
      forced_count++;
      if (8'(virtual_time[47:40] - previous_pass_time) < 8'd32)
        early_count++;
    end
    if (moving)
      virtual_time <= virtual_time + STEP;
  end

  initial begin
    for (int f = 0; f < 512; f++)
      tags[f] = '0;
    virtual_time = 48'd1 << 20;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // free ports: two passes raise every tag to V
    repeat (2 * 512 * 3 + 10) @(negedge clk);
    for (int f = 0; f < 512; f++)
      if (tags[f] !== virtual_time) begin
        $display("SCRUB BOUND FAIL: flow %0d holds %012h after two passes with free ports, V is %012h", f, tags[f],
                 virtual_time);
        errors++;
      end

    // Ports busy at random, bank by bank, with V moving far too slowly for a forced access. Every visit must wait
    // for the ports of its own bank, and every flow must be raised within the phase.
    passes = 0;
    begin
      logic [47:0] start_time;
      start_time = virtual_time;
      for (int n = 0; n < 8000; n++) begin
        @(negedge clk);
        read_busy = 4'($urandom);
        write_busy = 4'($urandom);
        virtual_time = virtual_time + (48'd1 << 24);
      end
      read_busy = '0;
      write_busy = '0;
      @(negedge clk);
      for (int f = 0; f < 512; f++)
        if (behind(tags[f]) > longint'(virtual_time - start_time)) begin
          $display("SCRUB BOUND FAIL: flow %0d holds %012h, not raised while ports were busy at random from V = %012h",
                   f, tags[f], start_time);
          errors++;
        end
      if (passes < 2 || forced_count != 0) begin
        $display("SCRUB BOUND FAIL: %0d passes and %0d forced accesses while ports were busy at random", passes,
                 forced_count);
        errors++;
      end
    end

    // With every port of every bank taken by the enqueue in every cycle the scrub moves only by force. With V
    // standing still it must wait for good, and with V at its fastest every tag must stay within the bound.
    read_busy = 4'b1111;
    write_busy = 4'b1111;
    forced_count = 0;
    repeat (4000) @(negedge clk);
    if (forced_count != 0) begin
      $display("SCRUB BOUND FAIL: %0d forced accesses in 4,000 cycles with V still", forced_count);
      errors++;
    end

    // busy ports, V at its fastest, past one wrap of V
    passes = 0;
    moving = 1'b1;
    repeat (80000) @(negedge clk);
    moving = 1'b0;
    for (int f = 0; f < 512; f++)
      if (behind(tags[f]) >= BOUND) begin
        $display("SCRUB BOUND FAIL: flow %0d ends %0d tag units behind V", f, behind(tags[f]));
        errors++;
      end
    if (early_count != 0) begin
      $display("SCRUB BOUND FAIL: %0d forced accesses before bits 47:40 of V moved by 32 since the previous pass began",
               early_count);
      errors++;
    end
    if (passes < 2 || forced_count == 0) begin
      $display("SCRUB BOUND FAIL: %0d passes and %0d forced accesses while V moved", passes, forced_count);
      errors++;
    end
    if (unforced_count != 0) begin
      $display("SCRUB BOUND FAIL: %0d unforced accesses to a port that the enqueue used", unforced_count);
      errors++;
    end

    $display("FIGURE scrub_bound_worst_behind %0d", worst);
    $display("FIGURE scrub_bound_passes %0d", passes);
    if (errors == 0)
      $display("SCRUB BOUND PASS: %0d passes, %0d forced accesses, worst tag %0d tag units behind V against %0d",
               passes, forced_count, worst, BOUND);
    $finish;
  end
endmodule
