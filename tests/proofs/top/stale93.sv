module stale93 #(
  parameter bit ONE_REQUEST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingress_valid,
  input  logic [47:0] ingress_desc,
  input  logic        tag_ready,
  input  logic [47:0] virtual_time,
  input  logic [9:0]  held_count,
  input  logic        core_empty,
  input  logic        core_init_done,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_wdata
);

  logic cfg_done;

  wfq_enqueue #(.BINS(32), .HELD_BITS(10)) u_design (
    .clk, .rst_n, .ingress_valid, .ingress_desc, .tag_ready, .virtual_time, .held_count, .core_empty, .core_init_done,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done,
    .ingress_ready (), .tag_valid (), .tag_desc (), .tag_value (), .gran_select (), .init_done (), .cfg_error (),
    .cfg_rdata (), .stat_enq ()
  );

  // bank 1 read word of the mutant
  // The mutant loads bank 1's read register on every scrub read. Where the design reads bank 1 in the same cycle
  // both load the same row, because the address select does not see the scrub's port enable, so the mutant's
  // word can differ only after a scrub read of another bank and until the next read of bank 1.
  logic stale;

  always_ff @(posedge clk) begin
    if (u_design.bank_read_enable[1])
      stale <= 1'b0;
    else if (u_design.scrub_read_enable)
      stale <= 1'b1;
  end

  // one power-up state, then reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!stale);
    end
  end

  // one configuration request at a time, as the top's configuration port sends them
  logic outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 1'b0;
    else if (cfg_valid)
      outstanding <= 1'b1;
    else if (cfg_done)
      outstanding <= 1'b0;
  end

  always_comb begin
    if (ONE_REQUEST && outstanding)
      assume (!cfg_valid);
  end

  // no reader takes bank 1's word while the mutant's differs
  always_comb begin
    if (stale) begin
      assert (!(u_design.stage1_fresh && u_design.stage1_flow[8:7] == 2'd1));
      assert (!(u_design.config_returning && u_design.config_bank == 2'd1));
      assert (!(u_design.init_done && u_design.u_scrub.state == 2'd1 && u_design.scrub_bank == 2'd1));
    end
  end

  // reachability of an extra read after initialisation, and of an enqueue read of bank 1 after one
  logic extra;
  logic diverged;

  assign extra = u_design.init_done && u_design.scrub_read_enable && !u_design.bank_read_enable[1];

  always_ff @(posedge clk) begin
    if (first)
      diverged <= 1'b0;
    else if (extra)
      diverged <= 1'b1;
  end

  always_comb begin
    if (!first) begin
      cover (extra);
      cover (diverged && u_design.stage1_fresh && u_design.stage1_flow[8:7] == 2'd1);
    end
  end

endmodule
