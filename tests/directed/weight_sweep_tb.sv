`timescale 1ns/1ps
module weight_sweep_tb;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        ingress_valid;
  logic        ingress_ready;
  logic [47:0] ingress_desc;
  logic        tag_valid;
  logic [47:0] tag_desc;
  logic [47:0] tag_value;
  logic        tag_ready;
  logic [47:0] virtual_time;
  logic [9:0]  held_count;
  logic        core_empty;
  logic        core_init_done;
  logic [2:0]  gran_select;
  logic        init_done;
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_error;
  logic [15:0] cfg_rdata;
  logic        stat_enq;

  wfq_enqueue #(.BINS(32), .HELD_BITS(10)) dut (
    .clk(clk), .rst_n(rst_n),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .tag_valid(tag_valid), .tag_desc(tag_desc), .tag_value(tag_value), .tag_ready(tag_ready),
    .virtual_time(virtual_time), .held_count(held_count), .core_empty(core_empty),
    .core_init_done(core_init_done), .gran_select(gran_select), .init_done(init_done),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata), .stat_enq(stat_enq)
  );

  // flows A, B and C on flow-state bank 0, D on bank 1, E on bank 2
  int flows [5] = '{9'h005, 9'h011, 9'h02A, 9'h085, 9'h105};

  function automatic string flow_name(input int flow);
    for (int i = 0; i < 5; i++)
      if (flows[i] == flow)
        return $sformatf("%c", "A" + i);
    if (flow < 0)
      return "none";
    return $sformatf("%03h", flow);
  endfunction

  function automatic int flow_index(input int flow);
    for (int i = 0; i < 5; i++)
      if (flows[i] == flow)
        return i;
    return -1;
  endfunction

  // descriptors by handle
  localparam int HANDLES = 1 << 20;
  localparam int HANDLE_MASK = HANDLES - 1;
  int          handle_flow [HANDLES];
  int          handle_length [HANDLES];
  int          taken_cycle [HANDLES];
  int          leave_cycle [HANDLES];
  int          weight_used [HANDLES];
  int          leave_path [HANDLES];
  int          handle_epoch [HANDLES];
  logic [47:0] handle_time [HANDLES];
  logic [47:0] handle_window_end [HANDLES];
  int          next_handle;

  int expected [HANDLES];
  int expected_head;
  int expected_tail;

  // weight writes, newest first per flow
  localparam int WRITES = 1 << 16;
  int write_flow [WRITES];
  int write_value [WRITES];
  int write_valid_cycle [WRITES];
  int write_grant_cycle [WRITES];
  int write_done_cycle [WRITES];
  int write_epoch [WRITES];
  int write_previous [WRITES];
  bit write_spill [WRITES];
  logic [4:0] write_state [WRITES];
  int write_count;
  int last_write [512];
  int value_write [65536];
  int next_value;

  logic [47:0] last_tag [512];
  int epoch;
  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  // sweep counts
  int errors;
  int window_errors;
  int new_weight_errors;
  int old_weight_errors;
  int tag_errors;
  int order_errors;
  int loss_errors;
  int read_errors;
  int done_errors;
  int grant_errors;
  int other_holds;
  int checked;
  int one_ahead;
  int two_ahead;
  int reads;
  int grants;
  int stall_cycles;
  int total_cycles;
  int cases;
  int reached [16];
  bit verbose;
  string case_name;
  bit trace;
  int print_limit;

  // stimulus
  int  traffic;          // 0 idle, 1 pattern, 2 random
  int  pattern;
  int  case_cycle;
  int  pattern_step;
  bit  running;
  int  stall_start;
  int  stall_length;
  int  stall_percent;
  bit  time_moves;
  int  config_mode;      // 0 none, 1 directed, 2 random, 3 periodic
  int  request_cycle;
  int  write_target [2];
  int  request_gap;
  int  request_count;
  int  last_done_cycle;
  int  requests_issued;
  bit  request_pending;
  int  pending_valid_cycle;
  int  pending_flow;
  int  pending_value;
  bit  pending_write;
  int  pending_grant;
  int  reset_mode;       // 0 none, 1 grant cycle and next, 2 next only, 3 grant cycle only
  bit  reset_armed;
  int  reset_hold;
  int  burst_length;
  int  burst_kind;
  int  burst_step;
  bit  taken;

  function automatic int pattern_flow(input int pattern, input int step);
    int A;
    int B;
    int C;
    A = flows[0];
    B = flows[1];
    C = flows[2];
    case (pattern)
      0: return (step == 0) ? A : -1;
      1: return (step < 24) ? A : -1;
      2: return (step < 24) ? ((step % 2) ? B : A) : -1;
      3: return (step < 36) ? ((step % 3 == 2) ? -1 : ((step % 3) ? B : A)) : -1;
      4: return (step < 24) ? ((step % 2) ? -1 : A) : -1;
      5: return (step < 24) ? ((step % 3 == 0) ? A : ((step % 3 == 1) ? B : C)) : -1;
      6: return (step < 24) ? ((step % 2 == 0) ? A : ((step % 4 == 1) ? B : C)) : -1;
      7: return (step < 30) ? ((step >= 8 && step < 10) || (step >= 15 && step < 16) ? -1 : ((step % 2) ? B : A)) : -1;
      8: return (step < 24) ? (((step / 2) % 2) ? B : A) : -1;
      9: return (step < 24) ? ((step % 2) ? B : A) : ((step >= 30 && step < 40) ? ((step % 2) ? B : A) : -1);
      10: return (step % 2) ? B : A;
      11: return flows[step % 3];
      default: return -1;
    endcase
  endfunction

  function automatic int random_flow();
    int A;
    int B;
    A = flows[0];
    B = flows[1];
    if (burst_length == 0) begin
      burst_kind = $urandom_range(0, 5);
      burst_length = $urandom_range(1, 40);
      burst_step = 0;
    end
    burst_length--;
    burst_step++;
    case (burst_kind)
      0: return (burst_step % 2) ? A : B;
      1: return A;
      2: return flows[burst_step % 3];
      3: return flows[$urandom_range(0, 4)];
      4: return (burst_step % 2) ? flows[$urandom_range(0, 2)] : flows[3];
      default: return (burst_step % 2) ? flows[2] : B;
    endcase
  endfunction

  // A descriptor's weight must be a value that its flow's word held at some read cycle from the cycle it was taken
  // to the cycle before it left c0, so that a reuse never hands on a weight the descriptor could not have read.
  function automatic bit weight_readable(input int flow, input int taken_at, input int left_at,
                                         input int descriptor_epoch, input int used);
    int index;
    bit found;
    bit base_found;
    found = 0;
    base_found = 0;
    index = last_write[flow];
    while (index >= 0 && write_epoch[index] == descriptor_epoch) begin
      if (write_grant_cycle[index] <= left_at - 1) begin
        if (write_value[index] == used)
          found = 1;
        if (write_grant_cycle[index] <= taken_at) begin
          base_found = 1;
          break;
        end
      end
      index = write_previous[index];
    end
    if (!base_found && used == 1)
      found = 1;
    return found;
  endfunction

  function automatic string stage_text(input bit valid, input logic [47:0] desc);
    if (!valid)
      return "  -   ";
    return $sformatf("%s%-5d", flow_name(desc[44:36]), desc[21:0]);
  endfunction

  task automatic check_descriptor(input int handle);
    int flow;
    int descriptor_epoch;
    int used;
    int used_write;
    int index;
    int newest_done;
    int oldest_pending;
    logic [47:0] increment;
    logic [47:0] last;
    logic [47:0] expected_tag;
    logic [47:0] difference;
    flow = handle_flow[handle];
    descriptor_epoch = handle_epoch[handle];
    used = weight_used[handle];
    checked++;

    // weight against the words it could have read
    if (!weight_readable(flow, taken_cycle[handle], leave_cycle[handle], descriptor_epoch, used)) begin
      window_errors++;
      errors++;
      if (errors <= print_limit)
        $display("weight window: cycle %0d, %s%0d taken in %0d left c0 in %0d by path %04b with weight %0d (%s)", cycle,
                 flow_name(flow), handle, taken_cycle[handle], leave_cycle[handle], 4'(leave_path[handle]), used,
                 case_name);
    end

    // A descriptor taken after cfg_done uses the new weight, and one taken before cfg_valid the old weight unless
    // it was still held ahead of its flow-state read at the grant. Weight 1 is the value from reset.
    used_write = (used == 1) ? -1 : value_write[used];
    if (used != 1 && (write_value[used_write] != used || write_flow[used_write] != flow
                      || write_epoch[used_write] != descriptor_epoch))
      used_write = -2;
    newest_done = -1;
    oldest_pending = -1;
    index = last_write[flow];
    while (index >= 0 && write_epoch[index] == descriptor_epoch) begin
      if (newest_done < 0 && write_done_cycle[index] < taken_cycle[handle])
        newest_done = index;
      if (write_valid_cycle[index] > taken_cycle[handle]) begin
        if (leave_cycle[handle] <= write_grant_cycle[index])
          oldest_pending = index;
        else if (used_write >= index && !write_spill[index]) begin
          other_holds++;
          if (verbose)
            $display("held: %s%0d taken in %0d before cfg_valid in %0d, in c0 at the grant in %0d ", flow_name(flow),
                     handle, taken_cycle[handle], write_valid_cycle[index], write_grant_cycle[index],
                     "without a spill (state %05b), new weight (%s)", write_state[index], case_name);
        end
      end
      if (newest_done >= 0 && write_valid_cycle[index] <= taken_cycle[handle])
        break;
      index = write_previous[index];
    end
    if (newest_done >= 0 && used_write < newest_done) begin
      new_weight_errors++;
      errors++;
      if (errors <= print_limit)
        $display("new weight: cycle %0d, %s%0d taken in %0d after cfg_done in %0d used %0d, not %0d or newer (%s)",
                 cycle, flow_name(flow), handle, taken_cycle[handle], write_done_cycle[newest_done], used,
                 write_value[newest_done], case_name);
    end
    if (oldest_pending >= 0 && used_write >= oldest_pending) begin
      old_weight_errors++;
      errors++;
      if (errors <= print_limit)
        $display("old weight: cycle %0d, %s%0d taken in %0d before cfg_valid in %0d used %0d (%s)", cycle,
                 flow_name(flow), handle, taken_cycle[handle], write_valid_cycle[oldest_pending], used, case_name);
    end

    // tag, saturated at the window end
    increment = 48'(handle_length[handle]) * 48'(used);
    last = last_tag[flow];
    difference = last - handle_time[handle];
    if (difference[47]) begin
      expected_tag = handle_time[handle] + increment;
    end else begin
      difference = last + increment - handle_window_end[handle] - 48'd1;
      expected_tag = difference[47] ? last + increment : handle_window_end[handle];
    end
    if (expected_tag !== tag_value) begin
      tag_errors++;
      errors++;
      if (errors <= print_limit)
        $display("tag: cycle %0d, %s%0d got %0d, expected %0d (last %0d, length %0d, weight %0d, %s)", cycle,
                 flow_name(flow), handle, tag_value, expected_tag, last, handle_length[handle], used, case_name);
    end
    last_tag[flow] = tag_value;
  endtask

  // A reset starts a new epoch. Records of an older epoch are never read again, so the write list starts afresh.
  task automatic clear_model();
    epoch++;
    expected_head = 0;
    expected_tail = 0;
    write_count = 0;
    for (int flow = 0; flow < 512; flow++) begin
      last_tag[flow] = '0;
      last_write[flow] = -1;
    end
    request_pending = 0;
    pending_grant = -1;
  endtask

  // sample
  always @(negedge clk) begin
    int handle;
    int flow;
    total_cycles++;
    if (rst_n && init_done && !dut.advance)
      stall_cycles++;

    if (trace && running) begin
      string ingress_text;
      string taken_text;
      string grant_text;
      string source_text;
      ingress_text = "-";
      taken_text = " ";
      grant_text = "-";
      source_text = "";
      if (ingress_valid)
        ingress_text = flow_name(ingress_desc[44:36]);
      if (ingress_valid && ingress_ready)
        taken_text = "+";
      if (dut.config_write_grant)
        grant_text = flow_name(dut.config_addr[8:0]);
      if (dut.stage1_valid) begin
        if (dut.stage1_chain)
          source_text = "(1-ahead)";
        else if (dut.stage1_chain2)
          source_text = "(2-ahead)";
        else if (dut.stage1_fresh)
          source_text = "(word)";
        else
          source_text = "(held)";
      end
      $display("%5d in:%s%s c0:%s c1:%s c2:%s c3:%s ", cycle, ingress_text, taken_text,
               stage_text(dut.port_valid, dut.port_desc), stage_text(dut.stage1_valid, dut.stage1_desc),
               stage_text(dut.stage2_valid, dut.stage2_desc), stage_text(dut.stage3_valid, dut.stage3_desc),
               "blocked=%0d chain=%0d chain2=%0d read=%0d advance=%0d ", dut.chain_blocked,
               dut.port_chain && dut.port_valid, dut.port_chain2 && dut.port_valid, dut.port_read, dut.advance,
               "grant=%s c1 weight=%0d%s ready=%0d spill=%0d rst_n=%0d", grant_text,
               dut.stage1_valid ? dut.stage1_weight : 16'd0, source_text, tag_ready, dut.spill_valid, rst_n);
    end

    // tags in order, each checked
    if (tag_valid && tag_ready) begin
      if (expected_head == expected_tail) begin
        order_errors++;
        errors++;
        if (errors <= print_limit)
          $display("order: cycle %0d, tag with no descriptor outstanding (%s)", cycle, case_name);
      end else begin
        handle = expected[expected_head];
        expected_head++;
        if (tag_desc[21:0] != 22'(handle) || tag_desc[44:36] != 9'(handle_flow[handle])) begin
          order_errors++;
          errors++;
          if (errors <= print_limit)
            $display("order: cycle %0d, handle %0d returned, %0d expected (%s)", cycle, tag_desc[21:0], handle,
                     case_name);
        end else begin
          check_descriptor(handle);
        end
      end
    end

    // stage records
    if (dut.stage3_valid && dut.advance) begin
      handle = dut.stage3_desc[21:0];
      handle_time[handle] = dut.time_q;
      handle_window_end[handle] = dut.window_end_q;
    end
    if (dut.stage1_valid && dut.advance) begin
      handle = dut.stage1_desc[21:0];
      weight_used[handle] = dut.stage1_weight;
    end
    if (dut.port_valid && dut.advance) begin
      handle = dut.port_desc[21:0];
      leave_cycle[handle] = cycle;
      leave_path[handle] = {dut.chain_blocked, dut.port_chain, dut.port_chain2, dut.port_read};
      if (dut.port_chain)
        one_ahead++;
      else if (dut.port_chain2)
        two_ahead++;
      else
        reads++;
    end
    taken = ingress_valid && ingress_ready;
    if (taken) begin
      handle = ingress_desc[21:0];
      taken_cycle[handle] = cycle;
      handle_epoch[handle] = epoch;
      expected[expected_tail] = handle;
      expected_tail++;
    end

    // weight write grant
    if (dut.config_write_grant) begin
      grants++;
      flow = dut.config_addr[8:0];
      if (!request_pending || !pending_write || flow != pending_flow) begin
        grant_errors++;
        errors++;
        if (errors <= print_limit)
          $display("grant: cycle %0d, grant to flow %s with no such write pending (%s)", cycle, flow_name(flow),
                   case_name);
      end
      if (write_count == WRITES) begin
        $display("WEIGHT SWEEP FAIL: more than %0d weight writes between two resets", WRITES);
        $finish;
      end
      write_flow[write_count] = flow;
      write_value[write_count] = pending_value;
      write_valid_cycle[write_count] = pending_valid_cycle;
      write_grant_cycle[write_count] = cycle;
      write_done_cycle[write_count] = cycle + 1;
      write_epoch[write_count] = epoch;
      write_previous[write_count] = last_write[flow];
      write_spill[write_count] = dut.spill_valid;
      write_state[write_count] = {dut.spare_valid, dut.write_conflict, dut.read_conflict, dut.spill_valid, dut.advance};
      last_write[flow] = write_count;
      value_write[pending_value] = write_count;
      pending_grant = cycle;

      // where the written flow sits at the grant
      if (!dut.port_valid && !dut.stage1_valid && !dut.stage2_valid && !dut.stage3_valid)
        reached[0]++;
      if (dut.port_valid && dut.port_desc[44:36] == flow && dut.advance)
        reached[1]++;
      if (dut.port_valid && dut.port_desc[44:36] == flow && !dut.advance)
        reached[2]++;
      if (dut.stage1_valid && dut.stage1_desc[44:36] == flow)
        reached[3]++;
      if (dut.stage2_valid && dut.stage2_desc[44:36] == flow)
        reached[4]++;
      if (dut.stage3_valid && dut.stage3_desc[44:36] == flow)
        reached[5]++;
      if (!dut.port_valid && (dut.stage1_valid || dut.stage2_valid))
        reached[6]++;
      if (!dut.advance)
        reached[7]++;
      if (dut.port_chain2 || dut.port_chain)
        reached[8]++;
      if (write_count > 0 && write_grant_cycle[write_count - 1] >= cycle - 3) begin
        if (write_flow[write_count - 1] == flow)
          reached[9]++;
        else
          reached[10]++;
      end
      if (dut.spill_valid)
        reached[11]++;
      if (dut.config_forced)
        reached[14]++;
      if (dut.port_valid && dut.port_desc[44:36] == flow && dut.advance && dut.port_chain2)
        reached[15]++;
      write_count++;
    end

    // reset around the grant
    if (reset_armed && dut.config_write_grant) begin
      reset_armed = 0;
      if (reset_mode == 1 || reset_mode == 3) begin
        rst_n = 1'b0;
        reset_hold = (reset_mode == 1) ? 1 : 0;
        reached[12]++;
      end else begin
        reset_hold = -1;
        reached[13]++;
      end
    end
    if (!rst_n)
      clear_model();
  end

  // drive after the rising edge
  always @(posedge clk) begin
    int flow;
    int length;
    int expected_value;
    #1;
    if (reset_hold == -1) begin
      rst_n = 1'b0;
      reset_hold = 0;
    end else if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end else if (!rst_n && reset_mode != 0 && running) begin
      rst_n = 1'b1;
    end

    // virtual time
    if (time_moves && $urandom_range(0, 7) == 0)
      virtual_time = virtual_time + 48'($urandom_range(0, 200));

    // ingress
    if (!ingress_valid || taken) begin
      flow = -1;
      if (running && traffic == 1) begin
        flow = pattern_flow(pattern, pattern_step);
        pattern_step++;
      end else if (running && traffic == 2) begin
        if ($urandom_range(0, 99) < 85)
          flow = random_flow();
      end
      if (flow >= 0) begin
        length = $urandom_range(1, 15);
        ingress_valid = 1'b1;
        ingress_desc = {3'd0, 9'(flow), 14'(length), 22'(next_handle)};
        handle_flow[next_handle] = flow;
        handle_length[next_handle] = length;
        next_handle = (next_handle + 1) & HANDLE_MASK;
      end else begin
        ingress_valid = 1'b0;
      end
    end

    // store back-pressure
    if (stall_percent)
      tag_ready = ($urandom_range(0, 99) >= stall_percent);
    else
      tag_ready = !(running && case_cycle >= stall_start && case_cycle < stall_start + stall_length);

    // configuration requests
    cfg_valid = 1'b0;
    if (cfg_done) begin
      if (!request_pending) begin
        done_errors++;
        errors++;
        if (errors <= print_limit)
          $display("done: cycle %0d, cfg_done with no request (%s)", cycle, case_name);
      end else if (pending_write) begin
        if (pending_grant != cycle - 1) begin
          done_errors++;
          errors++;
          if (errors <= print_limit)
            $display("done: cycle %0d, cfg_done of a write granted in %0d (%s)", cycle, pending_grant, case_name);
        end
      end else begin
        expected_value = (last_write[pending_flow] >= 0) ? write_value[last_write[pending_flow]] : 1;
        if (cfg_rdata != 16'(expected_value)) begin
          read_errors++;
          errors++;
          if (errors <= print_limit)
            $display("weight read: cycle %0d, flow %s read %0d, last written %0d (%s)", cycle, flow_name(pending_flow),
                     cfg_rdata, expected_value, case_name);
        end
      end
      request_pending = 0;
      last_done_cycle = cycle;
    end
    if (running && !request_pending && rst_n) begin
      bit request;
      bit write;
      int target;
      request = 0;
      write = 1;
      target = 0;
      if (config_mode == 1) begin
        if (requests_issued == 0 && case_cycle == request_cycle) begin
          request = 1;
          target = write_target[0];
        end else if (requests_issued == 1 && request_count > 1 && cycle - last_done_cycle >= request_gap) begin
          request = 1;
          target = write_target[1];
        end
      end else if (config_mode == 3) begin
        if (request_count == 0 || cycle - last_done_cycle >= request_gap) begin
          request = 1;
          target = write_target[0];
          request_count = 1;
        end
      end else if (config_mode == 2) begin
        if ($urandom_range(0, 99) < 6) begin
          request = 1;
          write = ($urandom_range(0, 4) != 0);
          target = ($urandom_range(0, 2) != 0) ? flows[$urandom_range(0, 1)] : flows[$urandom_range(0, 4)];
        end
      end
      if (request) begin
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr = 10'(target);
        cfg_wdata = write ? 16'(next_value) : 16'd0;
        pending_valid_cycle = cycle;
        pending_flow = target;
        pending_write = write;
        pending_value = next_value;
        pending_grant = -1;
        if (write)
          next_value = (next_value >= 60000) ? 2 : next_value + 1;
        request_pending = 1;
        requests_issued++;
      end
    end
    if (running)
      case_cycle++;
  end

  task automatic wait_ready();
    fork
      wait (ingress_ready === 1'b1);
      begin
        repeat (1000) @(posedge clk);
        $display("WEIGHT SWEEP FAIL: ingress_ready still low 1000 cycles after reset (%s)", case_name);
        $finish;
      end
    join_any
    disable fork;
  endtask

  task automatic reset_enqueue();
    running = 0;
    reset_hold = 0;
    reset_armed = 0;
    rst_n = 1'b0;
    ingress_valid = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    wait_ready();
    @(posedge clk);
  endtask

  // drain and loss check
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit
           && (ingress_valid || !dut.pipeline_empty || request_pending || expected_head != expected_tail)) begin
      @(posedge clk);
      waited++;
    end
    if (expected_head != expected_tail) begin
      loss_errors++;
      errors++;
      if (errors <= print_limit)
        $display("loss: %0d descriptors not returned %0d cycles after the traffic stopped (%s)",
                 expected_tail - expected_head, limit, case_name);
    end
  endtask

  // One case from reset: a traffic pattern, one or two weight writes and a store stall placed from the first
  // request. With a reset mode the reset falls at the grant, and the same traffic then runs again with weight 1.
  // The case is named by the plusargs that trace it alone.
  task automatic run_case(input int pattern_index, input int target, input int request, input int stall_delay,
                          input int stall_span, input int second_target, input int gap, input int reset,
                          input bit show);
    case_name = {$sformatf("+trace +pattern=%0d +target=%0d +request=%0d +stall_delay=%0d", pattern_index,
                           flow_index(target), request, stall_delay),
                 $sformatf(" +stall_length=%0d +second=%0d +gap=%0d +reset=%0d", stall_span, flow_index(second_target),
                           gap, reset)};
    reset_enqueue();
    #2;
    traffic = 1;
    pattern = pattern_index;
    pattern_step = 0;
    case_cycle = 0;
    config_mode = 1;
    request_cycle = request;
    write_target[0] = target;
    write_target[1] = second_target;
    request_count = (second_target >= 0) ? 2 : 1;
    request_gap = gap;
    requests_issued = 0;
    stall_percent = 0;
    stall_start = (stall_span > 0) ? request + stall_delay : -100;
    stall_length = stall_span;
    reset_mode = reset;
    reset_armed = (reset != 0);
    trace = show;
    running = 1;
    repeat (45) @(posedge clk);
    drain(400);
    if (reset != 0) begin
      wait (rst_n === 1'b1);
      wait_ready();
      @(posedge clk);
      #2;
      pattern_step = 0;
      case_cycle = 0;
      config_mode = 0;
      stall_start = -100;
      repeat (45) @(posedge clk);
      drain(400);
    end
    trace = 0;
    running = 0;
    cases++;
  endtask

  // run totals
  int total_errors;
  int total_cases;
  int total_checked;
  int total_grants;
  int unreached;

  task automatic clear_counts();
    errors = 0;
    window_errors = 0;
    new_weight_errors = 0;
    old_weight_errors = 0;
    tag_errors = 0;
    order_errors = 0;
    loss_errors = 0;
    read_errors = 0;
    done_errors = 0;
    grant_errors = 0;
    other_holds = 0;
    checked = 0;
    one_ahead = 0;
    two_ahead = 0;
    reads = 0;
    grants = 0;
    stall_cycles = 0;
    total_cycles = 0;
    cases = 0;
    for (int i = 0; i < 16; i++)
      reached[i] = 0;
  endtask

  // The grant situations that a sweep exists for must each be reached once at least (mask bit i for reached[i]).
  task automatic report_sweep(input string name, input int needed);
    string missing;
    missing = "";
    for (int i = 0; i < 16; i++)
      if (needed[i] && reached[i] == 0)
        missing = {missing, $sformatf(" %0d", i)};
    if (missing != "") begin
      unreached++;
      $display("%s: grant situations not reached:%s", name, missing);
    end
    $display("%s: %0d cases, %0d cycles, %0d stall cycles, %0d descriptors, %0d grants, ", name, cases,
             total_cycles, stall_cycles, checked, grants,
             "%0d reads, %0d one ahead, %0d two ahead, %0d errors ", reads, one_ahead, two_ahead, errors,
             "(window %0d, new weight %0d, old weight %0d, tag %0d, order %0d, loss %0d, ", window_errors,
             new_weight_errors, old_weight_errors, tag_errors, order_errors, loss_errors,
             "weight read %0d, done %0d, grant %0d), %0d held in c0 at a grant without a spill", read_errors,
             done_errors, grant_errors, other_holds);
    $display("%s: grants with c0 to c3 empty %0d, written flow in c0 leaving %0d, in c0 held %0d, ", name,
             reached[0], reached[1], reached[2],
             "in c1 %0d, in c2 %0d, in c3 %0d, c0 empty behind c1 or c2 %0d, advance low %0d, c0 reusing %0d, ",
             reached[3], reached[4], reached[5], reached[6], reached[7], reached[8],
             "previous grant within 3 cycles to the same flow %0d, to another %0d, spill %0d, ", reached[9],
             reached[10], reached[11],
             "reset in the grant cycle %0d, reset after it %0d, forced %0d, ", reached[12], reached[13], reached[14],
             "c0 of the written flow reusing two ahead %0d", reached[15]);
    total_errors += errors;
    total_cases += cases;
    total_checked += checked;
    total_grants += grants;
    clear_counts();
  endtask

  // Every pattern, target, request cycle and store stall (none, or 1, 2 or 4 cycles from 3 before to 3 after the
  // request). With thin set, only the fifth of the cases whose indices sum to a multiple of 5 is run, which still
  // holds every pair of values of any two of the loops.
  task automatic single_writes(input bit thin);
    for (int p = 0; p <= 9; p++)
      for (int t = 0; t < 4; t++)
        for (int request = 0; request <= 14; request++)
          for (int s = 0; s < 22; s++) begin
            int delay;
            int length;
            if (thin && (p + t + request + s) % 5 != 0)
              continue;
            delay = (s == 0) ? 0 : ((s - 1) % 7) - 3;
            length = (s == 0) ? 0 : ((s - 1) / 7 == 0 ? 1 : ((s - 1) / 7 == 1 ? 2 : 4));
            run_case(p, flows[t], request, delay, length, -1, 0, 0, 0);
          end
    report_sweep(thin ? "sweep 1, single writes, a fifth" : "sweep 1, single writes", 16'b1100_1001_1111_1111);
  endtask

  // Two writes to the same or another flow, the second requested 0 to 3 cycles after the first cfg_done, with no
  // stall, a 2-cycle stall at the request or one a cycle later. The thinning is as above.
  task automatic double_writes(input bit thin);
    for (int p = 0; p <= 9; p++)
      for (int first = 0; first < 4; first++)
        for (int second = 0; second < 4; second++)
          for (int request = 0; request <= 12; request++)
            for (int gap = 0; gap <= 3; gap++)
              for (int s = 0; s < 3; s++) begin
                if (thin && (p + first + second + request + gap + s) % 5 != 0)
                  continue;
                run_case(p, flows[first], request, (s == 2) ? 1 : 0, (s == 0) ? 0 : 2, flows[second], gap, 0, 0);
              end
    report_sweep(thin ? "sweep 2, two writes, a fifth" : "sweep 2, two writes", 16'b1100_1111_1111_1111);
  endtask

  int sweep;
  int seed;
  int seed_state;
  int random_cycles;

  initial begin
    rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_desc = '0;
    tag_ready = 1'b1;
    virtual_time = '0;
    held_count = '0;
    core_empty = 1'b1;
    core_init_done = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cycle = 0;
    next_handle = 0;
    next_value = 2;
    epoch = 0;
    print_limit = 40;
    reset_hold = 0;
    clear_counts();
    clear_model();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 300000;
    // $urandom updates the variable it is seeded from, so the plusarg's value is kept for the report
    seed_state = seed;
    void'($urandom(seed_state));

    // one traced case
    if ($test$plusargs("trace")) begin
      int p;
      int target;
      int request;
      int delay;
      int length;
      int second;
      int gap;
      int reset;
      if (!$value$plusargs("pattern=%d", p))
        p = 2;
      if (!$value$plusargs("target=%d", target))
        target = 0;
      if (!$value$plusargs("request=%d", request))
        request = 6;
      if (!$value$plusargs("stall_delay=%d", delay))
        delay = 0;
      if (!$value$plusargs("stall_length=%d", length))
        length = 0;
      if (!$value$plusargs("second=%d", second))
        second = -1;
      if (!$value$plusargs("gap=%d", gap))
        gap = 0;
      if (!$value$plusargs("reset=%d", reset))
        reset = 0;
      run_case(p, flows[target], request, delay, length, (second >= 0) ? flows[second] : -1, gap, reset, 1);
      report_sweep("traced case", 0);
      sweep = -1;
    end

    // default run: both write sweeps thinned to a fifth
    if (sweep == 0) begin
      single_writes(1);
      double_writes(1);
    end

    if (sweep == 1)
      single_writes(0);

    if (sweep == 2)
      double_writes(0);

    // resets at the grant
    if (sweep == 3) begin
      for (int mode = 1; mode <= 3; mode++)
        for (int p = 0; p <= 9; p++)
          for (int t = 0; t < 4; t++)
            for (int request = 0; request <= 12; request++)
              run_case(p, flows[t], request, 0, 0, -1, 0, mode, 0);
      report_sweep("sweep 3, reset at the grant", 16'b0011_0000_0000_0000);
    end

    // random traffic and configuration
    if (sweep == 4) begin
      case_name = $sformatf("+sweep=4 +seed=%0d", seed);
      reset_enqueue();
      #2;
      traffic = 2;
      config_mode = 2;
      if (!$value$plusargs("stall=%d", stall_percent))
        stall_percent = 20;
      time_moves = 1;
      reset_mode = 0;
      running = 1;
      repeat (random_cycles) @(posedge clk);
      traffic = 0;
      config_mode = 0;
      drain(1000);
      running = 0;
      cases++;
      report_sweep($sformatf("sweep 4, random, seed %0d, stall %0d%%", seed, stall_percent), 0);
    end

    // throughput under periodic writes
    if (sweep == 5) begin
      int period;
      int stall_before;
      int cycles_before;
      if (!$value$plusargs("period=%d", period))
        period = 0;
      if (!$value$plusargs("pattern=%d", pattern))
        pattern = 10;
      case_name = $sformatf("+sweep=5 +pattern=%0d +period=%0d", pattern, period);
      reset_enqueue();
      #2;
      traffic = 1;
      pattern_step = 0;
      case_cycle = 0;
      config_mode = (period < 0) ? 0 : 3;
      write_target[0] = flows[0];
      request_gap = period;
      request_count = 0;
      stall_percent = 0;
      stall_start = -100;
      running = 1;
      repeat (200) @(posedge clk);
      stall_before = stall_cycles;
      cycles_before = total_cycles;
      repeat (20000) @(posedge clk);
      $display("throughput, pattern %0d, period %0d: %0d stall cycles in %0d", pattern, period,
               stall_cycles - stall_before, total_cycles - cycles_before);
      traffic = 0;
      config_mode = 0;
      drain(1000);
      running = 0;
      cases++;
      report_sweep($sformatf("sweep 5, throughput, pattern %0d, period %0d", pattern, period), 0);
    end

    if (total_cases == 0)
      $display("WEIGHT SWEEP FAIL: no case run for +sweep=%0d", sweep);
    else if (total_errors != 0 || unreached != 0)
      $display("WEIGHT SWEEP FAIL: %0d errors in %0d descriptors of %0d cases, ", total_errors, total_checked,
               total_cases, "unreached grant situations in %0d of the sweeps", unreached);
    else
      $display("WEIGHT SWEEP PASS: %0d cases, %0d descriptors and %0d weight writes checked, no error",
               total_cases, total_checked, total_grants);
    $finish;
  end
endmodule
