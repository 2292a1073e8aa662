`timescale 1ns/1ps
module age_bank_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [47:0] ingress_desc = '0;
  logic        tag_valid;
  logic [47:0] tag_desc;
  logic [47:0] tag_value;
  logic [47:0] virtual_time = '0;
  logic [2:0]  gran_select;
  logic        init_done;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_done;
  logic        cfg_error;
  logic [15:0] cfg_rdata;
  logic        stat_enq;

  always #0.5 clk = ~clk;

  wfq_enqueue #(.BINS(32), .HELD_BITS(10)) dut (
    .clk(clk), .rst_n(rst_n), .ingress_valid(ingress_valid), .ingress_ready(ingress_ready),
    .ingress_desc(ingress_desc), .tag_valid(tag_valid), .tag_desc(tag_desc), .tag_value(tag_value),
    .tag_ready(1'b1), .virtual_time(virtual_time), .held_count(10'd0), .core_empty(1'b1), .core_init_done(1'b1),
    .gran_select(gran_select), .init_done(init_done), .cfg_valid(cfg_valid), .cfg_write(cfg_write),
    .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq));

  localparam int GRAN = 18;
  localparam logic [63:0] MULTIPLE = 64'd1 << 45;
  // fastest V at G = 18, less than 2^33 in two cycles
  localparam logic [63:0] FAST = 64'd1 << 32;

  // every flow on flow-state bank 0 (flow bits 8:7)
  int          busy [3] = '{0, 9, 18};
  int          heavy [2] = '{27, 36};
  int          near [4] = '{45, 54, 63, 72};
  int          filler [4] = '{1, 2, 3, 4};
  localparam int IDLE_COUNT = 24;

  // Idle flows come back after about 600 to 150,000 cycles, that is after V has moved by up to 1.7 x 2^48, so that
  // their last tags lie behind V by every amount from less than 2^45 to more than one and a half wraps.
  int          periods [6] = '{600, 14000, 30000, 60000, 100000, 150000};

  // V and the last tags of the reference, without wrap
  logic [63:0] time_now = '0;
  logic [63:0] time_before = '0;
  logic [63:0] last_tag [512];
  int          weight [512];

  logic [47:0] sent [$];
  int          handle = 0;
  int          slot = 0;
  int          errors = 0;
  int          cycle = 0;

  // lost cycles and tags
  bit          watching = 1'b0;
  int          offered = 0;
  int          ready_low = 0;
  int          tag_gaps = 0;
  int          run_length = 0;
  int          tags_checked = 0;
  int          misreads = 0;
  int          crossings = 0;
  int          wraps = 0;

  // reads of a flow whose last descriptor is more than three places back, by distance of V past its last tag
  localparam int BANDS = 7;
  int          band_count [BANDS];
  string       band_name [BANDS] = '{"ahead_of_v", "behind_0_to_2^45", "behind_2^45_to_2^46", "behind_2^46_to_2^47",
                                     "behind_2^47_to_2^48", "behind_2^48_to_2^48+2^47", "behind_2^48+2^47_or_more"};
  int          last_place [512];

  // idle flows of bank 0
  int          idle_flow [IDLE_COUNT];
  int          idle_period [IDLE_COUNT];
  int          idle_due [IDLE_COUNT];
  int          filler_turn = 0;
  int          near_turn = 0;

  function automatic logic [47:0] descriptor(int flow, int length);
    return {3'd0, 9'(flow), 14'(length), 22'(handle)};
  endfunction

  function automatic logic [63:0] window_end(logic [63:0] time_value);
    return (((time_value >> (GRAN + 10)) + 64'd32) << (GRAN + 10)) - 64'd1;
  endfunction

  function automatic int band(logic [63:0] time_value, logic [63:0] last);
    logic [63:0] distance;
    if (last > time_value)
      return 0;
    distance = time_value - last;
    if (distance < MULTIPLE)
      return 1;
    if (distance < 2 * MULTIPLE)
      return 2;
    if (distance < 4 * MULTIPLE)
      return 3;
    if (distance < 8 * MULTIPLE)
      return 4;
    if (distance < 12 * MULTIPLE)
      return 5;
    return 6;
  endfunction

  // The tag leaving in this cycle was formed with V as driven two cycles before, and its flow's previous tag.
  task automatic check_tag();
    logic [47:0] expected_desc;
    logic [63:0] increment;
    logic [63:0] finish;
    int          flow;
    if (!tag_valid) begin
      if (watching && run_length > 4)
        tag_gaps++;
      return;
    end
    if (sent.size() == 0) begin
      $display("AGE BANK FAIL: tag %012h for %012h with no descriptor outstanding", tag_value, tag_desc);
      errors++;
      return;
    end
    expected_desc = sent.pop_front();
    flow = int'(expected_desc[44:36]);
    if (tag_desc !== expected_desc) begin
      $display("AGE BANK FAIL: descriptor %012h out where %012h was due", tag_desc, expected_desc);
      errors++;
      return;
    end
    increment = 64'(expected_desc[35:22]) * 64'(weight[flow]);
    finish = (last_tag[flow] > time_before ? last_tag[flow] : time_before) + increment;
    if (finish > window_end(time_before))
      finish = window_end(time_before);
    if (last_place[flow] < tags_checked - 3)
      band_count[band(time_before, last_tag[flow])]++;
    if (tag_value !== finish[47:0]) begin
      if (misreads < 10)
        $display("AGE BANK FAIL: flow %0d tag %012h, expected %012h (V %0d, last tag %0d, increment %0d, cycle %0d)",
                 flow, tag_value, finish[47:0], time_before, last_tag[flow], increment, cycle);
      misreads++;
    end
    last_tag[flow] = finish;
    last_place[flow] = tags_checked;
    tags_checked++;
  endtask

  // one cycle: the tag of the last edge, then V and the offer for the next edge
  task automatic tick(bit offer, int flow, int length, logic [63:0] time_step);
    logic [63:0] moved;
    @(negedge clk);
    cycle++;
    check_tag();
    time_before = time_now;
    moved = time_now + time_step;
    if (moved[45] != time_now[45])
      crossings++;
    if (moved[48] != time_now[48])
      wraps++;
    time_now = moved;
    virtual_time = time_now[47:0];
    ingress_valid = offer;
    if (offer)
      ingress_desc = descriptor(flow, length);
  endtask

  // Offer one descriptor and hold it until it is taken. Every cycle in which it waits is a lost cycle.
  task automatic offer(int flow, int length, logic [63:0] time_step);
    tick(1'b1, flow, length, time_step);
    offered++;
    while (ingress_ready !== 1'b1) begin
      ready_low++;
      run_length = 0;
      tick(1'b1, flow, length, 64'd0);
    end
    run_length++;
    sent.push_back(ingress_desc);
    handle++;
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      tick(1'b0, 0, 0, 64'd0);
      run_length = 0;
    end
  endtask

  task automatic write_config(int address, int data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'(address);
    cfg_wdata = 16'(data);
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!cfg_done) @(negedge clk);
    if (cfg_error) begin
      $display("AGE BANK FAIL: write of %04h to %03h refused", data, address);
      errors++;
    end
  endtask

  task automatic set_weight(int flow, int value);
    write_config(flow, value);
    weight[flow] = value;
  endtask

  // random step of the fastest V, from 2^31 up to 2^32
  function automatic logic [63:0] fast_step();
    return (FAST >> 1) + 64'($urandom) % (FAST >> 1);
  endfunction

  // the idle flow that is most overdue, else a filler flow
  function automatic int next_idle();
    int chosen;
    chosen = -1;
    for (int i = 0; i < IDLE_COUNT; i++)
      if (idle_due[i] <= cycle && (chosen < 0 || idle_due[i] < idle_due[chosen]))
        chosen = i;
    if (chosen < 0) begin
      filler_turn = (filler_turn + 1) % 4;
      return filler[filler_turn];
    end
    idle_due[chosen] = cycle + idle_period[chosen];
    return idle_flow[chosen];
  endfunction

  initial begin
    for (int f = 0; f < 512; f++) begin
      last_tag[f] = '0;
      weight[f] = 1;
      last_place[f] = -100;
    end
    for (int b = 0; b < BANDS; b++)
      band_count[b] = 0;
    for (int i = 0; i < IDLE_COUNT; i++) begin
      idle_flow[i] = i < 12 ? 80 + i : 100 + i - 12;
      idle_period[i] = periods[i % 6];
      idle_due[i] = 40 * i;
    end

    // release at the falling edge, so that every register leaves reset at the same rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) @(negedge clk);
    repeat (4) @(negedge clk);

    write_config(10'h200, GRAN);
    if (gran_select !== 3'b100) begin
      $display("AGE BANK FAIL: GRAN %0d not taken, select %03b", GRAN, gran_select);
      errors++;
    end
    foreach (busy[i])
      set_weight(busy[i], 200);
    foreach (heavy[i])
      set_weight(heavy[i], 65535);
    foreach (near[i])
      set_weight(near[i], 65535);
    foreach (filler[i])
      set_weight(filler[i], 16);
    for (int i = 0; i < IDLE_COUNT; i++)
      set_weight(idle_flow[i], 1 + 2731 * (i % 24));
    // a quiet spell, in which release 1.3's scrub finds its ports free and raises every last tag to V = 0
    quiet(2000);

    // Flows 0, 9 and 18 in turn and an idle flow of the same bank in every fourth place read and write bank 0 in
    // every cycle while V moves at its fastest, with a pause of V now and then so that the busy flows run ahead.
    watching = 1'b1;
    while (cycle < 170000) begin
      logic [63:0] step;
      step = (cycle % 20000 < 300) ? 64'd0 : fast_step();
      if (slot % 4 == 3)
        offer(next_idle(), 64 + slot % 16000, step);
      else
        offer(busy[slot % 4], 16383, step);
      slot++;
    end

    // Six places a turn, so that no read is bypassed: the busy flows, two flows whose tags run to the window's end
    // and one of four more such flows. Near each of four multiples of 2^45 V slows to about 2^17 a cycle, so that
    // tags ahead of V are read with ages of one and two.
    for (int round = 0; round < 4; round++) begin
      logic [63:0] boundary;
      logic [63:0] step;
      boundary = ((time_now / MULTIPLE) + 64'd1) * MULTIPLE;
      for (int n = 0; time_now < boundary + (64'd1 << 27) || n < 600; n++) begin
        if (time_now < boundary && boundary - time_now > (64'd1 << 33))
          step = fast_step();
        else if (time_now < boundary && boundary - time_now > (64'd1 << 27))
          step = 64'd1 << 26;
        else
          step = (64'd1 << 16) + 64'($urandom % (1 << 17));
        case (slot % 6)
          0, 1, 2: offer(busy[slot % 6], 16383, step);
          3, 4: offer(heavy[slot % 6 - 3], 16383, step);
          default: begin
            near_turn = (near_turn + 1) % 4;
            offer(near[near_turn], 8191 + slot % 8192, step);
          end
        endcase
        slot++;
      end
    end

    // Every flow of every bank once, then flows 0, 9 and 18 alone hold bank 0 while V moves 1.5 x 2^47 past those
    // tags. A scrub, where there is one, reads such a tag as ahead of V and leaves it, so each flow is then read at
    // an age of two with its tag in the range that the signed comparison misreads. V stops 4,000 tag units below
    // a multiple of 2^45 for that pass and crosses it before a second pass, in which every tag is still ahead of V.
    begin
      logic [63:0] start;
      logic [63:0] boundary;
      logic [63:0] step;
      for (int f = 0; f < 512; f++)
        offer(f, 16383, fast_step());
      start = time_now;
      while (time_now < start + 6 * MULTIPLE) begin
        offer(busy[slot % 3], 16383, fast_step());
        slot++;
      end
      boundary = ((time_now / MULTIPLE) + 64'd1) * MULTIPLE;
      while (time_now < boundary - 64'd4000) begin
        if (boundary - time_now > (64'd1 << 33))
          step = fast_step();
        else if (boundary - time_now > (64'd1 << 27))
          step = 64'd1 << 26;
        else if (boundary - time_now > (64'd1 << 17))
          step = 64'd1 << 16;
        else
          step = boundary - time_now - 64'd4000;
        offer(busy[slot % 3], 16383, step);
        slot++;
      end
      for (int f = 0; f < 512; f++)
        offer(f, 16383, 64'd0);
      tick(1'b0, 0, 0, 64'd8000);
      quiet(8);
      for (int f = 0; f < 512; f++)
        offer(f, 16383, 64'd0);
    end
    watching = 1'b0;

    quiet(20);
    if (sent.size() != 0) begin
      $display("AGE BANK FAIL: %0d descriptors never left the pipeline", sent.size());
      errors++;
    end

    $display("FIGURE age_bank_offered %0d", offered);
    $display("FIGURE age_bank_ready_low_cycles %0d", ready_low);
    $display("FIGURE age_bank_tag_gaps %0d", tag_gaps);
    $display("FIGURE age_bank_tags_checked %0d", tags_checked);
    $display("FIGURE age_bank_misreads %0d", misreads);
    $display("FIGURE age_bank_multiples_crossed %0d", crossings);
    $display("FIGURE age_bank_wraps %0d", wraps);
    for (int b = 0; b < BANDS; b++)
      $display("FIGURE age_bank_reads_%s %0d", band_name[b], band_count[b]);

    if (ready_low != 0 || tag_gaps != 0) begin
      $display("AGE BANK FAIL: ingress_ready low in %0d cycles with valid high and %0d cycles without a tag, %0d offered",
               ready_low, tag_gaps, offered);
      errors++;
    end
    if (misreads != 0) begin
      $display("AGE BANK FAIL: %0d of %0d tags differ from max(V, last tag) + increment within the window", misreads,
               tags_checked);
      errors++;
    end
    if (crossings < 16 || wraps < 2) begin
      $display("AGE BANK FAIL: V crossed %0d multiples of 2^45 and wrapped %0d times", crossings, wraps);
      errors++;
    end
    for (int b = 0; b < BANDS; b++)
      if (band_count[b] < 3) begin
        $display("AGE BANK FAIL: %0d reads of a last tag %s, at least 3 wanted", band_count[b], band_name[b]);
        errors++;
      end
    if (errors == 0)
      $display("AGE BANK PASS: %0d tags of one busy bank as V crossed %0d multiples of 2^45, no cycle lost", tags_checked,
               crossings);
    $finish;
  end

  initial begin
    #600000;
    $display("AGE BANK FAIL: watchdog");
    $finish;
  end
endmodule
