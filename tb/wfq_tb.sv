`timescale 1ns/1ps

module wfq_tb;

  localparam int SLICES = 8;
  localparam int FLOWS = 512;
  localparam int MAX_DESC = 1 << 20;
  localparam int ANSWER_LATENCY = 4;
  localparam int BINS = 32;
  localparam int BIN_BITS = 5;
  localparam int STORE_LIMIT = 1024 - 3 * BINS;
  localparam int CORE_RESET_MIN = 2;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int FABRIC_IDLE_EDGES = 3;
  localparam int INGRESS_CLOSED = 131;
  localparam int INGRESS_OPEN_BY = 136;
  localparam int GRAN_RESET = 16;
  localparam int GRAN_MAX = 18;
  localparam logic [31:0] ID_VALUE = 32'h5A57_0100;

  // data-phase wait states: a core register access ends within 24 hclk cycles of its address phase
  localparam int AHB_WAIT_BOUND = 23;
  localparam int AHB_HANG = 400;

  localparam int STATE_NONE = 0;
  localparam int STATE_OFFERED = 1;
  localparam int STATE_ACCEPTED = 2;
  localparam int STATE_LEFT = 3;
  localparam int STATE_FLUSHED = 4;

  localparam real WATCHDOG_NS = 200000.0;

  // pins
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [7:0] ingress_valid = '0;
  logic [7:0] ingress_ready;
  logic [47:0] ingress_desc [SLICES];
  logic [7:0] egress_pull = '0;
  logic [7:0] egress_valid;
  logic [47:0] egress_desc [SLICES];
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  wfq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress0_desc(ingress_desc[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress1_desc(ingress_desc[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress2_desc(ingress_desc[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_ready(ingress_ready[3]),
    .ingress3_desc(ingress_desc[3]),
    .ingress4_valid(ingress_valid[4]),
    .ingress4_ready(ingress_ready[4]),
    .ingress4_desc(ingress_desc[4]),
    .ingress5_valid(ingress_valid[5]),
    .ingress5_ready(ingress_ready[5]),
    .ingress5_desc(ingress_desc[5]),
    .ingress6_valid(ingress_valid[6]),
    .ingress6_ready(ingress_ready[6]),
    .ingress6_desc(ingress_desc[6]),
    .ingress7_valid(ingress_valid[7]),
    .ingress7_ready(ingress_ready[7]),
    .ingress7_desc(ingress_desc[7]),
    .egress0_pull(egress_pull[0]),
    .egress0_valid(egress_valid[0]),
    .egress0_desc(egress_desc[0]),
    .egress1_pull(egress_pull[1]),
    .egress1_valid(egress_valid[1]),
    .egress1_desc(egress_desc[1]),
    .egress2_pull(egress_pull[2]),
    .egress2_valid(egress_valid[2]),
    .egress2_desc(egress_desc[2]),
    .egress3_pull(egress_pull[3]),
    .egress3_valid(egress_valid[3]),
    .egress3_desc(egress_desc[3]),
    .egress4_pull(egress_pull[4]),
    .egress4_valid(egress_valid[4]),
    .egress4_desc(egress_desc[4]),
    .egress5_pull(egress_pull[5]),
    .egress5_valid(egress_valid[5]),
    .egress5_desc(egress_desc[5]),
    .egress6_pull(egress_pull[6]),
    .egress6_valid(egress_valid[6]),
    .egress6_desc(egress_desc[6]),
    .egress7_pull(egress_pull[7]),
    .egress7_valid(egress_valid[7]),
    .egress7_desc(egress_desc[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  real core_period = 1.176;

  int errors_shown = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == errors_shown)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // clocks
  real hclk_half = 1.25;
  real hclk_offset = 0.37;
  bit hclk_drift = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

  // the fabric clock gets its own phase, and in some runs a period that moves by 0.2% back and forth
  initial begin
    int half_cycles;
    real step;
    half_cycles = 0;
    step = 0.0025;
    #0.001;
    #(hclk_offset);
    forever begin
      if (hclk_drift) begin
        half_cycles++;
        if (half_cycles % 600 == 0)
          step = -step;
        #(hclk_half + step) hclk = ~hclk;
      end else begin
        #(hclk_half) hclk = ~hclk;
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // scoreboard
  logic [47:0] sent_desc [MAX_DESC];
  int unsigned sent_seq [MAX_DESC];
  byte sent_state [MAX_DESC];
  longint sent_tag [MAX_DESC];
  int next_handle = 0;
  int unsigned flow_next_seq [SLICES*FLOWS];
  int unsigned flow_left_seq [SLICES*FLOWS];
  int flow_outstanding [SLICES*FLOWS];
  int flow_budget [SLICES*FLOWS];
  int flow_length [SLICES*FLOWS];
  int flow_departed [SLICES*FLOWS];
  longint flow_tag [SLICES*FLOWS];
  logic [15:0] weight_model [SLICES*FLOWS];
  int gran_model [SLICES];
  int bench_enq [SLICES];
  int bench_deq [SLICES];
  int held [SLICES];
  int slice_budget [SLICES];
  int outstanding_total = 0;

  // drain order expected from tags that all stay in the fine level
  bit order_capture = 1'b0;
  bit order_check = 1'b0;
  longint capture_key [SLICES][$];
  int capture_handle [SLICES][$];
  int expected_order [SLICES][$];
  int order_matched = 0;
  longint tag_limit = 0;

  // descriptors offered in a fixed order, and the order in which they left
  logic [47:0] script [SLICES][$];
  bit script_mode = 1'b0;
  int departure_log [SLICES][$];
  bit log_departures = 1'b0;

  // traffic knobs, set by the runs
  bit gen_enable = 1'b0;
  int offer_permille [SLICES];
  int pull_permille [SLICES];
  int pull_period [SLICES];
  bit port_random_slice [SLICES];
  int port_slice [SLICES];
  logic [7:0] port_slice_mask [SLICES];
  int port_k_lo [SLICES];
  int port_k_count [SLICES];
  int port_len_lo [SLICES];
  int port_len_hi [SLICES];
  bit port_in_turn [SLICES];
  int port_turn [SLICES];
  int backlog_cap = 0;

  // only where each slice has a single input, so that every flow still has one source
  bit port_all_flows = 1'b0;

  // measurement window
  int window_start = -1;
  int window_end = -1;
  int window_enq [SLICES];
  int window_deq [SLICES];
  int window_port [SLICES];

  // core-side pin state
  bit port_busy [SLICES];
  int port_handle [SLICES];
  bit will_transfer [SLICES];
  bit ready_seen [SLICES];
  logic [3:0] pull_history [SLICES];
  int latency_max = 0;
  int answers = 0;
  int last_accept_cycle = 0;

  // reset state as seen at the rising edges
  logic rst_sampled = 1'b0;
  int core_low_run = 0;
  int core_high_run = 0;
  bit core_reset_done = 1'b0;
  int core_resets = 0;
  int fabric_low_run = 0;
  bit fabric_reset_done = 1'b0;

  function automatic int sf_index(int s, int f);
    return s * FLOWS + f;
  endfunction

  function automatic logic [31:0] weight_address(int s, int f);
    return 32'h0000_8000 + 32'h800 * s + 4 * f;
  endfunction

  function automatic logic [31:0] gran_address(int s);
    return 32'h0000_0100 + 16 * s;
  endfunction

  function automatic logic [31:0] occ_address(int s);
    return 32'h0000_0104 + 16 * s;
  endfunction

  function automatic logic [31:0] counter_address(int s, int which);
    return 32'h0000_0200 + 16 * s + 4 * which;
  endfunction

  function automatic int port_flow(int i, int s, int k);
    return 8 * k + ((i - s) & 7);
  endfunction

  function automatic void models_reset();
    for (int n = 0; n < SLICES * FLOWS; n++) begin
      weight_model[n] = 16'd1;
      flow_tag[n] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      gran_model[s] = GRAN_RESET;
      bench_enq[s] = 0;
      bench_deq[s] = 0;
      held[s] = 0;
      capture_key[s].delete();
      capture_handle[s].delete();
      expected_order[s].delete();
    end
  endfunction

  // a core reset empties the slices, so every descriptor they held is struck off
  function automatic void core_release();
    int flushed;
    flushed = 0;
    for (int h = 0; h < next_handle; h++) begin
      if (sent_state[h] == STATE_ACCEPTED) begin
        int sf;
        sf = sf_index(sent_desc[h][47:45], sent_desc[h][44:36]);
        sent_state[h] = STATE_FLUSHED;
        flow_outstanding[sf]--;
        outstanding_total--;
        flushed++;
      end
    end
    models_reset();
    core_resets++;
    if (flushed > 0)
      note($sformatf("core reset released, %0d held descriptors struck off", flushed));
  endfunction

  function automatic void init_tables();
    for (int n = 0; n < SLICES * FLOWS; n++) begin
      flow_next_seq[n] = 0;
      flow_left_seq[n] = 0;
      flow_outstanding[n] = 0;
      flow_budget[n] = -1;
      flow_length[n] = 0;
      flow_departed[n] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      offer_permille[s] = 0;
      pull_permille[s] = 0;
      pull_period[s] = 0;
      port_random_slice[s] = 1'b0;
      port_slice[s] = s;
      port_slice_mask[s] = 8'hFF;
      port_k_lo[s] = 0;
      port_k_count[s] = 64;
      port_len_lo[s] = 64;
      port_len_hi[s] = 1518;
      port_in_turn[s] = 1'b0;
      port_turn[s] = 0;
      port_busy[s] = 1'b0;
      will_transfer[s] = 1'b0;
      pull_history[s] = '0;
      slice_budget[s] = -1;
      ingress_desc[s] = '0;
    end
    models_reset();
  endfunction

  // descriptor generation
  function automatic bit generate_descriptor(int i, output logic [47:0] desc);
    int s;
    int k;
    int f;
    int sf;
    int length;
    longint tag;
    desc = '0;
    if (port_random_slice[i]) begin
      logic [7:0] mask;
      mask = port_slice_mask[i];
      if (mask == 0)
        return 1'b0;
      do
        s = $urandom_range(SLICES - 1);
      while (!mask[s]);
    end else begin
      s = port_slice[i];
    end
    if (slice_budget[s] == 0)
      return 1'b0;
    if (port_in_turn[i])
      k = port_k_lo[i] + port_turn[i] % port_k_count[i];
    else
      k = port_k_lo[i] + $urandom_range(port_k_count[i] - 1);
    f = port_all_flows ? $urandom_range(FLOWS - 1) : port_flow(i, s, k);
    if (f >= FLOWS)
      return 1'b0;
    sf = sf_index(s, f);
    if (flow_budget[sf] == 0)
      return 1'b0;
    if (backlog_cap > 0 && flow_outstanding[sf] >= backlog_cap)
      return 1'b0;
    if (flow_length[sf] > 0)
      length = flow_length[sf];
    else
      length = $urandom_range(port_len_hi[i], port_len_lo[i]);
    tag = flow_tag[sf] + longint'(length) * longint'(weight_model[sf]);
    if (tag_limit > 0 && tag >= tag_limit)
      return 1'b0;
    if (next_handle >= MAX_DESC) begin
      fail("bench ran out of buffer handles");
      return 1'b0;
    end
    flow_tag[sf] = tag;
    desc = {3'(s), 9'(f), 14'(length), 22'(next_handle)};
    sent_desc[next_handle] = desc;
    sent_state[next_handle] = STATE_OFFERED;
    sent_tag[next_handle] = tag;
    port_handle[i] = next_handle;
    next_handle++;
    flow_outstanding[sf]++;
    outstanding_total++;
    if (flow_budget[sf] > 0)
      flow_budget[sf]--;
    if (slice_budget[s] > 0)
      slice_budget[s]--;
    port_turn[i]++;
    return 1'b1;
  endfunction

  function automatic int register_descriptor(int s, int f, int length);
    int h;
    h = next_handle;
    next_handle++;
    sent_desc[h] = {3'(s), 9'(f), 14'(length), 22'(h)};
    sent_state[h] = STATE_OFFERED;
    sent_tag[h] = 0;
    flow_outstanding[sf_index(s, f)]++;
    outstanding_total++;
    return h;
  endfunction

  function automatic void accept(int i);
    int h;
    int s;
    int sf;
    h = port_handle[i];
    s = sent_desc[h][47:45];
    sf = sf_index(s, sent_desc[h][44:36]);
    if (core_low_run > 1 || (core_low_run == 0 && core_high_run <= INGRESS_CLOSED && core_reset_done))
      fail($sformatf("ingress%0d accepted a descriptor at an edge with rst_n low at this and the %0d edges before, or %0d edges after its release",
                     i, core_low_run - 1, core_high_run));
    sent_state[h] = STATE_ACCEPTED;
    sent_seq[h] = flow_next_seq[sf];
    flow_next_seq[sf]++;
    bench_enq[s]++;
    held[s]++;
    if (cycle >= window_start && cycle < window_end) begin
      window_enq[s]++;
      window_port[i]++;
    end
    if (order_capture) begin
      capture_key[s].push_back((sent_tag[h] >> GRAN_RESET) * 64'd1048576 + capture_key[s].size());
      capture_handle[s].push_back(h);
    end
    last_accept_cycle = cycle;
    port_busy[i] = 1'b0;
  endfunction

  function automatic void depart(int e, logic [47:0] desc);
    int h;
    int s;
    int sf;
    h = desc[21:0];
    if (h >= next_handle || sent_state[h] == STATE_NONE) begin
      fail($sformatf("egress%0d returned %012h, a handle never sent", e, desc));
      return;
    end
    if (sent_state[h] == STATE_OFFERED) begin
      fail($sformatf("egress%0d returned %012h before it was accepted", e, desc));
      return;
    end
    if (sent_state[h] == STATE_LEFT) begin
      fail($sformatf("egress%0d returned %012h a second time", e, desc));
      return;
    end
    if (sent_state[h] == STATE_FLUSHED) begin
      fail($sformatf("egress%0d returned %012h, which was held before a core reset", e, desc));
      return;
    end
    if (desc !== sent_desc[h]) begin
      fail($sformatf("egress%0d returned %012h, sent as %012h", e, desc, sent_desc[h]));
      return;
    end
    s = desc[47:45];
    if (s != e)
      fail($sformatf("descriptor %012h for slice %0d left at egress%0d", desc, s, e));
    sf = sf_index(s, desc[44:36]);
    if (sent_seq[h] + 1 <= flow_left_seq[sf])
      fail($sformatf("slice %0d flow %0d: descriptor %0d of the flow left after descriptor %0d", s, desc[44:36],
                     sent_seq[h], flow_left_seq[sf] - 1));
    else
      flow_left_seq[sf] = sent_seq[h] + 1;
    if (order_check && expected_order[s].size() > 0) begin
      int expected;
      expected = expected_order[s].pop_front();
      if (expected != h)
        fail($sformatf("slice %0d drain order: %012h left where %012h was expected", s, desc, sent_desc[expected]));
      else
        order_matched++;
    end
    if (log_departures)
      departure_log[s].push_back(h);
    sent_state[h] = STATE_LEFT;
    flow_outstanding[sf]--;
    flow_departed[sf]++;
    outstanding_total--;
    held[s]--;
    bench_deq[s]++;
    if (cycle >= window_start && cycle < window_end)
      window_deq[s]++;
  endfunction

  always @(posedge clk)
    rst_sampled = rst_n;

  int fabric_high_run = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_low_run++;
      fabric_high_run = 0;
      if (fabric_low_run >= 3)
        fabric_reset_done = 1'b1;
    end else begin
      fabric_low_run = 0;
      fabric_high_run++;
    end
  end

  // core cycle: outputs are read at the falling edge, after the rising edge that set them, and inputs are driven
  always @(negedge clk) begin
    cycle++;

    if (rst_sampled !== 1'b1) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run >= 3)
        core_reset_done = 1'b1;
    end else begin
      // a pulse of minimum length covers only two edges, and the synchroniser still holds the core in reset here
      if (core_low_run > 0) begin
        core_release();
        core_reset_done = 1'b1;
      end
      core_low_run = 0;
      core_high_run++;
    end

    // every input opens within its bound after a core reset
    for (int i = 0; i < SLICES; i++) begin
      if (core_high_run == 0)
        ready_seen[i] = 1'b0;
      else if (ingress_ready[i] === 1'b1)
        ready_seen[i] = 1'b1;
      if (core_reset_done && core_high_run == INGRESS_OPEN_BY + 1 && !ready_seen[i])
        fail($sformatf("ingress%0d_ready still low %0d cycles after the core reset", i, INGRESS_OPEN_BY));
    end

    // outputs known once reset has acted
    if (core_reset_done) begin
      if ($isunknown(ingress_ready))
        fail($sformatf("ingress_ready unknown: %b", ingress_ready));
      if ($isunknown(egress_valid))
        fail($sformatf("egress_valid unknown: %b", egress_valid));
      for (int e = 0; e < SLICES; e++)
        if ($isunknown(egress_desc[e]))
          fail($sformatf("egress%0d_desc unknown", e));
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end

    // egress answers and pulls
    for (int e = 0; e < SLICES; e++) begin
      if (core_reset_done && egress_valid[e] === 1'b1) begin
        answers++;
        if (!pull_history[e][ANSWER_LATENCY-1]) begin
          fail($sformatf("egress%0d_valid without a pull %0d cycles before", e, ANSWER_LATENCY));
          latency_max = 999;
        end else if (latency_max < ANSWER_LATENCY) begin
          latency_max = ANSWER_LATENCY;
        end
        if (core_low_run >= 3)
          fail($sformatf("egress%0d answered a pull with a descriptor during core reset", e));
        depart(e, egress_desc[e]);
      end else if (core_reset_done && egress_valid[e] === 1'b0 && egress_desc[e] !== 48'd0) begin
        fail($sformatf("egress%0d_desc is %012h while egress%0d_valid is low", e, egress_desc[e], e));
      end
      egress_pull[e] = ($urandom_range(999) < pull_permille[e]);
      if (pull_period[e] > 0)
        egress_pull[e] = (cycle % pull_period[e] == 0);
      pull_history[e] = {pull_history[e][2:0], egress_pull[e]};
    end

    // ingress transfers of the rising edge just past, then the next offers
    for (int i = 0; i < SLICES; i++) begin
      if (will_transfer[i])
        accept(i);
      if (!port_busy[i] && script_mode && script[i].size() > 0) begin
        ingress_desc[i] = script[i].pop_front();
        port_handle[i] = ingress_desc[i][21:0];
        port_busy[i] = 1'b1;
      end
      if (!port_busy[i] && gen_enable && $urandom_range(999) < offer_permille[i]) begin
        logic [47:0] desc;
        if (generate_descriptor(i, desc)) begin
          port_busy[i] = 1'b1;
          ingress_desc[i] = desc;
        end
      end
      ingress_valid[i] = port_busy[i];
      if (!port_busy[i])
        ingress_desc[i] = {$urandom, $urandom};
      will_transfer[i] = port_busy[i] && (ingress_ready[i] === 1'b1);
    end
  end

  // AHB master on hclk
  always @(negedge hclk) begin
    if (fabric_reset_done) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        fail($sformatf("AHB outputs unknown: %b %b %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      if ((fabric_low_run >= 1 || fabric_high_run < FABRIC_IDLE_EDGES) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not idle with OKAY during or just after a fabric reset");
    end
  end

  int ahb_core_waits_max = 0;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output int waits, output bit aborted);
    bit first_error;
    first_error = 1'b0;
    waits = 0;
    error = 1'b0;
    aborted = 1'b0;
    read_data = '0;
    @(negedge hclk);
    if (hresetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;

    // address phase ends at the first rising edge with hready high
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (hresetn !== 1'b1) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      if (waits > AHB_HANG) begin
        fail($sformatf("AHB hreadyout stayed low before the access to %08h", address));
        ahb_idle();
        aborted = 1'b1;
        return;
      end
    end
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? data : $urandom;
    if (hresetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end

    // data phase
    waits = 0;
    while (ahb_hready !== 1'b1) begin
      if (ahb_hresp === 1'b1)
        first_error = 1'b1;
      else if (first_error)
        fail($sformatf("AHB ERROR response to %08h dropped before its second cycle", address));
      @(negedge hclk);
      waits++;
      if (hresetn !== 1'b1) begin
        aborted = 1'b1;
        return;
      end
      if (waits > AHB_HANG) begin
        fail($sformatf("AHB access to %08h hung", address));
        aborted = 1'b1;
        return;
      end
    end
    error = (ahb_hresp === 1'b1);
    if (error && !first_error)
      fail($sformatf("AHB ERROR response to %08h without its first cycle", address));
    if (!error && first_error)
      fail($sformatf("AHB response to %08h started as ERROR and ended as OKAY", address));
    read_data = ahb_hrdata;
    if (!error && address[15:0] >= 16'h0008 && waits > ahb_core_waits_max)
      ahb_core_waits_max = waits;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b1, address, data, 3'd2, read_data, error, waits, aborted);
    if (aborted)
      fail($sformatf("AHB write of %s aborted", what));
    else if (error != expect_error)
      fail($sformatf("AHB write of %s to %08h: %s response, %s expected", what, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (waits > AHB_WAIT_BOUND)
      fail($sformatf("AHB write of %s took %0d wait states, bound %0d", what, waits, AHB_WAIT_BOUND));
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] value, input bit expect_error,
                          input string what);
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b0, address, '0, 3'd2, value, error, waits, aborted);
    if (aborted)
      fail($sformatf("AHB read of %s aborted", what));
    else if (error != expect_error)
      fail($sformatf("AHB read of %s at %08h: %s response, %s expected", what, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (waits > AHB_WAIT_BOUND)
      fail($sformatf("AHB read of %s took %0d wait states, bound %0d", what, waits, AHB_WAIT_BOUND));
    if (address[15:0] < 16'h0008 && !error && waits != 0)
      fail($sformatf("AHB read of %s took %0d wait states, a fabric register has none", what, waits));
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    ahb_read(address, value, 1'b0, what);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("AHB read of %s at %08h returned %08h, expected %08h", what, address, value & mask,
                     expected & mask));
  endtask

  task automatic set_weight(int s, int f, logic [15:0] weight);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b1, weight_address(s, f), {16'h0, weight}, 3'd2, read_data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("AHB write of WEIGHT[%0d][%0d] to %08h: %s", s, f, weight_address(s, f),
                     aborted ? "aborted" : "ERROR response, OKAY expected"));
    else
      weight_model[sf_index(s, f)] = weight;
    if (waits > AHB_WAIT_BOUND)
      fail($sformatf("AHB write of WEIGHT[%0d][%0d] took %0d wait states, bound %0d", s, f, waits, AHB_WAIT_BOUND));
  endtask

  task automatic check_weight(int s, int f);
    ahb_expect(weight_address(s, f), {16'h0, weight_model[sf_index(s, f)]}, 32'hFFFF_FFFF,
               $sformatf("WEIGHT[%0d][%0d]", s, f));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int start;
    // STATUS may still show the core ready for 3 hclk cycles after a reset, so the poll starts later
    repeat (4) @(posedge hclk);
    start = cycle;
    status = '0;
    while (status[0] !== 1'b1) begin
      ahb_read(32'h0000_0004, status, 1'b0, "STATUS");
      if (status[31:1] !== '0)
        fail($sformatf("STATUS reads %08h, bits 31:1 must be 0", status));
      if (cycle - start > 2000) begin
        fail("STATUS never showed the core ready");
        return;
      end
    end
  endtask

  // resets, driven between clock edges because both pins are asynchronous
  task automatic core_reset_assert();
    @(posedge clk);
    #(core_period * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    #(core_period * (0.1 + 0.8 * $urandom_range(1000) / 1000.0));
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(0.2 + 2.0 * $urandom_range(1000) / 1000.0);
    hresetn = 1'b0;
  endtask

  // the manager keeps the bus idle until the third edge after the release, then takes the next cycle
  task automatic fabric_reset_release(int cycles);
    repeat (cycles) @(posedge hclk);
    #(0.2 + 2.0 * $urandom_range(1000) / 1000.0);
    hresetn = 1'b1;
    repeat (FABRIC_IDLE_EDGES) @(posedge hclk);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  // counters
  int snap_enq [SLICES];
  int snap_deq [SLICES];
  int snap_mig [SLICES];

  task automatic snapshot(bit exact);
    logic [31:0] value;
    ahb_write(32'h0000_0008, $urandom, 1'b0, "SNAPSHOT");
    for (int s = 0; s < SLICES; s++) begin
      ahb_read(counter_address(s, 0), value, 1'b0, $sformatf("ENQ[%0d]", s));
      snap_enq[s] = value;
      ahb_read(counter_address(s, 1), value, 1'b0, $sformatf("DEQ[%0d]", s));
      snap_deq[s] = value;
      ahb_read(counter_address(s, 2), value, 1'b0, $sformatf("MIG[%0d]", s));
      snap_mig[s] = value;
      if (exact && snap_enq[s] != bench_enq[s])
        fail($sformatf("ENQ[%0d] snapshot %0d, bench counted %0d", s, snap_enq[s], bench_enq[s]));
      if (exact && snap_deq[s] != bench_deq[s])
        fail($sformatf("DEQ[%0d] snapshot %0d, bench counted %0d", s, snap_deq[s], bench_deq[s]));
    end
  endtask

  // traffic control
  function automatic void ports_off();
    for (int i = 0; i < SLICES; i++)
      offer_permille[i] = 0;
  endfunction

  function automatic void pulls(int permille);
    for (int e = 0; e < SLICES; e++)
      pull_permille[e] = permille;
  endfunction

  function automatic void port_fixed(int i, int s, int k_lo, int k_count, int len_lo, int len_hi, int permille);
    port_random_slice[i] = 1'b0;
    port_slice[i] = s;
    port_k_lo[i] = k_lo;
    port_k_count[i] = k_count;
    port_len_lo[i] = len_lo;
    port_len_hi[i] = len_hi;
    offer_permille[i] = permille;
  endfunction

  function automatic void port_spread(int i, logic [7:0] mask, int k_lo, int k_count, int len_lo, int len_hi,
                                      int permille);
    port_random_slice[i] = 1'b1;
    port_slice_mask[i] = mask;
    port_k_lo[i] = k_lo;
    port_k_count[i] = k_count;
    port_len_lo[i] = len_lo;
    port_len_hi[i] = len_hi;
    offer_permille[i] = permille;
  endfunction

  function automatic int busy_ports();
    int count;
    count = 0;
    for (int i = 0; i < SLICES; i++)
      count += port_busy[i];
    return count;
  endfunction

  task automatic drain_all(int limit);
    int start;
    gen_enable = 1'b0;
    pulls(1000);
    start = cycle;
    while ((outstanding_total > 0 || busy_ports() > 0) && cycle - start < limit)
      @(negedge clk);
    if (outstanding_total > 0 || busy_ports() > 0) begin
      string text;
      text = "";
      for (int s = 0; s < SLICES; s++)
        text = {text, $sformatf(" %0d", held[s])};
      fail($sformatf("drain did not finish in %0d cycles: %0d descriptors outstanding, %0d ports still offering, held per slice%s",
                     limit, outstanding_total, busy_ports(), text));
    end
    wait_cycles(12);
  endtask

  task automatic measure(int length);
    for (int s = 0; s < SLICES; s++) begin
      window_enq[s] = 0;
      window_deq[s] = 0;
      window_port[s] = 0;
    end
    window_start = cycle + 2;
    window_end = window_start + length;
    while (cycle <= window_end)
      @(negedge clk);
  endtask

  function automatic int lowest_permille(ref int counts [SLICES], input int length);
    int lowest;
    lowest = 1000000;
    for (int s = 0; s < SLICES; s++)
      if (counts[s] * 1000 / length < lowest)
        lowest = counts[s] * 1000 / length;
    return lowest;
  endfunction

  function automatic string list_counts(ref int counts [SLICES]);
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++)
      text = {text, $sformatf(" %0d", counts[s])};
    return text;
  endfunction

  task automatic power_up(bit minimum);
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    fork
      core_reset_release(minimum ? CORE_RESET_MIN : CORE_RESET_MIN + 8);
      fabric_reset_release(minimum ? FABRIC_RESET_MIN : FABRIC_RESET_MIN + 4);
    join
    wait_core_ready();
    note("core ready");
  endtask

  function automatic int blocked_for();
    return cycle - last_accept_cycle;
  endfunction

  task automatic fill_until_blocked(int limit);
    int start;
    start = cycle;
    last_accept_cycle = cycle;
    while (blocked_for() < 150 && cycle - start < limit)
      @(negedge clk);
    if (blocked_for() < 150)
      fail($sformatf("ingress still accepting after %0d cycles with egress paused", limit));
  endtask

  // mode 0: quiescent, OCC equals the bench's count; 1: ingress blocked behind a full store; 2: bounds only
  task automatic check_occupancy(int mode);
    logic [31:0] value;
    logic [31:0] taken;
    // with no traffic, OCC is what the slice took (ENQ) less what it returned (DEQ), whatever the top still buffers
    if (mode != 2)
      snapshot(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      ahb_read(occ_address(s), value, 1'b0, $sformatf("OCC[%0d]", s));
      taken = snap_enq[s] - snap_deq[s];
      if (mode != 2 && value !== taken)
        fail($sformatf("OCC[%0d] is %0d with no traffic, but ENQ less DEQ is %0d", s, value, taken));
      if (value > STORE_LIMIT)
        fail($sformatf("OCC[%0d] is %0d, above the limit of %0d", s, value, STORE_LIMIT));
      if (value[31:10] !== '0)
        fail($sformatf("OCC[%0d] reads %08h, bits 31:10 must be 0", s, value));
      if (mode == 1 && value < STORE_LIMIT - 2)
        fail($sformatf("OCC[%0d] is %0d with ingress blocked, so the store stopped short of %0d", s, value,
                       STORE_LIMIT - 2));
      if (value > held[s])
        fail($sformatf("OCC[%0d] is %0d, more than the %0d descriptors sent to it", s, value, held[s]));
      if (mode == 0 && value != held[s])
        fail($sformatf("OCC[%0d] is %0d, the bench holds %0d", s, value, held[s]));
    end
  endtask

  // workload: the figures
  task automatic run_workload();
    int shift;
    int steady_enq;
    int steady_deq;
    int migrating_enq;
    int migrating_deq;
    int base_mig [SLICES];
    int base_deq [SLICES];

    shift = 3;
    snapshot(1'b1);
    for (int s = 0; s < SLICES; s++)
      base_mig[s] = snap_mig[s];

    // steady: short frames at inverse weight 1 keep every tag in the fine level
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, (i + shift) % SLICES, 0, 64, 64, 256, 1000);
    pulls(0);
    gen_enable = 1'b1;
    wait_cycles(300);
    pulls(1000);
    wait_cycles(200);
    measure(3000);
    steady_enq = lowest_permille(window_enq, 3000);
    steady_deq = lowest_permille(window_deq, 3000);
    note($sformatf("steady window of 3000 cycles, enqueued per slice%s, dequeued per slice%s",
                   list_counts(window_enq), list_counts(window_deq)));
    drain_all(4000);
    snapshot(1'b1);
    for (int s = 0; s < SLICES; s++)
      if (snap_mig[s] != base_mig[s])
        fail($sformatf("steady phase: MIG[%0d] moved by %0d, so a tag left the fine level", s,
                       snap_mig[s] - base_mig[s]));

    // migrating: 64-byte frames at inverse weight 65,535 put every tag in level 1 or 2
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS; f++)
        set_weight(s, f, 16'hFFFF);
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, (i + shift) % SLICES, 0, 64, 64, 64, 1000);
    port_all_flows = 1'b1;
    snapshot(1'b1);
    for (int s = 0; s < SLICES; s++) begin
      base_mig[s] = snap_mig[s];
      base_deq[s] = snap_deq[s];
    end
    pulls(0);
    gen_enable = 1'b1;
    wait_cycles(900);
    pulls(1000);
    wait_cycles(300);
    measure(3000);
    migrating_enq = lowest_permille(window_enq, 3000);
    migrating_deq = lowest_permille(window_deq, 3000);
    note($sformatf("migrating window of 3000 cycles, enqueued per slice%s, dequeued per slice%s",
                   list_counts(window_enq), list_counts(window_deq)));
    drain_all(8000);
    port_all_flows = 1'b0;
    snapshot(1'b1);
    for (int s = 0; s < SLICES; s++) begin
      note($sformatf("migrating phase slice %0d: %0d moves for %0d dequeues", s, snap_mig[s] - base_mig[s],
                     snap_deq[s] - base_deq[s]));
      if (snap_mig[s] - base_mig[s] < snap_deq[s] - base_deq[s])
        fail($sformatf("migrating phase slice %0d: %0d moves for %0d dequeues, so some descriptor never migrated", s,
                       snap_mig[s] - base_mig[s], snap_deq[s] - base_deq[s]));
    end

    $display("FIGURE steady_enq_permille %0d", steady_enq);
    $display("FIGURE steady_deq_permille %0d", steady_deq);
    $display("FIGURE migrating_enq_permille %0d", migrating_enq);
    $display("FIGURE migrating_deq_permille %0d", migrating_deq);
    $display("FIGURE pull_latency_max_cycles %0d", latency_max);
    if (steady_enq < 1000 || steady_deq < 1000)
      fail($sformatf("steady rates %0d and %0d per mille, below 1000", steady_enq, steady_deq));
    if (migrating_enq < 750 || migrating_deq < 750)
      fail($sformatf("migrating rates %0d and %0d per mille, below 750", migrating_enq, migrating_deq));
    if (latency_max > 5)
      fail($sformatf("pull latency %0d cycles, above 5", latency_max));
  endtask

  function automatic int lowest_held();
    int lowest;
    lowest = held[0];
    for (int s = 1; s < SLICES; s++)
      if (held[s] < lowest)
        lowest = held[s];
    return lowest;
  endfunction

  // few backlogged flows a slice: 64-byte frames whose increments are one or two level-1 bins at GRAN 16
  task automatic run_few_flow();
    int gran [9];
    int flows [9];
    int inverse [9];
    bit counted [9];
    int shift;
    int oldest;
    int enq_lowest;
    int deq_lowest;

    // 64 x 32,768 is one level-1 bin at GRAN 16. Two bins would need 65,536, one more than the weight field holds,
    // so 65,535 stands for them and falls 64 tag units short. Four flows and GRAN 18 are measured but not counted.
    // Each case starts with V behind the last one's descriptors, and a case that moves V more slowly than the one
    // before takes longer to clear them, so the cases run in order of V's advance per descriptor.
    gran = '{16, 16, 16, 16, 16, 18, 18, 18, 18};
    flows = '{4, 2, 1, 2, 1, 2, 1, 2, 1};
    inverse = '{65535, 32768, 32768, 65535, 65535, 32768, 32768, 65535, 65535};
    counted = '{0, 1, 1, 1, 1, 0, 0, 0, 0};
    shift = 5;
    oldest = 0;
    enq_lowest = 1000000;
    deq_lowest = 1000000;
    foreach (gran[c]) begin
      int mark;
      int start;
      int warm;
      int enq;
      int deq;
      int probe_deq [SLICES];
      string label;
      label = $sformatf("GRAN %0d, flows %0d, inverse weight %0d", gran[c], flows[c], inverse[c]);

      if (gran[c] != gran_model[0]) begin
        drain_all(12000);
        for (int s = 0; s < SLICES; s++) begin
          ahb_write(gran_address(s), 32'(gran[c]), 1'b0, $sformatf("GRAN[%0d]", s));
          gran_model[s] = gran[c];
          ahb_expect(gran_address(s), 32'(gran[c]), 32'hFFFF_FFFF, $sformatf("GRAN[%0d]", s));
        end
      end

      // fresh flows for every case, offered in turn
      for (int s = 0; s < SLICES; s++)
        for (int k = 4 * c; k < 4 * c + flows[c]; k++)
          set_weight(s, port_flow((s + SLICES - shift) % SLICES, s, k), 16'(inverse[c]));
      for (int i = 0; i < SLICES; i++) begin
        port_fixed(i, (i + shift) % SLICES, 4 * c, flows[c], 64, 64, 1000);
        port_in_turn[i] = 1'b1;
      end
      gen_enable = 1'b1;

      if (outstanding_total == 0) begin
        pulls(0);
        start = cycle;
        while (lowest_held() < STORE_LIMIT - 64 && cycle - start < 3000)
          @(negedge clk);
      end
      pulls(1000);

      // warm-up lasts until every descriptor taken before the pulls or the switch has left
      mark = next_handle;
      start = cycle;
      while (oldest < mark && cycle - start < 30000) begin
        while (oldest < mark && sent_state[oldest] != STATE_ACCEPTED && sent_state[oldest] != STATE_OFFERED)
          oldest++;
        if (oldest < mark)
          @(negedge clk);
      end
      if (oldest < mark)
        fail($sformatf("%s: descriptors taken before the case still held after %0d cycles", label, cycle - start));
      wait_cycles(300);
      warm = cycle - start;

      if (lowest_held() < STORE_LIMIT - 64)
        fail($sformatf("%s: store not backlogged at the start of the window, held per slice%s", label,
                       list_counts(held)));
      measure(2000);
      if (lowest_held() < STORE_LIMIT - 64)
        fail($sformatf("%s: store not backlogged at the end of the window, held per slice%s", label,
                       list_counts(held)));
      enq = lowest_permille(window_enq, 2000);
      deq = lowest_permille(window_deq, 2000);
      note($sformatf("%s: warm-up %0d cycles, window of 2000 cycles, enqueued per slice%s, dequeued per slice%s",
                     label, warm, list_counts(window_enq), list_counts(window_deq)));
      note($sformatf("%s: %0d per mille enqueued, %0d dequeued", label, enq, deq));
      if (counted[c]) begin
        if (enq < enq_lowest)
          enq_lowest = enq;
        if (deq < deq_lowest)
          deq_lowest = deq;
      end

      // spaced pulls against the full store, each answered exactly four cycles later
      pulls(0);
      wait_cycles(ANSWER_LATENCY + 1);
      for (int s = 0; s < SLICES; s++)
        probe_deq[s] = bench_deq[s];
      for (int e = 0; e < SLICES; e++)
        pull_period[e] = 8;
      wait_cycles(16 * 8);
      for (int e = 0; e < SLICES; e++)
        pull_period[e] = 0;
      wait_cycles(ANSWER_LATENCY + 1);
      for (int s = 0; s < SLICES; s++)
        if (bench_deq[s] == probe_deq[s])
          fail($sformatf("%s: slice %0d answered none of 16 spaced pulls with a descriptor", label, s));
    end

    drain_all(12000);
    for (int i = 0; i < SLICES; i++)
      port_in_turn[i] = 1'b0;
    $display("FIGURE few_flow_enq_permille %0d", enq_lowest);
    $display("FIGURE few_flow_deq_permille %0d", deq_lowest);
  endtask

  // one input to one slice, every input to one slice, and one slice blocked
  task automatic run_stream();
    port_fixed(0, 5, 0, 64, 64, 1518, 1000);
    pull_permille[5] = 0;
    gen_enable = 1'b1;
    wait_cycles(60);
    pull_permille[5] = 1000;
    wait_cycles(100);
    measure(2000);
    note($sformatf("ingress0 to slice 5: %0d transfers and %0d dequeues in 2000 cycles", window_port[0],
                   window_deq[5]));
    if (window_port[0] != 2000)
      fail($sformatf("ingress0 streaming to slice 5 moved %0d descriptors in 2000 cycles", window_port[0]));
    drain_all(3000);

    // one flow alone, so that every enqueue takes its last tag from the bypass
    port_fixed(0, 5, 9, 1, 64, 1518, 1000);
    pull_permille[5] = 0;
    gen_enable = 1'b1;
    wait_cycles(60);
    pull_permille[5] = 1000;
    wait_cycles(100);
    measure(2000);
    note($sformatf("one flow from ingress0 to slice 5: %0d transfers and %0d dequeues in 2000 cycles", window_port[0],
                   window_deq[5]));
    // the scrub may hold the enqueue for one cycle after 16 cycles kept out of the flow's bank
    if (window_port[0] < 2000 * 16 / 17)
      fail($sformatf("ingress0 streaming one flow to slice 5 moved %0d descriptors in 2000 cycles", window_port[0]));
    drain_all(3000);

    for (int i = 0; i < SLICES; i++)
      port_fixed(i, 2, 0, 64, 64, 1518, 1000);
    pulls(1000);
    gen_enable = 1'b1;
    wait_cycles(200);
    measure(2000);
    note($sformatf("every input to slice 2: %0d taken in 2000 cycles, per input%s", window_enq[2],
                   list_counts(window_port)));
    if (window_enq[2] != 2000)
      fail($sformatf("slice 2 took %0d descriptors in 2000 cycles from eight saturated inputs", window_enq[2]));
    for (int i = 0; i < SLICES; i++)
      if (window_port[i] < 2000 / SLICES - 8)
        fail($sformatf("round robin gave ingress%0d %0d of 2000 transfers into slice 2", i, window_port[i]));
    drain_all(4000);

    // slice 3 blocked by its paused egress must not slow the other columns
    port_fixed(0, 3, 0, 64, 64, 1518, 1000);
    for (int i = 1; i < SLICES; i++)
      port_fixed(i, (i + 3) % SLICES, 0, 64, 64, 1518, 1000);
    pulls(1000);
    pull_permille[3] = 0;
    gen_enable = 1'b1;
    wait_cycles(1200);
    measure(2000);
    note($sformatf("slice 3 blocked: transfers per input%s", list_counts(window_port)));
    for (int i = 1; i < SLICES; i++)
      if (window_port[i] != 2000)
        fail($sformatf("ingress%0d moved %0d of 2000 while slice 3 was blocked", i, window_port[i]));
    if (window_port[0] != 0)
      fail($sformatf("ingress0 moved %0d descriptors into the full slice 3", window_port[0]));
    check_occupancy(2);
    drain_all(4000);

    // every column in turn is held full and pulled once in eight cycles while all eight inputs wait on it. The
    // fixed period makes the stalls regular, so an arbiter that moves its pointer while stalled serves few inputs.
    pulls(0);
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 0, 64, 64, 1518, 1000);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    for (int s = 0; s < SLICES; s++) begin
      int taken;
      for (int i = 0; i < SLICES; i++)
        port_fixed(i, s, 0, 64, 64, 1518, 1000);

      // release the descriptors still queued for the previous columns
      if (s == 0)
        pulls(1000);
      else
        pull_permille[s - 1] = 1000;
      pull_permille[s] = 0;
      wait_cycles(80);
      pulls(0);
      wait_cycles(120);

      pull_period[s] = 8;
      wait_cycles(40);
      measure(960);
      pull_period[s] = 0;
      taken = window_enq[s];
      note($sformatf("slice %0d held full and pulled every 8 cycles: %0d taken, per input%s", s, taken,
                     list_counts(window_port)));
      if (taken < 960 / 8 - 4 || taken > 960 / 8 + 4)
        fail($sformatf("slice %0d took %0d descriptors for %0d pulls while full", s, taken, 960 / 8));
      for (int i = 0; i < SLICES; i++)
        if (window_port[i] < taken / SLICES - 6 || window_port[i] > taken / SLICES + 6)
          fail($sformatf("round robin under back-pressure gave ingress%0d %0d of %0d transfers into slice %0d", i,
                         window_port[i], taken, s));
    end
    drain_all(6000);
  endtask

  // coarse bins due while traffic continues, and tags on coarse-bin boundaries
  task automatic run_draining();
    int lengths [6];
    int weights [6];
    int mixed [8];
    lengths = '{8192, 1550, 8192, 8192, 64, 16383};
    weights = '{256, 1353, 8192, 8, 1, 65535};
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++) begin
        flow_length[sf_index(s, 8 * k)] = lengths[k];
        if (weights[k] != 1)
          set_weight(s, 8 * k, 16'(weights[k]));
      end
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 0, 6, 64, 64, 1000);
    backlog_cap = 24;
    gen_enable = 1'b1;
    for (int round = 0; round < 12; round++) begin
      for (int e = 0; e < SLICES; e++)
        pull_permille[e] = (round % 3 == 0) ? 1000 : $urandom_range(1000, 200);
      wait_cycles(250);
    end
    drain_all(6000);
    backlog_cap = 0;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++)
        flow_length[sf_index(s, 8 * k)] = 0;

    mixed = '{1, 3, 64, 700, 9000, 30000, 65535, 2};
    for (int s = 0; s < SLICES; s++)
      for (int f = 8; f < 16; f++)
        set_weight(s, f, 16'(mixed[f - 8]));
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'hFF, 0, 2, 64, 16383, 700);
    gen_enable = 1'b1;
    for (int round = 0; round < 16; round++) begin
      for (int e = 0; e < SLICES; e++)
        pull_permille[e] = (round % 4 == 1) ? 0 : $urandom_range(1000, 150);
      for (int i = 0; i < SLICES; i++)
        offer_permille[i] = (round % 5 == 3) ? 0 : $urandom_range(1000, 300);
      wait_cycles(300);
    end
    drain_all(8000);
    snapshot(1'b1);
    for (int s = 0; s < SLICES; s++)
      if (snap_mig[s] == 0)
        fail($sformatf("draining run made no migration in slice %0d", s));
    note($sformatf("moves per slice%s", list_counts(snap_mig)));
  endtask

  // the store filled with egress paused, then drained; each input feeds one slice, so that a full slice
  // cannot hold back the filling of another through the input's own queue
  task automatic run_fill();
    pulls(0);
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 0, 64, 64, 16383, 1000);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    gen_enable = 1'b0;
    note($sformatf("filled, held per slice%s", list_counts(held)));
    check_occupancy(1);

    for (int s = 0; s < SLICES; s++) begin
      ahb_write(gran_address(s), GRAN_MAX, 1'b1, $sformatf("GRAN[%0d] while not empty", s));
      ahb_expect(gran_address(s), GRAN_RESET, 32'hFFFF_FFFF, $sformatf("GRAN[%0d]", s));
    end

    pulls(1000);
    wait_cycles(400);
    pulls(0);
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, (i + 1) % SLICES, 0, 64, 64, 16383, 1000);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    gen_enable = 1'b0;
    note($sformatf("filled again, held per slice%s", list_counts(held)));
    check_occupancy(1);
    drain_all(8000);
    check_occupancy(0);

    for (int s = 0; s < SLICES; s++) begin
      ahb_write(gran_address(s), GRAN_MAX, 1'b0, $sformatf("GRAN[%0d]", s));
      gran_model[s] = GRAN_MAX;
      ahb_expect(gran_address(s), GRAN_MAX, 32'hFFFF_FFFF, $sformatf("GRAN[%0d]", s));
    end
    pulls(0);
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, (i + 6) % SLICES, 0, 64, 64, 16383, 1000);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    gen_enable = 1'b0;
    check_occupancy(1);
    drain_all(8000);
    check_occupancy(0);

    // random destinations with egress paused: inputs block behind full slices, and the drain must still be exact
    pulls(0);
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'hFF, 0, 64, 64, 16383, 1000);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    gen_enable = 1'b0;
    check_occupancy(2);
    drain_all(8000);

    // The store of slice 0 filled to its limit, the last descriptors in falling fine bins of V's level-1 bin, so
    // that the last one the slice takes has the earliest tag and must answer the first pull. A guard in fine bin
    // 31 keeps level 0 occupied, so V stays at 0 while egress is paused.
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    begin
      int fill_handle [$];
      int taken;
      int start;
      set_weight(0, 300, 16'd128);
      for (int f = 100; f < 164; f++)
        set_weight(0, f, 16'd256);
      for (int j = 0; j < 24; j++)
        set_weight(0, 200 + j, 16'd128);
      fill_handle.push_back(register_descriptor(0, 300, 31 * 512 + 256));
      for (int n = 0; n < 916; n++)
        fill_handle.push_back(register_descriptor(0, 100 + n % 64, 16383));
      for (int j = 0; j < 24; j++)
        fill_handle.push_back(register_descriptor(0, 200 + j, (24 - j) * 512 + 256));
      foreach (fill_handle[n])
        script[0].push_back(sent_desc[fill_handle[n]]);
      pulls(0);
      script_mode = 1'b1;
      log_departures = 1'b1;
      departure_log[0].delete();
      fill_until_blocked(3000);
      snapshot(1'b0);
      taken = snap_enq[0] - snap_deq[0];
      note($sformatf("slice 0 filled with %0d descriptors, the last in fine bin %0d", taken, 24 - (taken - 918)));
      if (taken < 919 || taken > fill_handle.size())
        fail($sformatf("slice 0 took %0d descriptors of the fill, not up to its limit of %0d", taken, STORE_LIMIT));
      pull_period[0] = 20;
      start = cycle;
      while (departure_log[0].size() == 0 && cycle - start < 200)
        @(negedge clk);
      if (departure_log[0].size() == 0)
        fail("slice 0 answered no pull after its fill");
      else if (taken >= 919 && taken <= fill_handle.size() && departure_log[0][0] != fill_handle[taken - 1])
        fail($sformatf("slice 0 answered its first pull with %012h, but %012h, the last taken, has the earliest tag",
                       sent_desc[departure_log[0][0]], sent_desc[fill_handle[taken - 1]]));
      pull_period[0] = 0;
      drain_all(8000);
      script_mode = 1'b0;
      log_departures = 1'b0;
    end
  endtask

  // one flow at maximum length and inverse weight, backlogged behind a paused egress
  task automatic run_backlog();
    for (int s = 0; s < SLICES; s++) begin
      set_weight(s, 56, 16'hFFFF);
      flow_length[sf_index(s, 56)] = 16383;
    end
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 7, 1, 16383, 16383, 1000);
    pulls(0);
    gen_enable = 1'b1;
    fill_until_blocked(3000);
    gen_enable = 1'b0;
    note($sformatf("one flow a slice backlogged, held per slice%s", list_counts(held)));
    for (int s = 0; s < SLICES; s++)
      if (held[s] < 514)
        fail($sformatf("slice %0d backlog stopped at %0d descriptors", s, held[s]));
    check_occupancy(1);
    drain_all(10000);

    // far-future tags from where V now stands
    for (int s = 0; s < SLICES; s++) begin
      set_weight(s, 64, 16'd40000);
      flow_length[sf_index(s, 64)] = 9000;
    end
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 7, 3, 64, 16383, 1000);
    gen_enable = 1'b1;
    // Pull bursts against this backlog fill the bank write queues behind the bank reads, and every queued write
    // must still reach its own node. Eight rounds left a full queue in some banks no more than a few times.
    for (int round = 0; round < 12; round++) begin
      pulls((round % 2 == 0) ? 0 : 1000);
      wait_cycles(400);
    end
    drain_all(10000);
  endtask

  // all traffic on flow-state bank 0 while its weights are written
  task automatic run_onebank();
    int flows [3];
    flows = '{3, 64, 127};
    for (int i = 0; i < SLICES; i++)
      port_fixed(i, i, 0, 16, 64, 1518, 1000);
    pulls(1000);
    gen_enable = 1'b1;
    wait_cycles(300);
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++)
        set_weight(s, flows[round], 16'($urandom_range(9, 2)));
      for (int s = 0; s < SLICES; s++)
        check_weight(s, flows[round]);
    end
    wait_cycles(300);
    drain_all(4000);

    // The enqueue reads and writes bank 0 of slice 0 in every cycle, from eight flows in turn. A scrub visit to
    // bank 0 then waits 16 cycles and holds the enqueue for its read, and for its write of a tag behind V, while a
    // visit to banks 1 to 3 finds both ports free and takes 3 cycles. Four visits last at most 28 cycles.
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    for (int n = 1; n <= 8; n++)
      set_weight(0, 8 * n, 16'd2);
    for (int n = 0; n < 2800; n++) begin
      int h;
      h = register_descriptor(0, 8 * (n % 8 + 1), 1024);
      script[0].push_back(sent_desc[h]);
    end
    pulls(0);
    pull_permille[0] = 1000;
    script_mode = 1'b1;
    // V leaves 0 within 300 cycles, so from then on every idle flow is behind V when the scrub reaches it
    wait_cycles(400);
    measure(2000);
    begin
      int rounds;
      int quiet_rows;
      int most;
      // each round of four visits holds the enqueue twice, except in the eight rows of the busy flows, whose tags
      // stay ahead of V, and the top buffers a few transfers
      rounds = 2000 / 28;
      quiet_rows = 8;
      most = 2000 - 2 * rounds + quiet_rows + 6;
      note($sformatf("bank 0 busy in every cycle: ingress0 moved %0d descriptors in 2000 cycles, at most %0d expected",
                     window_port[0], most));
      if (window_port[0] > most)
        fail($sformatf("ingress0 moved %0d descriptors in 2000 cycles with bank 0 busy, so the scrub held the enqueue fewer than %0d times",
                       window_port[0], 2000 - most));
    end
    drain_all(4000);

    // Busy flows now fill bank 0 of rows 16-31, 48-63, 80-95 and 112-127, and the bank-0 flows of the other
    // rows stay idle behind V. Four visits last at most 28 cycles, so a window of 128 x 28 cycles holds at least
    // 127 whole rows, 63 of them idle, and a visit to an idle row holds the enqueue for its write as well.
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    for (int n = 0; n < 5600; n++) begin
      int h;
      int k;
      k = n % 64;
      h = register_descriptor(0, 32 * (k / 16) + 16 + k % 16, 4096);
      script[0].push_back(sent_desc[h]);
    end
    pulls(0);
    pull_permille[0] = 1000;
    // V leaves 0 after 16 rounds of the 64 flows
    wait_cycles(1400);
    measure(128 * 28);
    begin
      int most;
      most = 128 * 28 - (127 + 63) + 6;
      note($sformatf("bank 0 busy in half of the rows: ingress0 moved %0d descriptors in %0d cycles, at most %0d expected",
                     window_port[0], 128 * 28, most));
      if (window_port[0] > most)
        fail($sformatf("ingress0 moved %0d descriptors in %0d cycles with idle flows in half of the rows of bank 0, so the scrub held the enqueue fewer than %0d times",
                       window_port[0], 128 * 28, 128 * 28 - most));
    end
    drain_all(4000);
    script_mode = 1'b0;
  endtask

  // each reset alone, swept across an AHB write
  task automatic run_resets();
    logic [31:0] value;
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'hFF, 0, 64, 64, 1518, 700);
    pulls(800);
    gen_enable = 1'b1;

    for (int step = 0; step < 20; step++) begin
      int s;
      int f;
      bit write_done;
      bit error;
      int waits;
      bit aborted;
      logic [31:0] read_data;
      s = step % SLICES;
      f = 8 * step + 3;
      wait_cycles(100 + $urandom_range(60));
      write_done = 1'b0;
      fork
        begin
          ahb_access(1'b1, weight_address(s, f), 32'd77, 3'd2, read_data, error, waits, aborted);
          if (aborted)
            fail("AHB write around a core reset never finished");
          write_done = 1'b1;
        end
        begin
          #(step * 2.9 + 0.01 * $urandom_range(100));
          rst_n = 1'b0;
          core_reset_release(CORE_RESET_MIN);
          wait (write_done);
          if (step % 3 == 0) begin
            ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
          end else if (step % 3 == 1) begin
            ahb_read(weight_address(s, f), value, 1'b1, "WEIGHT while the core initialises");
          end else begin
            ahb_write(gran_address(s), GRAN_RESET + 1, 1'b1, "GRAN while the core initialises");
          end
        end
      join
      wait_core_ready();
      check_weight(s, f);
      ahb_expect(gran_address(s), GRAN_RESET, 32'hFFFF_FFFF, "GRAN after core reset");
    end

    for (int step = 0; step < 20; step++) begin
      int s;
      int f;
      logic [15:0] old_weight;
      logic [15:0] new_weight;
      logic [31:0] first;
      logic [31:0] second;
      bit error;
      int waits;
      bit aborted;
      logic [31:0] read_data;
      s = (step + 3) % SLICES;
      f = 8 * step + 5;
      old_weight = weight_model[sf_index(s, f)];
      new_weight = 16'(1000 + step);
      wait_cycles(60 + $urandom_range(40));
      fork
        begin
          ahb_access(1'b1, weight_address(s, f), {16'h0, new_weight}, 3'd2, read_data, error, waits, aborted);
          if (!aborted && error)
            fail("AHB write before a fabric reset answered ERROR");
        end
        begin
          #(step * 2.3 + 0.01 * $urandom_range(100));
          hresetn = 1'b0;
          if (step % 2 == 1) begin
            // a write offered while the slave is in reset must not be taken
            repeat (2) @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_haddr = weight_address(s, f + 1);
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
            ahb_hwdata = 32'h7777;
            repeat (4) @(negedge hclk);
            ahb_idle();
            fabric_reset_release(FABRIC_RESET_MIN - 6);
          end else begin
            fabric_reset_release(FABRIC_RESET_MIN);
          end
        end
      join
      ahb_read(weight_address(s, f), first, 1'b0, "WEIGHT in the first cycle after a fabric reset");
      if (!aborted && first[15:0] !== new_weight)
        fail($sformatf("WEIGHT[%0d][%0d] is %04h, its write ended OKAY with %04h before the fabric reset", s, f,
                       first[15:0], new_weight));
      if (first[15:0] !== old_weight && first[15:0] !== new_weight)
        fail($sformatf("WEIGHT[%0d][%0d] is %04h after a fabric reset cut its write, %04h or %04h expected", s, f,
                       first[15:0], old_weight, new_weight));
      ahb_read(weight_address(s, f), second, 1'b0, "WEIGHT after a fabric reset");
      if (second !== first)
        fail($sformatf("WEIGHT[%0d][%0d] changed from %04h to %04h after the fabric reset", s, f, first[15:0],
                       second[15:0]));
      weight_model[sf_index(s, f)] = second[15:0];
      check_weight(s, f + 1);
      check_weight(0, 0);
      ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID after fabric reset");
    end

    // a core access while the core is held in reset
    core_reset_assert();
    wait_cycles(4);
    ahb_read(weight_address(1, 9), value, 1'b1, "WEIGHT during core reset");
    ahb_write(gran_address(2), GRAN_RESET + 1, 1'b1, "GRAN during core reset");
    ahb_expect(32'h4, 32'h0, 32'hFFFF_FFFF, "STATUS during core reset");
    ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
    core_reset_release(CORE_RESET_MIN);
    wait_core_ready();
    wait_cycles(300);
    drain_all(4000);
  endtask

  // both resets at their minimum length from random points of the traffic
  task automatic run_both_resets();
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'hFF, 0, 64, 64, 9000, 800);
    pulls(700);
    gen_enable = 1'b1;
    for (int round = 0; round < 8; round++) begin
      bit error;
      int waits;
      bit aborted;
      logic [31:0] read_data;
      int s;
      int f;
      s = $urandom_range(SLICES - 1);
      f = $urandom_range(FLOWS - 1);
      wait_cycles(150 + $urandom_range(300));
      set_weight(s, f, 16'h0101);
      fork
        ahb_access(round % 2, weight_address(s, f), 32'h55, 3'd2, read_data, error, waits, aborted);
        begin
          #(0.01 * $urandom_range(3000));
          fork
            begin
              #(0.01 * $urandom_range(1500));
              rst_n = 1'b0;
              core_reset_release(CORE_RESET_MIN);
            end
            begin
              #(0.01 * $urandom_range(1500));
              hresetn = 1'b0;
              fabric_reset_release(FABRIC_RESET_MIN);
            end
          join
        end
      join
      ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets");
      wait_core_ready();
      check_weight(s, f);
      ahb_expect(gran_address(s), GRAN_RESET, 32'hFFFF_FFFF, "GRAN after both resets");
      set_weight(s, f, 16'(round + 2));
      check_weight(s, f);
    end
    wait_cycles(300);
    drain_all(4000);
  endtask

  // register access of every kind
  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] unmapped [10];
    bit error;
    int waits;
    bit aborted;

    ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_expect(32'h4, 32'h1, 32'hFFFF_FFFF, "STATUS");
    ahb_read(32'h8, value, 1'b1, "SNAPSHOT");
    ahb_write(32'h0, 32'h1234_5678, 1'b1, "ID");
    ahb_write(32'h4, 32'hFFFF_FFFF, 1'b1, "STATUS");
    ahb_expect(32'h0, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    for (int s = 0; s < SLICES; s++) begin
      ahb_write(occ_address(s), 32'd5, 1'b1, $sformatf("OCC[%0d]", s));
      for (int c = 0; c < 3; c++)
        ahb_write(counter_address(s, c), 32'd9, 1'b1, $sformatf("counter %0d of slice %0d", c, s));
    end

    unmapped = '{32'h000C, 32'h0010, 32'h0108, 32'h010C, 32'h0180, 32'h020C, 32'h0280, 32'h1000, 32'h7FFC,
                 32'hC000};
    foreach (unmapped[n]) begin
      ahb_read(unmapped[n], value, 1'b1, $sformatf("unmapped %04h", unmapped[n]));
      ahb_write(unmapped[n], 32'hFFFF, 1'b1, $sformatf("unmapped %04h", unmapped[n]));
    end

    for (int size = 0; size < 2; size++) begin
      ahb_access(1'b0, 32'h0, '0, 3'(size), value, error, waits, aborted);
      if (!error)
        fail($sformatf("ID read of size %0d answered OKAY", size));
      ahb_access(1'b1, weight_address(3, 7), 32'h22, 3'(size), value, error, waits, aborted);
      if (!error)
        fail($sformatf("WEIGHT write of size %0d answered OKAY", size));
      ahb_access(1'b0, gran_address(4), '0, 3'(size), value, error, waits, aborted);
      if (!error)
        fail($sformatf("GRAN read of size %0d answered OKAY", size));
    end
    check_weight(3, 7);

    for (int low = 1; low < 4; low++) begin
      ahb_read(32'h0 + low, value, 1'b1, "ID at an unaligned address");
      ahb_write(weight_address(2, 9) + low, 32'h33, 1'b1, "WEIGHT at an unaligned address");
    end
    check_weight(2, 9);
    ahb_expect(32'hABCD_0000, ID_VALUE, 32'hFFFF_FFFF, "ID with high address bits set");
    ahb_write(32'h5A5A_0000 | weight_address(2, 10), 32'h0000_0C0C, 1'b0, "WEIGHT[2][10] with high address bits set");
    weight_model[sf_index(2, 10)] = 16'h0C0C;
    check_weight(2, 10);

    // IDLE and BUSY with hsel high get a zero-wait OKAY and no effect
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = weight_address(3, 7);
      ahb_htrans = 2'(kind);
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      ahb_idle();
      ahb_hwdata = 32'h5555;
      repeat (3) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("slave did not answer an %s transfer with a zero-wait OKAY", kind ? "BUSY" : "IDLE"));
        @(negedge hclk);
      end
    end
    check_weight(3, 7);

    // a transfer with hsel low is not for this slave
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = weight_address(3, 7);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h4444;
    repeat (3) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("slave answered a transfer with hsel low");
      @(negedge hclk);
    end
    check_weight(3, 7);

    for (int s = 0; s < SLICES; s++)
      ahb_expect(gran_address(s), GRAN_RESET, 32'hFFFF_FFFF, $sformatf("GRAN[%0d]", s));
    ahb_write(gran_address(1), GRAN_RESET + 1, 1'b0, "GRAN[1]");
    ahb_expect(gran_address(1), GRAN_RESET + 1, 32'hFFFF_FFFF, "GRAN[1]");
    ahb_write(gran_address(1), 32'd5, 1'b0, "GRAN[1] below the range");
    ahb_expect(gran_address(1), GRAN_RESET, 32'hFFFF_FFFF, "GRAN[1] clamped up");
    ahb_write(gran_address(1), 32'd31, 1'b0, "GRAN[1] above the range");
    ahb_expect(gran_address(1), GRAN_MAX, 32'hFFFF_FFFF, "GRAN[1] clamped down");
    ahb_write(gran_address(1), GRAN_RESET, 1'b0, "GRAN[1]");
    ahb_expect(gran_address(1), GRAN_RESET, 32'hFFFF_FFFF, "GRAN[1]");

    for (int s = 0; s < SLICES; s++) begin
      int flows [9];
      flows = '{0, 1, 127, 128, 255, 256, 383, 384, 511};
      foreach (flows[n])
        set_weight(s, flows[n], 16'(s * 4096 + flows[n] * 7 + 1));
    end
    for (int s = 0; s < SLICES; s++) begin
      int flows [9];
      flows = '{0, 1, 127, 128, 255, 256, 383, 384, 511};
      foreach (flows[n])
        check_weight(s, flows[n]);
    end
    set_weight(6, 200, 16'h0000);
    check_weight(6, 200);
    set_weight(6, 200, 16'hFFFF);
    check_weight(6, 200);

    // counters and GRAN refused while a slice holds descriptors
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'b1101_1111, 0, 64, 64, 3000, 600);
    pulls(500);
    pull_permille[4] = 0;
    gen_enable = 1'b1;
    wait_cycles(600);
    snapshot(1'b0);
    for (int s = 0; s < SLICES; s++)
      if (snap_enq[s] > bench_enq[s] || snap_deq[s] > bench_deq[s])
        fail($sformatf("slice %0d counters %0d and %0d ahead of the bench's %0d and %0d", s, snap_enq[s], snap_deq[s],
                       bench_enq[s], bench_deq[s]));
    ahb_write(gran_address(4), GRAN_MAX, 1'b1, "GRAN[4] while slice 4 holds descriptors");
    ahb_expect(gran_address(4), GRAN_RESET, 32'hFFFF_FFFF, "GRAN[4] after a refused write");
    ahb_write(gran_address(5), GRAN_RESET + 1, 1'b0, "GRAN[5] while slice 5 is empty");
    gran_model[5] = GRAN_RESET + 1;
    ahb_expect(gran_address(5), GRAN_RESET + 1, 32'hFFFF_FFFF, "GRAN[5]");
    drain_all(6000);
    snapshot(1'b1);
    check_occupancy(0);

    // traffic at the coarser granularities
    for (int s = 0; s < SLICES; s++) begin
      ahb_write(gran_address(s), (s % 2 == 0) ? GRAN_MAX : GRAN_RESET + 1, 1'b0, $sformatf("GRAN[%0d]", s));
      gran_model[s] = (s % 2 == 0) ? GRAN_MAX : GRAN_RESET + 1;
    end
    for (int i = 0; i < SLICES; i++)
      port_spread(i, 8'hFF, 0, 64, 64, 16383, 800);
    pulls(700);
    gen_enable = 1'b1;
    wait_cycles(1500);
    drain_all(6000);
    snapshot(1'b1);

    // core register access while the core is held in reset
    core_reset_assert();
    wait_cycles(3);
    ahb_read(weight_address(0, 1), value, 1'b1, "WEIGHT during core reset");
    ahb_read(occ_address(0), value, 1'b1, "OCC during core reset");
    ahb_write(32'h8, 32'h1, 1'b1, "SNAPSHOT during core reset");
    ahb_expect(32'h4, 32'h0, 32'hFFFF_FFFF, "STATUS during core reset");
    core_reset_release(CORE_RESET_MIN);
    ahb_read(weight_address(0, 1), value, 1'b1, "WEIGHT while the core initialises");
    wait_core_ready();
    check_weight(0, 1);
    ahb_expect(gran_address(0), GRAN_RESET, 32'hFFFF_FFFF, "GRAN[0] after core reset");
  endtask

  // preload sets from the reference model: drain order, or each flow's count in a window of dequeues
  logic [63:0] model_words [8192];
  int model_at;

  function automatic int model_next();
    model_at++;
    return int'(model_words[model_at - 1]);
  endfunction

  task automatic run_model();
    string files [3];
    int model_expected [SLICES][$];
    int share_window [SLICES];
    int share_flow [SLICES][$];
    int share_count [SLICES][$];
    int share_tolerance [SLICES][$];
    files = '{"tests/cases/model_preload_level0.mem", "tests/cases/model_coarse_boundary.mem",
              "tests/cases/model_weight_share.mem"};
    ports_off();
    foreach (files[file_index]) begin
      int cases;
      int start;
      for (int n = 0; n < 8192; n++)
        model_words[n] = '1;
      $readmemh(files[file_index], model_words);
      if (model_words[0] === '1 || $isunknown(model_words[0])) begin
        fail($sformatf("cannot read %s", files[file_index]));
        continue;
      end
      model_at = 0;
      cases = model_next();
      if (cases > SLICES) begin
        fail($sformatf("%s holds %0d cases, more than the slices", files[file_index], cases));
        continue;
      end
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_ready();
      for (int c = 0; c < cases; c++) begin
        int gran;
        int weights;
        int count;
        int handle_of [logic [47:0]];
        gran = model_next();
        if (gran != GRAN_RESET) begin
          ahb_write(gran_address(c), 32'(gran), 1'b0, $sformatf("GRAN[%0d]", c));
          ahb_expect(gran_address(c), 32'(gran), 32'hFFFF_FFFF, $sformatf("GRAN[%0d] for the model's case", c));
          gran_model[c] = gran;
        end
        weights = model_next();
        for (int n = 0; n < weights; n++) begin
          int f;
          int w;
          f = model_next();
          w = model_next();
          set_weight(c, f, 16'(w));
        end
        count = model_next();
        for (int n = 0; n < count; n++) begin
          logic [47:0] desc;
          int h;
          desc = model_words[model_at][47:0];
          model_at++;
          h = register_descriptor(c, desc[44:36], desc[35:22]);
          script[c].push_back(sent_desc[h]);
          handle_of[desc] = h;
        end
        model_expected[c].delete();
        share_flow[c].delete();
        share_count[c].delete();
        share_tolerance[c].delete();
        share_window[c] = 0;
        if (file_index == 2) begin
          void'(model_next());
          share_window[c] = model_next();
          count = model_next();
          for (int n = 0; n < count; n++) begin
            share_flow[c].push_back(model_next());
            share_count[c].push_back(model_next());
            share_tolerance[c].push_back(model_next());
          end
        end else begin
          count = model_next();
          for (int n = 0; n < count; n++) begin
            logic [47:0] desc;
            desc = model_words[model_at][47:0];
            model_at++;
            if (!handle_of.exists(desc))
              fail($sformatf("%s case %0d orders %012h, which it never preloads", files[file_index], c, desc));
            else
              model_expected[c].push_back(handle_of[desc]);
          end
        end
        departure_log[c].delete();
      end

      // preload behind paused pulls, one input per slice so that arrival order is the script's
      pulls(0);
      script_mode = 1'b1;
      log_departures = 1'b1;
      start = cycle;
      while (cycle - start < 4000) begin
        int left;
        left = busy_ports();
        for (int c = 0; c < cases; c++)
          left += script[c].size();
        if (left == 0)
          break;
        @(negedge clk);
      end
      wait_cycles(30);
      drain_all(8000);
      script_mode = 1'b0;
      log_departures = 1'b0;

      for (int c = 0; c < cases; c++) begin
        if (file_index != 2) begin
          int position;
          position = -1;
          for (int n = 0; n < model_expected[c].size(); n++)
            if (position < 0 && (n >= departure_log[c].size() || departure_log[c][n] != model_expected[c][n]))
              position = n;
          if (departure_log[c].size() != model_expected[c].size())
            fail($sformatf("%s case %0d: %0d descriptors left, the model drains %0d", files[file_index], c,
                           departure_log[c].size(), model_expected[c].size()));
          if (position >= 0)
            fail($sformatf("%s case %0d: drain order departs from the model at position %0d: %012h left, %012h expected",
                           files[file_index], c, position,
                           position < departure_log[c].size() ? sent_desc[departure_log[c][position]] : 48'd0,
                           sent_desc[model_expected[c][position]]));
          else
            note($sformatf("%s case %0d: %0d descriptors left in the model's order", files[file_index], c,
                           model_expected[c].size()));
        end else begin
          foreach (share_flow[c][n]) begin
            int served;
            served = 0;
            for (int k = 1; k <= share_window[c] && k < departure_log[c].size(); k++)
              served += (sent_desc[departure_log[c][k]][44:36] == share_flow[c][n]);
            note($sformatf("%s case %0d flow %0d: %0d of the first %0d dequeues, model %0d within %0d", files[file_index],
                           c, share_flow[c][n], served, share_window[c], share_count[c][n], share_tolerance[c][n]));
            if (served > share_count[c][n] + share_tolerance[c][n] || served < share_count[c][n] - share_tolerance[c][n])
              fail($sformatf("%s case %0d flow %0d: %0d of the first %0d dequeues, model %0d within %0d",
                             files[file_index], c, share_flow[c][n], served, share_window[c], share_count[c][n],
                             share_tolerance[c][n]));
          end
        end
      end
    end
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
  endtask

  // served shares against inverse weights
  task automatic run_weights();
    int shares [6];
    int ports [6];
    int slices [6];
    int inverse [6];
    int lengths [6];
    int sfs [6];
    int start_count [6];
    int end_count [6];
    longint increment [6];
    int start;
    int window_cycles;
    int edge_weights [13];
    int edge_first [13];
    int edge_second [13];

    // preloaded drain order, every tag in the fine level of V = 0
    for (int s = 0; s < SLICES; s++)
      for (int k = 1; k < 5; k++)
        set_weight(s, 8 * k, (k == 4) ? 16'd8 : (k == 3) ? 16'd5 : 16'(k + 1));
    tag_limit = 64'd1 << (GRAN_RESET + BIN_BITS);
    order_capture = 1'b1;
    pulls(0);
    for (int i = 0; i < SLICES; i++) begin
      port_fixed(i, i, 0, 5, 64, 1518, 1000);
      slice_budget[i] = 300;
    end
    gen_enable = 1'b1;
    start = cycle;
    while (cycle - start < 3000) begin
      int left;
      left = 0;
      for (int s = 0; s < SLICES; s++)
        left += (slice_budget[s] != 0);
      if (left == 0 && busy_ports() == 0)
        break;
      @(negedge clk);
    end
    gen_enable = 1'b0;
    wait_cycles(40);
    order_capture = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      int index [$];
      for (int n = 0; n < capture_key[s].size(); n++)
        index.push_back(n);
      index.sort() with (capture_key[s][item]);
      foreach (index[n])
        expected_order[s].push_back(capture_handle[s][index[n]]);
      slice_budget[s] = -1;
    end
    note($sformatf("preloaded per slice%s", list_counts(held)));
    order_check = 1'b1;
    order_matched = 0;
    drain_all(6000);
    order_check = 1'b0;
    tag_limit = 0;
    for (int s = 0; s < SLICES; s++)
      if (expected_order[s].size() != 0)
        fail($sformatf("slice %0d: %0d descriptors of the expected drain order never left", s,
                       expected_order[s].size()));
    note($sformatf("%0d descriptors left in the expected order", order_matched));

    // each flow's second tag lies at most two units below a fine-bin edge or exactly on it, and a filler marks
    // every bin, so a product that is wrong toward the edge moves the descriptor past a filler
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    edge_weights = '{4369, 21845, 13107, 255, 85, 3, 5, 65535, 49152, 61440, 63488, 8, 16};
    edge_first = '{8, 2, 4, 130, 4, 5462, 820, 1, 1, 1, 1, 8193, 4096};
    edge_second = '{7, 1, 1, 127, 767, 16383, 12287, 1, 3, 15, 31, 16383, 12288};
    for (int s = 0; s < SLICES; s++) begin
      longint tag;
      int h;
      foreach (edge_weights[n])
        set_weight(s, 300 + n, 16'(edge_weights[n]));
      set_weight(s, 290, 16'd4096);
      foreach (edge_weights[n]) begin
        h = register_descriptor(s, 300 + n, edge_first[n]);
        sent_tag[h] = longint'(edge_first[n]) * edge_weights[n];
        script[s].push_back(sent_desc[h]);
      end
      foreach (edge_weights[n]) begin
        h = register_descriptor(s, 300 + n, edge_second[n]);
        sent_tag[h] = longint'(edge_first[n] + edge_second[n]) * edge_weights[n];
        script[s].push_back(sent_desc[h]);
      end
      // filler tags in the middle of bins 0 to 31
      tag = 0;
      for (int b = 0; b < BINS; b++) begin
        h = register_descriptor(s, 290, (b == 0) ? 8 : 16);
        tag += (b == 0) ? 32768 : 65536;
        sent_tag[h] = tag;
        script[s].push_back(sent_desc[h]);
      end
    end
    pulls(0);
    order_capture = 1'b1;
    script_mode = 1'b1;
    start = cycle;
    while (cycle - start < 2000) begin
      int left;
      left = busy_ports();
      for (int s = 0; s < SLICES; s++)
        left += script[s].size();
      if (left == 0)
        break;
      @(negedge clk);
    end
    wait_cycles(40);
    script_mode = 1'b0;
    order_capture = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      int index [$];
      for (int n = 0; n < capture_key[s].size(); n++)
        index.push_back(n);
      index.sort() with (capture_key[s][item]);
      foreach (index[n])
        expected_order[s].push_back(capture_handle[s][index[n]]);
    end
    order_check = 1'b1;
    order_matched = 0;
    drain_all(4000);
    order_check = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (expected_order[s].size() != 0)
        fail($sformatf("slice %0d: %0d descriptors of the fine-bin edge order never left", s, expected_order[s].size()));
    note($sformatf("%0d descriptors on fine-bin edges left in the expected order", order_matched));

    // V follows the level-0 dequeues. Flow 400 holds one descriptor in each fine bin 1 to 24, a few pulls move V
    // to the start of the last bin served, and flow 401, idle until then, gets V plus 4.5 fine bins as its tag.
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    for (int s = 0; s < SLICES; s++) begin
      set_weight(s, 400, 16'd32);
      set_weight(s, 401, 16'd32);
      for (int k = 1; k <= 24; k++) begin
        int h;
        h = register_descriptor(s, 400, 2048);
        script[s].push_back(sent_desc[h]);
      end
      departure_log[s].delete();
    end
    pulls(0);
    script_mode = 1'b1;
    log_departures = 1'b1;
    wait_cycles(60);
    pulls(1000);
    wait_cycles(6);
    pulls(0);
    wait_cycles(12);
    begin
      int served [SLICES];
      int late [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        served[s] = departure_log[s].size();
        late[s] = register_descriptor(s, 401, 9216);
        script[s].push_back(sent_desc[late[s]]);
      end
      wait_cycles(30);
      drain_all(2000);
      for (int s = 0; s < SLICES; s++) begin
        int position;
        position = -1;
        foreach (departure_log[s][n])
          if (departure_log[s][n] == late[s])
            position = n;
        if (served[s] < 4 || served[s] > 20)
          fail($sformatf("slice %0d served %0d of flow 400's fine bins for six pulls", s, served[s]));
        else if (position < served[s] + 3 || position > served[s] + 4)
          fail($sformatf("slice %0d: flow 401, started with V in fine bin %0d, left as descriptor %0d, not %0d or %0d as its tag in bin %0d gives",
                         s, served[s], position + 1, served[s] + 4, served[s] + 5, served[s] + 4));
      end
      note($sformatf("flow 400 served before flow 401 started, per slice%s", list_counts(served)));
    end
    script_mode = 1'b0;
    log_departures = 1'b0;

    // shares of backlogged flows, from V = 0 after a core reset
    ports_off();
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    ports = '{0, 1, 3, 4, 5, 7};
    slices = '{2, 2, 2, 6, 6, 6};
    inverse = '{1, 2, 3, 1, 5, 9};
    lengths = '{16383, 16383, 16383, 8192, 8192, 8192};
    for (int n = 0; n < 6; n++) begin
      int f;
      f = port_flow(ports[n], slices[n], 10);
      sfs[n] = sf_index(slices[n], f);
      if (inverse[n] != 1)
        set_weight(slices[n], f, 16'(inverse[n]));
      increment[n] = longint'(lengths[n]) * inverse[n];
      flow_length[sfs[n]] = lengths[n];
      // every tag stays inside the first level-2 bin, where the service order is exact to one level-1 bin
      flow_budget[sfs[n]] = int'(((64'd1 << (GRAN_RESET + 2 * BIN_BITS)) - 1) / increment[n]) - 2;
      port_fixed(ports[n], slices[n], 10, 1, lengths[n], lengths[n], 1000);
    end
    backlog_cap = 48;
    pulls(0);
    gen_enable = 1'b1;
    start = cycle;
    while (cycle - start < 2000) begin
      int ready_flows;
      ready_flows = 0;
      for (int n = 0; n < 6; n++)
        ready_flows += (flow_outstanding[sfs[n]] >= 40);
      if (ready_flows == 6)
        break;
      @(negedge clk);
    end
    // pulls below the input rate keep every flow backlogged
    pulls(400);
    wait_cycles(50);
    for (int n = 0; n < 6; n++)
      start_count[n] = flow_departed[sfs[n]];
    start = cycle;
    while (cycle - start < 4000) begin
      int low;
      low = 0;
      for (int n = 0; n < 6; n++)
        low += (flow_outstanding[sfs[n]] < 12);
      if (low > 0)
        break;
      @(negedge clk);
    end
    for (int n = 0; n < 6; n++)
      end_count[n] = flow_departed[sfs[n]];
    window_cycles = cycle - start;
    note($sformatf("outstanding at the window's end: %0d %0d %0d %0d %0d %0d", flow_outstanding[sfs[0]],
                   flow_outstanding[sfs[1]], flow_outstanding[sfs[2]], flow_outstanding[sfs[3]],
                   flow_outstanding[sfs[4]], flow_outstanding[sfs[5]]));
    note($sformatf("share window of %0d cycles: served %0d %0d %0d on slice 2 and %0d %0d %0d on slice 6",
                   window_cycles, end_count[0] - start_count[0], end_count[1] - start_count[1],
                   end_count[2] - start_count[2], end_count[3] - start_count[3], end_count[4] - start_count[4],
                   end_count[5] - start_count[5]));
    if (window_cycles < 1000)
      fail($sformatf("share window closed after %0d cycles, because a flow ran dry", window_cycles));
    for (int a = 0; a < 6; a++)
      for (int b = a + 1; b < 6; b++) begin
        longint served_a;
        longint served_b;
        longint bound;
        if (slices[a] != slices[b])
          continue;
        served_a = longint'(end_count[a] - start_count[a]) * increment[a];
        served_b = longint'(end_count[b] - start_count[b]) * increment[b];
        // at either end of the window each flow's served tag units sit within one level-1 bin plus one of its
        // own increments of the bin being served
        bound = 2 * (longint'(1) << (GRAN_RESET + BIN_BITS)) + increment[a] + increment[b];
        if (served_a - served_b > bound || served_b - served_a > bound)
          fail($sformatf("slice %0d: inverse weights %0d and %0d served %0d and %0d tag units, apart by more than %0d",
                         slices[a], inverse[a], inverse[b], served_a, served_b, bound));
      end
    backlog_cap = 0;
    drain_all(8000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int n = 0; n < test_name.len(); n++)
        seed = seed * 31 + test_name[n];
    end
    void'($urandom(seed));
    init_tables();
    for (int n = 0; n < MAX_DESC; n++)
      sent_state[n] = STATE_NONE;
    hclk_drift = (test_name == "resets" || test_name == "both_resets" || test_name == "ahb");
    hclk_offset = 0.37 + 0.9 * ($urandom_range(1000) / 1000.0);
    $display("NOTE run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    power_up(test_name == "both_resets");
    case (test_name)
      "workload": run_workload();
      "few_flow": run_few_flow();
      "stream": run_stream();
      "draining": run_draining();
      "fill": run_fill();
      "backlog": run_backlog();
      "onebank": run_onebank();
      "resets": run_resets();
      "both_resets": run_both_resets();
      "ahb": run_ahb();
      "weights": run_weights();
      "model": run_model();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain_all(20000);
    snapshot(1'b1);
    $display("NOTE %0d descriptors sent, %0d answers, %0d core resets, %0d cycles, longest core register access %0d wait states",
             next_handle, answers, core_resets, cycle, ahb_core_waits_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
