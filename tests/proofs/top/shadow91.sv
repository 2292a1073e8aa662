module shadow91 (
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

  logic        cfg_done;
  logic [15:0] cfg_rdata;

  wfq_enqueue #(.BINS(32), .HELD_BITS(10)) u_design (
    .clk, .rst_n, .ingress_valid, .ingress_desc, .tag_ready, .virtual_time, .held_count, .core_empty, .core_init_done,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_rdata,
    .ingress_ready (), .tag_valid (), .tag_desc (), .tag_value (), .gran_select (), .init_done (), .cfg_error (),
    .stat_enq ()
  );

  // The mutant differs from the design only in the next value of cfg_rdata, which nothing inside the block
  // reads, so its register is rebuilt here from the design's own state. The statements are those of the mutated
  // configuration block that assign cfg_rdata, in the same order.
  logic [15:0] mutant_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_rdata <= 16'd0;
    end else begin
      mutant_rdata <= u_design.bank_read_data[u_design.config_bank][63:48];
      if (u_design.config_pending && u_design.slice_ready) begin
        if (u_design.config_weight) begin
          if (!u_design.config_read_grant && u_design.config_write_grant)
            mutant_rdata <= 16'd0;
        end else begin
          mutant_rdata <= 16'd0;
          if (u_design.config_addr == 10'h200) begin
            if (!u_design.config_write)
              mutant_rdata <= {11'd0, u_design.gran};
          end else if (u_design.config_addr == 10'h201 && !u_design.config_write) begin
            mutant_rdata <= 16'(held_count);
          end
        end
      end
    end
  end

  // one power-up state, then reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (mutant_rdata == cfg_rdata);
    end
  end

  always_comb begin
    if (cfg_done)
      assert (mutant_rdata == cfg_rdata);
  end

  // reachability of a changed cfg_rdata after initialisation and of a weight read returning
  always_comb begin
    if (!first) begin
      cover (u_design.init_done && mutant_rdata != cfg_rdata);
      cover (u_design.config_returning);
    end
  end

endmodule
