`timescale 1ns/1ps

module wfq_xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real RESET_START = 0.2;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int CORE_CLEAR_EDGES = 3;
  localparam int FABRIC_CLEAR_EDGES = 1;
  localparam int FABRIC_IGNORED_EDGES = 2;
  localparam int RUN_CYCLES = 400;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam real WATCHDOG_NS = 2000.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = 'x;
  logic [36:0] scan_out;
  logic [7:0] ingress_valid = '0;
  logic [7:0] ingress_ready;
  logic [47:0] ingress_desc [8];
  logic [7:0] egress_pull = '0;
  logic [7:0] egress_valid;
  logic [47:0] egress_desc [8];
  logic ahb_hsel = 1'b1;
  logic [31:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [2:0] ahb_hburst = 'x;
  logic [3:0] ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int i = 0; i < 8; i++)
      ingress_desc[i] = 'x;
  end

  wfq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ingress0_valid (ingress_valid[0]),
    .ingress0_ready (ingress_ready[0]),
    .ingress0_desc  (ingress_desc[0]),
    .ingress1_valid (ingress_valid[1]),
    .ingress1_ready (ingress_ready[1]),
    .ingress1_desc  (ingress_desc[1]),
    .ingress2_valid (ingress_valid[2]),
    .ingress2_ready (ingress_ready[2]),
    .ingress2_desc  (ingress_desc[2]),
    .ingress3_valid (ingress_valid[3]),
    .ingress3_ready (ingress_ready[3]),
    .ingress3_desc  (ingress_desc[3]),
    .ingress4_valid (ingress_valid[4]),
    .ingress4_ready (ingress_ready[4]),
    .ingress4_desc  (ingress_desc[4]),
    .ingress5_valid (ingress_valid[5]),
    .ingress5_ready (ingress_ready[5]),
    .ingress5_desc  (ingress_desc[5]),
    .ingress6_valid (ingress_valid[6]),
    .ingress6_ready (ingress_ready[6]),
    .ingress6_desc  (ingress_desc[6]),
    .ingress7_valid (ingress_valid[7]),
    .ingress7_ready (ingress_ready[7]),
    .ingress7_desc  (ingress_desc[7]),
    .egress0_pull   (egress_pull[0]),
    .egress0_valid  (egress_valid[0]),
    .egress0_desc   (egress_desc[0]),
    .egress1_pull   (egress_pull[1]),
    .egress1_valid  (egress_valid[1]),
    .egress1_desc   (egress_desc[1]),
    .egress2_pull   (egress_pull[2]),
    .egress2_valid  (egress_valid[2]),
    .egress2_desc   (egress_desc[2]),
    .egress3_pull   (egress_pull[3]),
    .egress3_valid  (egress_valid[3]),
    .egress3_desc   (egress_desc[3]),
    .egress4_pull   (egress_pull[4]),
    .egress4_valid  (egress_valid[4]),
    .egress4_desc   (egress_desc[4]),
    .egress5_pull   (egress_pull[5]),
    .egress5_valid  (egress_valid[5]),
    .egress5_desc   (egress_desc[5]),
    .egress6_pull   (egress_pull[6]),
    .egress6_valid  (egress_valid[6]),
    .egress6_desc   (egress_desc[6]),
    .egress7_pull   (egress_pull[7]),
    .egress7_valid  (egress_valid[7]),
    .egress7_desc   (egress_desc[7]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // both resets start unknown, fall together and are held for their minimum lengths
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(FABRIC_RESET_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
    join
  end

  // edge counts from each reset's fall
  int core_edges = -1;
  int core_release_edges = 0;
  int fabric_edges = -1;
  int fabric_release_edges = 0;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  int offences = 0;

  always @(posedge clk)
    if (core_edges >= 0)
      core_edges++;

  always @(posedge hclk)
    if (fabric_edges >= 0)
      fabric_edges++;

  always @(negedge rst_n)
    core_edges = 0;

  always @(negedge hresetn)
    fabric_edges = 0;

  always @(posedge rst_n) begin
    core_release_edges = core_edges;
    core_released = 1'b1;
  end

  always @(posedge hresetn) begin
    fabric_release_edges = fabric_edges;
    fabric_released = 1'b1;
  end

  function automatic int core_cycle();
    return core_edges - core_release_edges;
  endfunction

  function automatic int fabric_cycle();
    return fabric_edges - fabric_release_edges;
  endfunction

  task automatic report(input string name, input string value, input string domain, input int cycle);
    offences++;
    $display("xcheck: %s = %s at %s cycle %0d (%.3f ns)", name, value, domain, cycle, $realtime);
  endtask

  // core outputs are checked from the third clk edge after rst_n falls, the bound within which every core flop
  // is cleared, which at the minimum reset length is the first edge after the release
  always @(negedge clk) begin
    if (core_edges >= CORE_CLEAR_EDGES) begin
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(ingress_ready[i]))
          report($sformatf("ingress%0d_ready", i), $sformatf("%b", ingress_ready[i]), "core", core_cycle());
        if ($isunknown(egress_valid[i]))
          report($sformatf("egress%0d_valid", i), $sformatf("%b", egress_valid[i]), "core", core_cycle());
      end
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out), "core", core_cycle());
    end
  end

  // the slave drives OKAY with no wait state from the first hclk edge of the fabric reset on
  always @(negedge hclk) begin
    if (fabric_edges >= FABRIC_CLEAR_EDGES) begin
      if ($isunknown(ahb_hreadyout))
        report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "hclk", fabric_cycle());
      if ($isunknown(ahb_hresp))
        report("ahb_hresp", $sformatf("%b", ahb_hresp), "hclk", fabric_cycle());
    end
  end

  // pulls
  task automatic pull_all(input int cycle);
    wait (core_released && core_edges - core_release_edges >= cycle);
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    egress_pull = '1;
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    egress_pull = '0;
  endtask

  task automatic pull_burst(input int cycle, input int count);
    wait (core_released && core_edges - core_release_edges >= cycle);
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    egress_pull = 8'b1010_0101;
    repeat (count)
      @(posedge clk);
    #(CLK_PERIOD / 4.0);
    egress_pull = '0;
  endtask

  // AHB reads, with address and control unknown whenever htrans is IDLE
  bit ahb_stuck = 1'b0;

  task automatic ahb_wait_ready();
    int waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < AHB_WAIT_LIMIT);
    if (ahb_hready !== 1'b1)
      ahb_stuck = 1'b1;
  endtask

  task automatic ahb_read(input logic [31:0] address);
    #(HCLK_PERIOD / 4.0);
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_wait_ready();
    #(HCLK_PERIOD / 4.0);
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_wait_ready();
  endtask

  task automatic ahb_sequence();
    wait (fabric_released && fabric_edges - fabric_release_edges >= FABRIC_IGNORED_EDGES);
    @(posedge hclk);
    ahb_read(32'h0000_0000);
    ahb_read(32'h0000_0004);
    ahb_read(32'h0000_0100);
    repeat (5)
      @(posedge hclk);
    ahb_read(32'h0000_0104);
    wait (core_edges - core_release_edges >= 180);
    @(posedge hclk);
    ahb_read(32'h0000_0004);
    ahb_read(32'h0000_0120);
    ahb_read(32'h0000_8004);
    ahb_read(32'h0000_0170);
    ahb_read(32'h0000_0204);
  endtask

  initial begin
    fork
      pull_all(1);
      pull_all(40);
      pull_burst(150, 3);
      pull_all(200);
      pull_burst(260, 8);
      ahb_sequence();
    join
    wait (core_edges - core_release_edges >= RUN_CYCLES);
    @(negedge clk);
    if (ahb_stuck)
      $display("xcheck: an AHB transfer did not end within %0d hclk cycles", AHB_WAIT_LIMIT);
    $display("xcheck: end at core cycle %0d, %0d unknown control outputs", core_cycle(), offences);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("xcheck: watchdog at %.1f ns, the run did not reach its end", $realtime);
    $finish;
  end

endmodule
