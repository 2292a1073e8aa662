module miter10 (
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

  logic        ingress_ready;
  logic        tag_valid;
  logic [47:0] tag_desc;
  logic [47:0] tag_value;
  logic [2:0]  gran_select;
  logic        init_done;
  logic        cfg_done;
  logic        cfg_error;
  logic [15:0] cfg_rdata;
  logic        stat_enq;

  wfq_enqueue #(.BINS(32), .HELD_BITS(10)) u_design (
    .clk, .rst_n, .ingress_valid, .ingress_ready, .ingress_desc, .tag_valid, .tag_desc, .tag_value, .tag_ready,
    .virtual_time, .held_count, .core_empty, .core_init_done, .gran_select, .init_done,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_error, .cfg_rdata, .stat_enq
  );

  // mutated scrub beside the design's own, on the same inputs
  logic [1:0]  m_bank;
  logic [6:0]  m_row;
  logic        m_read_request;
  logic        m_read_enable;
  logic        m_read_forced;
  logic        m_write_request;
  logic        m_write_enable;
  logic        m_write_forced;
  logic [47:0] m_write_tag;

  wfq_scrub_m10 u_mutant (
    .clk                   (clk),
    .rst_n                 (u_design.u_scrub.rst_n),
    .enable                (u_design.u_scrub.enable),
    .virtual_time          (u_design.u_scrub.virtual_time),
    .enqueue_read_request  (u_design.u_scrub.enqueue_read_request),
    .enqueue_write_request (u_design.u_scrub.enqueue_write_request),
    .read_blocked          (u_design.u_scrub.read_blocked),
    .write_blocked         (u_design.u_scrub.write_blocked),
    .enqueue_write         (u_design.u_scrub.enqueue_write),
    .enqueue_write_flow    (u_design.u_scrub.enqueue_write_flow),
    .read_tag              (u_design.u_scrub.read_tag),
    .bank                  (m_bank),
    .row                   (m_row),
    .read_request          (m_read_request),
    .read_enable           (m_read_enable),
    .read_forced           (m_read_forced),
    .write_request         (m_write_request),
    .write_enable          (m_write_enable),
    .write_forced          (m_write_forced),
    .write_tag             (m_write_tag)
  );

  // one power-up state for both copies, then reset
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_mutant.state == u_design.u_scrub.state);
      assume (u_mutant.flow == u_design.u_scrub.flow);
      assume (u_mutant.kept_out == u_design.u_scrub.kept_out);
      assume (u_mutant.written == u_design.u_scrub.written);
      assume (u_mutant.write_tag == u_design.u_scrub.write_tag);
      assume (u_mutant.time_moved == u_design.u_scrub.time_moved);
      assume (u_mutant.pass_time == u_design.u_scrub.pass_time);
      assume (u_mutant.previous_pass_time == u_design.u_scrub.previous_pass_time);
    end
  end

  // every output of the scrub agrees
  always_comb begin
    assert (m_bank == u_design.u_scrub.bank);
    assert (m_row == u_design.u_scrub.row);
    assert (m_read_request == u_design.u_scrub.read_request);
    assert (m_read_enable == u_design.u_scrub.read_enable);
    assert (m_read_forced == u_design.u_scrub.read_forced);
    assert (m_write_request == u_design.u_scrub.write_request);
    assert (m_write_enable == u_design.u_scrub.write_enable);
    assert (m_write_forced == u_design.u_scrub.write_forced);
    assert (m_write_tag == u_design.u_scrub.write_tag);
  end

  // reachability of the mutated state and of a forced scrub access
  always_comb begin
    if (!first) begin
      cover (u_design.init_done && u_mutant.kept_out != u_design.u_scrub.kept_out);
      cover (u_design.u_scrub.read_forced);
    end
  end

endmodule
