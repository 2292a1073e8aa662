module wfq_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out,
  input  logic        ingress0_valid,
  output logic        ingress0_ready,
  input  logic [47:0] ingress0_desc,
  input  logic        ingress1_valid,
  output logic        ingress1_ready,
  input  logic [47:0] ingress1_desc,
  input  logic        ingress2_valid,
  output logic        ingress2_ready,
  input  logic [47:0] ingress2_desc,
  input  logic        ingress3_valid,
  output logic        ingress3_ready,
  input  logic [47:0] ingress3_desc,
  input  logic        ingress4_valid,
  output logic        ingress4_ready,
  input  logic [47:0] ingress4_desc,
  input  logic        ingress5_valid,
  output logic        ingress5_ready,
  input  logic [47:0] ingress5_desc,
  input  logic        ingress6_valid,
  output logic        ingress6_ready,
  input  logic [47:0] ingress6_desc,
  input  logic        ingress7_valid,
  output logic        ingress7_ready,
  input  logic [47:0] ingress7_desc,
  input  logic        egress0_pull,
  output logic        egress0_valid,
  output logic [47:0] egress0_desc,
  input  logic        egress1_pull,
  output logic        egress1_valid,
  output logic [47:0] egress1_desc,
  input  logic        egress2_pull,
  output logic        egress2_valid,
  output logic [47:0] egress2_desc,
  input  logic        egress3_pull,
  output logic        egress3_valid,
  output logic [47:0] egress3_desc,
  input  logic        egress4_pull,
  output logic        egress4_valid,
  output logic [47:0] egress4_desc,
  input  logic        egress5_pull,
  output logic        egress5_valid,
  output logic [47:0] egress5_desc,
  input  logic        egress6_pull,
  output logic        egress6_valid,
  output logic [47:0] egress6_desc,
  input  logic        egress7_pull,
  output logic        egress7_valid,
  output logic [47:0] egress7_desc,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  logic                 test_enable;
  logic                 core_reset_n;
  logic                 fabric_reset_n;
  logic [7:0]           slice_reset_n;
  logic [7:0]           ingress_valid;
  logic [7:0]           ingress_ready;
  logic [7:0][47:0]     ingress_desc;
  logic [7:0]           egress_pull;
  logic [7:0]           egress_valid;
  logic [7:0][47:0]     egress_desc;
  logic [7:0][7:0]      dispatch_valid;
  logic [7:0][44:0]     dispatch_desc;
  logic [7:0][7:0]      credit_return;
  logic [7:0][7:0]      head_valid;
  logic [7:0][7:0][44:0] head_desc;
  logic [7:0][7:0]      grant;
  logic [7:0]           slice_ingress_valid;
  logic [7:0]           slice_ingress_ready;
  logic [7:0][47:0]     slice_ingress_desc;
  logic [7:0][44:0]     column_desc;
  logic [7:0]           cfg_valid;
  logic [7:0]           cfg_write;
  logic [7:0][9:0]      cfg_addr;
  logic [7:0][15:0]     cfg_wdata;
  logic [7:0]           cfg_done;
  logic [7:0]           cfg_error;
  logic [7:0][15:0]     cfg_rdata;
  logic [7:0]           stat_enq;
  logic [7:0]           stat_deq;
  logic [7:0]           stat_mig;
  logic [7:0]           snapshot;
  logic [7:0][31:0]     snapshot_enq;
  logic [7:0][31:0]     snapshot_deq;
  logic [7:0][31:0]     snapshot_mig;
  logic [7:0]           response_valid;
  logic [7:0]           response_error;
  logic [7:0][31:0]     response_data;
  logic [7:0]           initialised;
  logic                 core_ready;
  logic [7:0]           column_request;
  logic [1:0]           column_kind;
  logic                 column_write;
  logic [9:0]           column_addr;
  logic [15:0]          column_wdata;
  logic                 request;
  logic [15:2]          request_addr;
  logic                 request_write;
  logic [15:0]          request_wdata;
  logic                 acknowledge;
  logic                 reply_error;
  logic [31:0]          reply_data;

  assign test_enable = test_mode | scan_en;

  // pins to port vectors
  assign ingress_valid[0] = ingress0_valid;
  assign ingress_desc[0] = ingress0_desc;
  assign ingress0_ready = ingress_ready[0];
  assign ingress_valid[1] = ingress1_valid;
  assign ingress_desc[1] = ingress1_desc;
  assign ingress1_ready = ingress_ready[1];
  assign ingress_valid[2] = ingress2_valid;
  assign ingress_desc[2] = ingress2_desc;
  assign ingress2_ready = ingress_ready[2];
  assign ingress_valid[3] = ingress3_valid;
  assign ingress_desc[3] = ingress3_desc;
  assign ingress3_ready = ingress_ready[3];
  assign ingress_valid[4] = ingress4_valid;
  assign ingress_desc[4] = ingress4_desc;
  assign ingress4_ready = ingress_ready[4];
  assign ingress_valid[5] = ingress5_valid;
  assign ingress_desc[5] = ingress5_desc;
  assign ingress5_ready = ingress_ready[5];
  assign ingress_valid[6] = ingress6_valid;
  assign ingress_desc[6] = ingress6_desc;
  assign ingress6_ready = ingress_ready[6];
  assign ingress_valid[7] = ingress7_valid;
  assign ingress_desc[7] = ingress7_desc;
  assign ingress7_ready = ingress_ready[7];

  assign egress_pull[0] = egress0_pull;
  assign egress0_valid = egress_valid[0];
  assign egress0_desc = egress_desc[0];
  assign egress_pull[1] = egress1_pull;
  assign egress1_valid = egress_valid[1];
  assign egress1_desc = egress_desc[1];
  assign egress_pull[2] = egress2_pull;
  assign egress2_valid = egress_valid[2];
  assign egress2_desc = egress_desc[2];
  assign egress_pull[3] = egress3_pull;
  assign egress3_valid = egress_valid[3];
  assign egress3_desc = egress_desc[3];
  assign egress_pull[4] = egress4_pull;
  assign egress4_valid = egress_valid[4];
  assign egress4_desc = egress_desc[4];
  assign egress_pull[5] = egress5_pull;
  assign egress5_valid = egress_valid[5];
  assign egress5_desc = egress_desc[5];
  assign egress_pull[6] = egress6_pull;
  assign egress6_valid = egress_valid[6];
  assign egress6_desc = egress_desc[6];
  assign egress_pull[7] = egress7_pull;
  assign egress7_valid = egress_valid[7];
  assign egress7_desc = egress_desc[7];

  // top chains are stitched after synthesis
  assign scan_out[36:32] = 5'd0;

  // reset synchronizers
  cell_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  cell_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_reset_n)
  );

  // slice columns
  for (genvar s = 0; s < 8; s++) begin : g_slice
    // one reset register a column drives the slice and the band logic above it, so every
    // column leaves reset at the same edge and the crossbar credits stay consistent.
    // keep stops synthesis from merging the eight copies.
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[s] <= core_reset_n;
    end

    // the ingress port takes the synchronizer's output directly, so its ready flop falls at
    // the first edge of a core reset and no transfer lands in band logic that is being cleared
    wfq_ingress_port u_ingress (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .test_enable    (test_enable),
      .core_ready     (core_ready),
      .ingress_valid  (ingress_valid[s]),
      .ingress_ready  (ingress_ready[s]),
      .ingress_desc   (ingress_desc[s]),
      .dispatch_valid (dispatch_valid[s]),
      .dispatch_desc  (dispatch_desc[s]),
      .credit_return  (credit_return[s])
    );

    for (genvar i = 0; i < 8; i++) begin : g_crosspoint
      wfq_crosspoint u_crosspoint (
        .clk           (clk),
        .reset_n       (slice_reset_n[s]),
        .test_enable   (test_enable),
        .push          (dispatch_valid[i][s]),
        .push_desc     (dispatch_desc[i]),
        .pop           (grant[s][i]),
        .head_valid    (head_valid[s][i]),
        .head_desc     (head_desc[s][i]),
        .credit_return (credit_return[i][s])
      );
    end

    wfq_column_arbiter u_arbiter (
      .clk          (clk),
      .reset_n      (slice_reset_n[s]),
      .test_enable  (test_enable),
      .request      (head_valid[s]),
      .request_desc (head_desc[s]),
      .grant        (grant[s]),
      .slice_valid  (slice_ingress_valid[s]),
      .slice_desc   (column_desc[s]),
      .slice_ready  (slice_ingress_ready[s])
    );

    // the egress port field is implied by the column, so the band carries bits 44:0 only
    assign slice_ingress_desc[s] = {3'(s), column_desc[s]};

    wfq_config_port u_config (
      .clk            (clk),
      .reset_n        (slice_reset_n[s]),
      .test_enable    (test_enable),
      .request        (column_request[s]),
      .request_kind   (column_kind),
      .request_write  (column_write),
      .request_addr   (column_addr),
      .request_wdata  (column_wdata),
      .response_valid (response_valid[s]),
      .response_error (response_error[s]),
      .response_data  (response_data[s]),
      .snapshot       (snapshot[s]),
      .snapshot_enq   (snapshot_enq[s]),
      .snapshot_deq   (snapshot_deq[s]),
      .snapshot_mig   (snapshot_mig[s]),
      .cfg_valid      (cfg_valid[s]),
      .cfg_write      (cfg_write[s]),
      .cfg_addr       (cfg_addr[s]),
      .cfg_wdata      (cfg_wdata[s]),
      .cfg_done       (cfg_done[s]),
      .cfg_error      (cfg_error[s]),
      .cfg_rdata      (cfg_rdata[s]),
      .slice_ready    (slice_ingress_ready[s]),
      .initialised    (initialised[s])
    );

    wfq_counters u_counters (
      .clk          (clk),
      .reset_n      (slice_reset_n[s]),
      .test_enable  (test_enable),
      .stat_enq     (stat_enq[s]),
      .stat_deq     (stat_deq[s]),
      .stat_mig     (stat_mig[s]),
      .snapshot     (snapshot[s]),
      .snapshot_enq (snapshot_enq[s]),
      .snapshot_deq (snapshot_deq[s]),
      .snapshot_mig (snapshot_mig[s])
    );

    wfq_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_reset_n[s]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4 * s +: 4]),
      .scan_out      (scan_out[4 * s +: 4]),
      .ingress_valid (slice_ingress_valid[s]),
      .ingress_ready (slice_ingress_ready[s]),
      .ingress_desc  (slice_ingress_desc[s]),
      .egress_pull   (egress_pull[s]),
      .egress_valid  (egress_valid[s]),
      .egress_desc   (egress_desc[s]),
      .cfg_valid     (cfg_valid[s]),
      .cfg_write     (cfg_write[s]),
      .cfg_addr      (cfg_addr[s]),
      .cfg_wdata     (cfg_wdata[s]),
      .cfg_done      (cfg_done[s]),
      .cfg_error     (cfg_error[s]),
      .cfg_rdata     (cfg_rdata[s]),
      .stat_enq      (stat_enq[s]),
      .stat_deq      (stat_deq[s]),
      .stat_mig      (stat_mig[s])
    );
  end

  // register access, core side at the west end of the band
  wfq_ahb_core u_ahb_core (
    .clk            (clk),
    .reset_n        (slice_reset_n[0]),
    .test_enable    (test_enable),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .reply_error    (reply_error),
    .reply_data     (reply_data),
    .initialised    (initialised),
    .core_ready     (core_ready),
    .column_request (column_request),
    .column_kind    (column_kind),
    .column_write   (column_write),
    .column_addr    (column_addr),
    .column_wdata   (column_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_data  (response_data)
  );

  wfq_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hreset_n      (fabric_reset_n),
    .test_enable   (test_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .reply_error   (reply_error),
    .reply_data    (reply_data),
    .core_ready    (core_ready)
  );

endmodule
