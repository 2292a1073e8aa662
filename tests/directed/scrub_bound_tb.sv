`timescale 1ns/1ps
module scrub_bound_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] virtual_time = '0;
  logic [3:0]  read_busy = '0;
  logic [3:0]  write_busy = '0;
  logic [3:0]  read_blocked;
  logic [3:0]  write_blocked;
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
  // as BOUND with a weight access ahead of every visit, 10,240 cycles a pass
  localparam longint WEIGHT_BOUND = (64'd1 << 45) + 64'd5122 * (64'd1 << 33);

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
  longint      bound = BOUND;
  longint      weight_worst = 0;
  int          cycle = 0;
  bit          due = 1'b0;
  int          collisions = 0;

  // visits and passes that start with the force due
  logic [8:0]  visit_flow = '0;
  int          visit_cycles = 0;
  bit          visit_due = 1'b0;
  int          longest_visit = 0;
  int          pass_start = 0;
  bit          pass_due = 1'b0;
  int          longest_pass = 0;

  // weight accesses
  int          weight_mode = 0;
  bit          aim_read = 1'b1;
  logic        weight_valid = 1'b0;
  logic        weight_write = 1'b0;
  logic [8:0]  weight_flow = '0;
  logic        weight_pending = 1'b0;
  logic [4:0]  weight_kept_out = '0;
  logic        weight_forced;
  logic [1:0]  weight_bank;
  logic        weight_read_grant;
  logic        weight_write_grant;
  int          next_weight = 0;
  int          weight_count = 0;
  int          read_taken = 0;
  int          write_taken = 0;

  always #0.5 clk = ~clk;

  wfq_scrub dut (
    .clk(clk), .rst_n(rst_n), .enable(1'b1), .virtual_time(virtual_time),
    .enqueue_read_request(read_busy), .enqueue_write_request(write_busy), .read_blocked(read_blocked),
    .write_blocked(write_blocked),
    .enqueue_write(1'b0), .enqueue_write_flow(9'd0), .read_tag(read_tag),
    .bank(bank), .row(row), .read_request(read_request), .read_enable(read_enable), .read_forced(read_forced),
    .write_request(write_request), .write_enable(write_enable), .write_forced(write_forced), .write_tag(write_tag));

  function automatic longint behind(logic [47:0] tag);
    logic [47:0] distance;
    distance = virtual_time - tag;
    return longint'(distance);
  endfunction

  // Weight accesses are arbitrated as in the enqueue: a request waits for a free port of its bank and takes it by
  // force after 16 cycles kept out, ahead of a forced scrub access in the same cycle.
  assign weight_forced = weight_kept_out[4];
  assign weight_bank = weight_flow[8:7];
  assign weight_read_grant = weight_pending && !weight_write
    && (weight_forced || (!read_busy[weight_bank] && !(read_request && bank == weight_bank)));
  assign weight_write_grant = weight_pending && weight_write
    && (weight_forced || (!write_busy[weight_bank] && !(write_request && bank == weight_bank)));

  always_comb begin
    read_blocked = '0;
    write_blocked = '0;
    read_blocked[weight_bank] = weight_read_grant && weight_forced;
    write_blocked[weight_bank] = weight_write_grant && weight_forced;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
      weight_kept_out <= '0;
    end else if (weight_valid) begin
      weight_pending <= 1'b1;
      weight_kept_out <= '0;
    end else if (weight_read_grant || weight_write_grant) begin
      weight_pending <= 1'b0;
      next_weight <= cycle + (weight_write ? 18 : 19);
      weight_count++;
    end else if (weight_pending && !weight_forced) begin
      weight_kept_out <= weight_kept_out + 5'd1;
    end
  end

  // The crossing carries one access at a time and its next cfg_valid comes no sooner than 17 cycles after the
  // previous cfg_done (2 cycles of reply and acknowledge, the handshake's 5 hclk cycles at 400 MHz and 4 cycles of
  // request at 850 MHz), so a slice sees a forced weight access at most once in 35 cycles.
  always @(negedge clk) begin
    weight_valid = 1'b0;
    if (weight_mode != 0 && rst_n && !weight_pending && cycle >= next_weight) begin
      if (weight_mode == 1) begin
        weight_valid = 1'b1;
        weight_write = 1'($urandom);
        weight_flow = 9'($urandom);
      end else if (aim_read && write_enable && write_forced) begin
        weight_valid = 1'b1;
        weight_write = 1'b0;
        weight_flow = {bank + 2'd1, 7'($urandom)};
      end else if (!aim_read && due && visit_cycles == 1 && {bank, row} == visit_flow) begin
        weight_valid = 1'b1;
        weight_write = 1'b1;
        weight_flow = {bank, 7'($urandom)};
      end
      if (weight_valid && weight_mode == 2)
        aim_read = !aim_read;
    end
  end

  // flow-state tags, read with one cycle of latency like the macro
  always @(posedge clk) begin
    if (rst_n && read_enable) begin
      read_tag <= tags[{bank, row}];
      if (behind(tags[{bank, row}]) > worst)
        worst = behind(tags[{bank, row}]);
      if (weight_mode != 0 && behind(tags[{bank, row}]) > weight_worst)
        weight_worst = behind(tags[{bank, row}]);
      if (behind(tags[{bank, row}]) >= bound) begin
        $display("SCRUB BOUND FAIL: flow %0d read %0d tag units behind V, bound %0d", {bank, row},
                 behind(tags[{bank, row}]), bound);
        errors++;
      end
      if (bank == 2'd0 && row == 7'd0) begin
        previous_pass_time <= pass_time;
        pass_time <= virtual_time[47:40];
        passes++;
        if (pass_due && cycle - pass_start > longest_pass)
          longest_pass = cycle - pass_start;
        pass_start <= cycle;
        pass_due <= due;
      end
    end
    if (rst_n && ((read_enable && read_blocked[bank]) || (write_enable && write_blocked[bank]))) begin
      $display("SCRUB BOUND FAIL: flow %0d used a port that a forced weight access took in cycle %0d", {bank, row},
               cycle);
      collisions++;
      errors++;
    end
    if (rst_n && read_request && read_blocked[bank])
      read_taken++;
    if (rst_n && write_request && write_blocked[bank])
      write_taken++;
    if (rst_n) begin
      if ({bank, row} != visit_flow) begin
        if (visit_due && visit_cycles > longest_visit)
          longest_visit = visit_cycles;
        visit_flow <= {bank, row};
        visit_cycles <= 1;
        visit_due <= due;
      end else begin
        visit_cycles <= visit_cycles + 1;
      end
    end
    due <= rst_n && 8'(virtual_time[47:40] - previous_pass_time) >= 8'd32;
    cycle++;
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
    if (longest_visit > 19 || longest_pass > 512 * 19) begin
      $display("SCRUB BOUND FAIL: a forced visit took %0d cycles and a pass %0d without weight accesses",
               longest_visit, longest_pass);
      errors++;
    end
    $display("FIGURE scrub_bound_passes %0d", passes);

    // Busy ports and V at its fastest, with weight accesses at their fastest rate, first at random and then each
    // timed to be forced in the cycle of the next forced scrub read or write of its bank. Each round starts as the
    // phases above do, with passes ended at free ports and a visit held with V still, so that the flow read last
    // before the hold is read again only after 2^45 and a full forced pass.
    passes = 0;
    forced_count = 0;
    early_count = 0;
    unforced_count = 0;
    bound = WEIGHT_BOUND;
    for (int round = 1; round <= 2; round++) begin
      weight_mode = 1;
      for (int n = 0; n < 12000; n++) begin
        @(negedge clk);
        read_busy = 4'($urandom);
        write_busy = 4'($urandom);
        virtual_time = virtual_time + (48'd1 << 24);
      end
      read_busy = 4'b1111;
      write_busy = 4'b1111;
      weight_mode = 0;
      repeat (2000) @(negedge clk);
      weight_mode = round;
      moving = 1'b1;
      repeat (40000) @(negedge clk);
      weight_mode = 0;
      moving = 1'b0;
      repeat (40) @(negedge clk);
    end
    for (int f = 0; f < 512; f++)
      if (behind(tags[f]) >= WEIGHT_BOUND) begin
        $display("SCRUB BOUND FAIL: flow %0d ends %0d tag units behind V with weight accesses", f, behind(tags[f]));
        errors++;
      end
    if (passes < 2 || forced_count == 0 || early_count != 0 || unforced_count != 0) begin
      $display("SCRUB BOUND FAIL: %0d passes, %0d forced, %0d early and %0d unforced accesses with weight accesses",
               passes, forced_count, early_count, unforced_count);
      errors++;
    end
    if (read_taken == 0 || write_taken == 0) begin
      $display("SCRUB BOUND FAIL: weight accesses went ahead of the scrub %0d times on the read port and %0d on the write port",
               read_taken, write_taken);
      errors++;
    end
    if (longest_visit > 20 || longest_pass > 512 * 20) begin
      $display("SCRUB BOUND FAIL: a forced visit took %0d cycles and a pass %0d with weight accesses", longest_visit,
               longest_pass);
      errors++;
    end

    $display("FIGURE scrub_bound_worst_behind %0d", worst);
    $display("FIGURE scrub_bound_weight_worst_behind %0d", weight_worst);
    $display("FIGURE scrub_bound_longest_visit %0d", longest_visit);
    $display("FIGURE scrub_bound_longest_pass %0d", longest_pass);
    $display("FIGURE scrub_bound_weight_passes %0d", passes);
    $display("FIGURE scrub_bound_weight_accesses %0d", weight_count);
    $display("FIGURE scrub_bound_weight_taken %0d read, %0d write", read_taken, write_taken);
    if (errors == 0)
      $display("SCRUB BOUND PASS: %0d passes, %0d forced accesses, worst tag %0d tag units behind V against %0d, %0d-cycle visits",
               passes, forced_count, worst, WEIGHT_BOUND, longest_visit);
    $finish;
  end
endmodule
