`timescale 1ns/1ps
module age_wrap_tb;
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

  real         period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  localparam int GRAN = 18;
  localparam int FLOWS = 512;
  localparam longint MULTIPLE = 64'd1 << 45;
  localparam longint DRIVE_INCREMENT = 64'd16383 * 64'd65535;
  localparam int DRIVE_OUTSTANDING = 3;
  localparam int CHECK_LENGTH = 64;

  localparam int WATCHDOG_CYCLES = 4000000;

  // Each segment moves V by five multiples of 2^45, so that every flow last written a segment before lies from
  // 2^47 to 2^48 behind V, where the signed comparison at c3 reads a last tag as ahead of V. The second segment
  // takes V past 2^48.
  localparam longint SEGMENT = 5 * MULTIPLE;
  int          segments = 2;

  int          errors = 0;
  int          cycle = 0;
  int          handle = 0;
  bit          ready_seen = 1'b0;
  bit          offered = 1'b0;
  int          offered_flow = 0;

  // per flow: handles in flight in order, and departures of the driving flow
  int          in_flight [FLOWS][$];
  int          driver = 0;
  int          driver_outstanding = 0;
  longint      driver_departures = 0;
  longint      time_estimate = 0;

  // re-enqueue checks
  int          checking = -1;
  int          check_handle = 0;
  bit          check_accepted = 1'b0;
  int          overtaken = 0;
  int          checked = 0;
  int          most_overtaken = 0;
  int          late = 0;
  int          ready_low = 0;

  function automatic logic [47:0] descriptor(int flow, int length);
    return {3'd0, 9'(flow), 14'(length), 22'(handle)};
  endfunction

  // One cycle at the falling edge: the answer and the transfer of the rising edge just past, then the next offer.
  // A transfer happens at a rising edge when valid was offered and ready was high at the falling edge before it.
  task automatic tick();
    @(negedge clk);
    cycle++;

    if (egress_valid) begin
      int flow;
      flow = int'(egress_desc[44:36]);
      if (in_flight[flow].size() == 0 || in_flight[flow][0] != int'(egress_desc[21:0])) begin
        if (errors < 20)
          $display("AGE WRAP FAIL: %012h left out of its flow's order or unsent (cycle %0d)", egress_desc, cycle);
        errors++;
      end else begin
        void'(in_flight[flow].pop_front());
      end
      if (flow == driver) begin
        driver_departures++;
        driver_outstanding--;
        time_estimate += DRIVE_INCREMENT;
        if (check_accepted && int'(egress_desc[21:0]) > check_handle)
          overtaken++;
      end else if (flow == checking && check_accepted) begin
        if (overtaken > most_overtaken)
          most_overtaken = overtaken;
        if (overtaken > 0) begin
          if (late < 10)
            $display("AGE WRAP FAIL: flow %0d left after %0d descriptors of flow %0d taken after it, V near %0d x 2^45 (cycle %0d)",
                     flow, overtaken, driver, time_estimate / MULTIPLE, cycle);
          late++;
        end
        checked++;
        checking = -1;
        check_accepted = 1'b0;
      end
    end

    if (offered && ready_seen) begin
      in_flight[offered_flow].push_back(handle);
      handle++;
      offered = 1'b0;
      if (offered_flow == checking) begin
        check_accepted = 1'b1;
        check_handle = handle - 1;
        overtaken = 0;
      end
    end else if (offered) begin
      ready_low++;
    end
  endtask

  // offer flow at the next edge unless an offer still waits
  function automatic void offer(int flow, int length);
    if (offered)
      return;
    offered = 1'b1;
    offered_flow = flow;
    ingress_desc = descriptor(flow, length);
    if (flow == driver)
      driver_outstanding++;
  endfunction

  // keep the driving flow's descriptors in flight
  function automatic void drive();
    if (driver_outstanding < DRIVE_OUTSTANDING)
      offer(driver, 16383);
  endfunction

  task automatic cycle_end();
    ingress_valid = offered;
    ready_seen = ingress_ready;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) begin
      tick();
      cycle_end();
    end
  endtask

  // a register write while the ports go on as before
  task automatic write_config(int address, int data);
    tick();
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'(address);
    cfg_wdata = 16'(data);
    cycle_end();
    tick();
    cfg_valid = 1'b0;
    cycle_end();
    while (!cfg_done) begin
      tick();
      cycle_end();
    end
    if (cfg_error) begin
      $display("AGE WRAP FAIL: write of %04h to %03h refused", data, address);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("segments=%d", segments));
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (ingress_ready !== 1'b1)
      @(negedge clk);
    write_config(10'h200, GRAN);
    egress_pull = 1'b1;

    // every flow writes a tag near V = 0
    for (int f = 0; f < FLOWS; f++) begin
      tick();
      while (offered) begin
        cycle_end();
        tick();
      end
      offer(f, CHECK_LENGTH);
      cycle_end();
    end
    settle(40);

    for (int segment = 0; segment < segments; segment++) begin
      int start;
      driver = segment;
      driver_outstanding = 0;
      write_config(driver, 65535);

      // V moves one driving increment per descriptor, in one level-2 step each
      while (time_estimate < SEGMENT * (segment + 1)) begin
        tick();
        drive();
        cycle_end();
      end

      // Every other flow once, one at a time, against the driving flow. A flow whose last tag is behind V gets V plus
      // 64 tag units, so it leaves before every descriptor of the driving flow taken after it, whose tags lie a
      // driving increment or more beyond V. A stale tag read as ahead of V saturates at the window end, 30 or more
      // level-2 bins (seven driving increments) beyond V.
      start = checked;
      for (int f = 0; f < FLOWS; f++) begin
        if (f == driver)
          continue;
        checking = f;
        check_accepted = 1'b0;
        while (checking >= 0 && cycle < WATCHDOG_CYCLES) begin
          tick();
          if (!check_accepted && !(offered && offered_flow == f))
            offer(f, CHECK_LENGTH);
          drive();
          cycle_end();
        end
      end
      $display("FIGURE age_wrap_segment%0d_checked %0d", segment, checked - start);
      if (checked - start != FLOWS - 1) begin
        $display("AGE WRAP FAIL: %0d of %0d flows checked in segment %0d", checked - start, FLOWS - 1, segment);
        errors++;
      end
      if (errors != 0 || late != 0)
        break;
    end

    // drain
    driver = -1;
    settle(200);
    for (int f = 0; f < FLOWS; f++)
      if (in_flight[f].size() != 0) begin
        $display("AGE WRAP FAIL: %0d descriptors of flow %0d never left", in_flight[f].size(), f);
        errors++;
      end

    $display("FIGURE age_wrap_cycles %0d", cycle);
    $display("FIGURE age_wrap_driving_descriptors %0d", driver_departures);
    $display("FIGURE age_wrap_multiples_of_2^45 %0d", time_estimate / MULTIPLE);
    $display("FIGURE age_wrap_flows_checked %0d", checked);
    $display("FIGURE age_wrap_most_overtaken %0d", most_overtaken);
    $display("FIGURE age_wrap_late %0d", late);
    $display("FIGURE age_wrap_ready_low_cycles %0d", ready_low);
    if (late != 0) begin
      $display("AGE WRAP FAIL: %0d re-enqueued flows left after descriptors of the driving flow taken after them", late);
      errors++;
    end
    if (errors == 0) begin
      $display("AGE WRAP PASS: %0d flows re-enqueued with last tags 2^47 to 2^48 behind V, each served before the driving flow's later descriptors, V moved %0d multiples of 2^45",
               checked, time_estimate / MULTIPLE);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog, in cycles because the run is long
  always @(negedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      $display("AGE WRAP FAIL: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
endmodule
