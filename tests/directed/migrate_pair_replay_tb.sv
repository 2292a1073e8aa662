`timescale 1ns/1ps
module migrate_pair_replay_tb;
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

  always #0.5 clk = ~clk;

  wfq_slice dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .ingress_valid(ingress_valid), .ingress_ready(ingress_ready), .ingress_desc(ingress_desc),
    .egress_pull(egress_pull), .egress_valid(egress_valid), .egress_desc(egress_desc),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .stat_enq(stat_enq), .stat_deq(stat_deq), .stat_mig(stat_mig));

  localparam int EVENTS = 8192;

  logic [79:0] events [EVENTS];
  logic [47:0] send_queue [$];
  logic [47:0] accepted [$];
  logic [47:0] delivered [$];
  logic        ready_seen = 1'b0;
  int          cycle = 0;
  int          errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  always @(negedge clk) begin
    if (ingress_valid && ready_seen) begin
      accepted.push_back(ingress_desc);
      void'(send_queue.pop_front());
    end
    if (send_queue.size() > 0) begin
      ingress_valid <= 1'b1;
      ingress_desc  <= send_queue[0];
    end else begin
      ingress_valid <= 1'b0;
    end
    ready_seen <= ingress_ready;
    if (egress_valid)
      delivered.push_back(egress_desc);
  end

  // the recorded inputs, each applied in its own cycle
  initial begin
    for (int i = 0; i < EVENTS; i++)
      events[i] = '1;
    $readmemh("tests/cases/migrate_pair_events.hex", events);
    repeat (4) step();
    rst_n = 1'b1;
    for (int i = 0; i < EVENTS && events[i] !== '1; i++) begin
      logic [3:0]  kind;
      logic [27:0] at;
      logic [47:0] payload;
      {kind, at, payload} = events[i];
      while (cycle < int'(at)) step();
      case (kind)
        4'd1: send_queue.push_back(payload);
        4'd2: egress_pull <= payload[0];
        4'd3: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr  = payload[25:16];
          cfg_wdata = payload[15:0];
          step();
          cfg_valid = 1'b0;
        end
        default: begin
          $display("event %0d of unknown kind %0d", i, kind);
          errors++;
        end
      endcase
    end
    repeat (20) step();
    check();
    $finish;
  end

  // every descriptor leaves once, unchanged and in its flow's order
  task automatic check();
    logic [47:0] sent [4096];
    int          times [4096];
    int          last [512];
    logic [47:0] value;
    int          flow;
    int          id;
    for (int i = 0; i < 4096; i++)
      times[i] = -1;
    for (int i = 0; i < 512; i++)
      last[i] = 0;
    foreach (accepted[i]) begin
      value = accepted[i];
      id    = value[21:0];
      sent[id]  = value;
      times[id] = 0;
    end
    foreach (delivered[i]) begin
      value = delivered[i];
      flow  = value[44:36];
      id    = value[21:0];
      if (id >= 4096 || times[id] < 0 || sent[id] != value) begin
        if (errors < 10) $display("descriptor %h was never sent", value);
        errors++;
      end else begin
        if (times[id] != 0) begin
          if (errors < 10) $display("descriptor %h delivered twice", value);
          errors++;
        end
        times[id]++;
        if (id < last[flow]) begin
          if (errors < 10) $display("flow %0d: handle %0d after handle %0d", flow, id, last[flow]);
          errors++;
        end
        last[flow] = id;
      end
    end
    foreach (accepted[i]) begin
      value = accepted[i];
      id    = value[21:0];
      if (times[id] == 0) begin
        if (errors < 10) $display("descriptor %h never delivered", value);
        errors++;
      end
    end
    if (accepted.size() == 0 || delivered.size() != accepted.size()) begin
      $display("%0d descriptors accepted, %0d delivered", accepted.size(), delivered.size());
      errors++;
    end
    if (errors != 0)
      $display("BENCH FAIL: migrate pair replay, %0d errors in %0d descriptors", errors, accepted.size());
    else
      $display("BENCH PASS: migrate pair replay, %0d descriptors delivered once, unchanged and in flow order",
               accepted.size());
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL: migrate pair replay, watchdog at cycle %0d", cycle);
    $finish;
  end
endmodule
