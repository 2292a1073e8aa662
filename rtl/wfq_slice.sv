module wfq_slice #(
  parameter int unsigned BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [47:0] ingress_desc,

  input  logic        egress_pull,
  output logic        egress_valid,
  output logic [47:0] egress_desc,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [15:0] cfg_rdata,

  output logic        stat_enq,
  output logic        stat_deq,
  output logic        stat_mig
);

  localparam int unsigned BIN_BITS    = $clog2(BINS);
  localparam int unsigned COARSE_BITS = 17 + BIN_BITS;
  localparam int unsigned HELD_BITS   = $clog2(1024 - 3 * BINS + 1);

  // enqueue unit to core
  logic        tag_valid;
  logic        tag_ready;
  logic [47:0] tag_desc;
  logic [47:0] tag_value;
  logic [2:0]  gran_select;
  logic [HELD_BITS-1:0] held_count;
  logic        core_empty;
  logic        enqueue_init_done;
  logic        slice_ready;

  // virtual time
  logic [47:0]            virtual_time;
  logic [BIN_BITS-1:0]    time_fine;
  logic [BIN_BITS-1:0]    time_level1;
  logic [BIN_BITS-1:0]    time_slot;
  logic [COARSE_BITS-1:0] time_coarse;
  logic                   level2_draining;
  logic                   level1_draining;
  logic                   block_load;
  logic                   engine_hold;
  logic                   step_level1;
  logic                   step_level2;
  logic [BIN_BITS-1:0]    step_bin;

  // bin levels
  logic [BINS-1:0]     occupied0;
  logic [BINS-1:0]     occupied1;
  logic [BINS-1:0]     occupied2;
  logic [BINS*10-1:0]  tails0;
  logic [BINS*10-1:0]  tails1;
  logic [BINS*10-1:0]  tails2;
  logic [BINS-1:0]     level_lookup0;
  logic [BINS-1:0]     level_lookup1;
  logic [BINS-1:0]     level_append0;
  logic [BINS-1:0]     level_append1;
  logic [BINS-1:0]     level_append2;
  logic [9:0]          level_tail0;
  logic [9:0]          level_tail1;
  logic [BINS-1:0]     level_remove1;
  logic                level_read1;
  logic [BIN_BITS-1:0] level_read_bin1;
  logic                level_write1;
  logic [BIN_BITS-1:0] level_write_bin1;
  logic [9:0]          level_write_node1;
  logic [9:0]          head_node0;
  logic [9:0]          head_node1;
  logic [9:0]          head_node2;
  logic [2:0]          level_init_done;
  logic                core_init_done;

  // append stage
  logic            accepted;
  logic            take;
  logic [BINS-1:0] append_lookup0;
  logic [BINS-1:0] append_lookup1;
  logic [BINS-1:0] append_lookup2;
  logic [BINS-1:0] append_select0;
  logic [BINS-1:0] append_select1;
  logic [BINS-1:0] append_select2;
  logic            append_push;
  logic [9:0]      append_push_node;
  logic [63:0]     append_push_data;
  logic            commit_due_level2;
  logic            append_busy;

  // migration engine
  logic                migrate_head_read1;
  logic                migrate_head_read2;
  logic [BIN_BITS-1:0] migrate_head_read_bin;
  logic                migrate_head_write1;
  logic                migrate_head_write2;
  logic [BIN_BITS-1:0] migrate_head_write_bin;
  logic [9:0]          migrate_head_write_node;
  logic [BINS-1:0]     migrate_remove1;
  logic [BINS-1:0]     migrate_remove2;
  logic [BINS-1:0]     migrate_remove_lookup;
  logic                migrate_source_level1;
  logic                migrate_read;
  logic [9:0]          migrate_node;
  logic                migrate_grant;
  logic [63:0]         migrate_data;
  logic                migrate_request;
  logic [1:0]          migrate_bank;
  logic                migrate_push;
  logic [9:0]          migrate_push_node;
  logic [63:0]         migrate_push_data;
  logic                migrate_request_level2;
  logic [BINS-1:0]     migrate_lookup0;
  logic [BINS-1:0]     migrate_lookup1;
  logic [BINS-1:0]     migrate_append0;
  logic [BINS-1:0]     migrate_append1;
  logic [9:0]          migrate_tail;
  logic                level2_moving;
  logic                level1_moving;
  logic                level1_active;
  logic                engine_idle;
  logic                serve_ready;
  logic                serve_level2;
  logic [47:0]         serve_desc;
  logic [9:0]          serve_node;
  logic [BIN_BITS-1:0] serve_bin;
  logic [BIN_BITS-1:0] serve_bin1;
  logic                serve_take;
  logic                migrate_hold;

  // dequeue
  logic                level1_ready;
  logic                keep_time;
  logic                time_update;
  logic [BIN_BITS-1:0] time_update_bin;
  logic                level1_update;
  logic [BIN_BITS-1:0] level1_update_bin;
  logic                dequeue_level1_take;
  logic                dequeue_serve1;
  logic                dequeue_head_read0;
  logic                dequeue_head_read1;
  logic [BIN_BITS-1:0] dequeue_head_read_bin;
  logic                dequeue_head_write0;
  logic                dequeue_head_write1;
  logic [BIN_BITS-1:0] dequeue_head_write_bin;
  logic [9:0]          dequeue_head_write_node;
  logic [BINS-1:0]     dequeue_remove0;
  logic [BINS-1:0]     dequeue_remove1;
  logic [BINS-1:0]     dequeue_lookup0;
  logic [BINS-1:0]     dequeue_lookup1;
  logic [BINS-1:0]     level_remove_lookup1;
  logic                dequeue_read;
  logic [9:0]          dequeue_node;
  logic [63:0]         dequeue_data;
  logic                release_valid;
  logic                delivered;
  logic [9:0]          release_node;
  logic                dequeue_level1_busy;

  // descriptor store
  logic [11:0] queue_count;
  logic        spare_valid;
  logic [9:0]  spare_node;

  assign scan_out = 4'd0;

  // enqueue pipeline, flow state and configuration
  wfq_enqueue #(
    .BINS      (BINS),
    .HELD_BITS (HELD_BITS)
  ) u_enqueue (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_desc   (ingress_desc),
    .tag_valid      (tag_valid),
    .tag_desc       (tag_desc),
    .tag_value      (tag_value),
    .tag_ready      (tag_ready),
    .virtual_time   (virtual_time),
    .held_count     (held_count),
    .core_empty     (core_empty),
    .core_init_done (core_init_done),
    .gran_select    (gran_select),
    .init_done      (enqueue_init_done),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .stat_enq       (stat_enq)
  );

  assign core_init_done = &level_init_done;
  assign slice_ready    = core_init_done && enqueue_init_done;

  wfq_time #(.BINS(BINS)) u_time (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (slice_ready),
    .gran_select       (gran_select),
    .occupied0         (occupied0),
    .occupied1         (occupied1),
    .occupied2         (occupied2),
    .level2_moving     (level2_moving),
    .level1_moving     (level1_moving),
    .engine_idle       (engine_idle),
    .append_busy       (append_busy),
    .commit_due_level2 (commit_due_level2),
    .dequeue_update    (time_update),
    .dequeue_bin       (time_update_bin),
    .serve1            (dequeue_serve1),
    .serve_update      (level1_update),
    .serve_bin         (level1_update_bin),
    .virtual_time      (virtual_time),
    .time_fine         (time_fine),
    .time_level1       (time_level1),
    .time_slot         (time_slot),
    .time_coarse       (time_coarse),
    .level2_draining   (level2_draining),
    .level1_draining   (level1_draining),
    .block_load        (block_load),
    .engine_hold       (engine_hold),
    .step_level1       (step_level1),
    .step_level2       (step_level2),
    .step_bin          (step_bin)
  );

  wfq_append #(.BINS(BINS)) u_append (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (core_init_done),
    .gran_select       (gran_select),
    .tag_valid         (tag_valid),
    .tag_ready         (tag_ready),
    .tag_desc          (tag_desc),
    .tag_value         (tag_value),
    .accepted          (accepted),
    .virtual_time      (virtual_time),
    .time_fine         (time_fine),
    .time_level1       (time_level1),
    .time_slot         (time_slot),
    .time_coarse       (time_coarse),
    .level2_draining   (level2_draining),
    .level1_draining   (level1_draining),
    .level1_moved      (level1_update),
    .block_load        (block_load),
    .tails0            (tails0),
    .tails1            (tails1),
    .tails2            (tails2),
    .queue_count       (queue_count),
    .migrate_request   (migrate_request),
    .spare_valid       (spare_valid),
    .spare_node        (spare_node),
    .take              (take),
    .append_lookup0    (append_lookup0),
    .append_lookup1    (append_lookup1),
    .append_lookup2    (append_lookup2),
    .append_select0    (append_select0),
    .append_select1    (append_select1),
    .append_select2    (append_select2),
    .push              (append_push),
    .push_node         (append_push_node),
    .push_data         (append_push_data),
    .commit_due_level2 (commit_due_level2),
    .stage_busy        (append_busy)
  );

  wfq_migrate #(.BINS(BINS)) u_migrate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .level2_draining     (level2_draining),
    .time_fine           (time_fine),
    .time_level1         (time_level1),
    .time_slot           (time_slot),
    .occupied1           (occupied1),
    .occupied2           (occupied2),
    .dequeue_level1_take (dequeue_level1_take),
    .dequeue_level1_busy (dequeue_level1_busy),
    .block_push          (migrate_hold),
    .step_level1         (step_level1),
    .step_level2         (step_level2),
    .step_bin            (step_bin),
    .head_read1          (migrate_head_read1),
    .head_read2          (migrate_head_read2),
    .head_read_bin       (migrate_head_read_bin),
    .head_node1          (head_node1),
    .head_node2          (head_node2),
    .head_write1         (migrate_head_write1),
    .head_write2         (migrate_head_write2),
    .head_write_bin      (migrate_head_write_bin),
    .head_write_node     (migrate_head_write_node),
    .remove_select1      (migrate_remove1),
    .remove_select2      (migrate_remove2),
    .remove_lookup       (migrate_remove_lookup),
    .source_level1       (migrate_source_level1),
    .read                (migrate_read),
    .read_node           (migrate_node),
    .read_grant          (migrate_grant),
    .read_data           (migrate_data),
    .tails0              (tails0),
    .tails1              (tails1),
    .queue_count         (queue_count),
    .request             (migrate_request),
    .request_bank        (migrate_bank),
    .push                (migrate_push),
    .push_node           (migrate_push_node),
    .push_data           (migrate_push_data),
    .request_level2      (migrate_request_level2),
    .append_lookup0      (migrate_lookup0),
    .append_lookup1      (migrate_lookup1),
    .append_select0      (migrate_append0),
    .append_select1      (migrate_append1),
    .append_tail         (migrate_tail),
    .serve_ready         (serve_ready),
    .serve_level2        (serve_level2),
    .serve_desc          (serve_desc),
    .serve_node          (serve_node),
    .serve_bin           (serve_bin),
    .serve_bin1          (serve_bin1),
    .serve_take          (serve_take),
    .keep_time           (keep_time),
    .level2_moving       (level2_moving),
    .level1_moving       (level1_moving),
    .level1_active       (level1_active),
    .idle                (engine_idle)
  );

  // the dequeue serves level 1 while the engine holds no level-1 source or move
  assign level1_ready = !level1_active;

  // a move taken by the dequeue is not written
  assign migrate_hold = engine_hold || serve_take;

  wfq_dequeue #(.BINS(BINS)) u_dequeue (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (slice_ready),
    .egress_pull     (egress_pull),
    .egress_valid    (egress_valid),
    .egress_desc     (egress_desc),
    .delivered       (delivered),
    .occupied0       (occupied0),
    .occupied1       (occupied1),
    .level2_draining (level2_draining),
    .level1_ready    (level1_ready),
    .keep_time       (keep_time),
    .serve_ready     (serve_ready),
    .serve_level2    (serve_level2),
    .serve_desc      (serve_desc),
    .serve_node      (serve_node),
    .serve_bin       (serve_bin),
    .serve_bin1      (serve_bin1),
    .serve_take      (serve_take),
    .time_fine       (time_fine),
    .time_level1     (time_level1),
    .time_update     (time_update),
    .time_update_bin (time_update_bin),
    .level1_update   (level1_update),
    .level1_bin      (level1_update_bin),
    .head_read0      (dequeue_head_read0),
    .head_read1      (dequeue_head_read1),
    .head_read_bin   (dequeue_head_read_bin),
    .head_node0      (head_node0),
    .head_node1      (head_node1),
    .head_write0     (dequeue_head_write0),
    .head_write1     (dequeue_head_write1),
    .head_write_bin  (dequeue_head_write_bin),
    .head_write_node (dequeue_head_write_node),
    .remove_select0  (dequeue_remove0),
    .remove_select1  (dequeue_remove1),
    .remove_lookup0  (dequeue_lookup0),
    .remove_lookup1  (dequeue_lookup1),
    .read            (dequeue_read),
    .read_node       (dequeue_node),
    .read_data       (dequeue_data),
    .release_valid   (release_valid),
    .release_node    (release_node),
    .serve1          (dequeue_serve1),
    .level1_take     (dequeue_level1_take),
    .level1_busy     (dequeue_level1_busy)
  );

  // level ports
  // The owners of one port never meet in a cycle, so each level sees at most one append and one removal.
  assign level_lookup0     = (migrate_request && !migrate_request_level2) ? migrate_lookup0 : append_lookup0;
  assign level_lookup1     = (migrate_request && migrate_request_level2) ? migrate_lookup1 : append_lookup1;
  assign level_append0     = append_select0 | migrate_append0;
  assign level_append1     = append_select1 | migrate_append1;
  assign level_append2     = append_select2;
  assign level_tail0       = (migrate_request && !migrate_request_level2) ? migrate_tail : spare_node;
  assign level_tail1       = (migrate_request && migrate_request_level2) ? migrate_tail : spare_node;
  assign level_remove1     = dequeue_remove1 | migrate_remove1;

  assign level_remove_lookup1 = migrate_source_level1 ? migrate_remove_lookup : dequeue_lookup1;
  assign level_read1       = dequeue_head_read1 || migrate_head_read1;
  assign level_read_bin1   = dequeue_head_read1 ? dequeue_head_read_bin : migrate_head_read_bin;
  assign level_write1      = dequeue_head_write1 || migrate_head_write1;
  assign level_write_bin1  = dequeue_head_write1 ? dequeue_head_write_bin : migrate_head_write_bin;
  assign level_write_node1 = dequeue_head_write1 ? dequeue_head_write_node : migrate_head_write_node;

  wfq_bin_level #(.BINS(BINS), .LEVEL(0)) u_level0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .append_lookup     (level_lookup0),
    .append_select     (level_append0),
    .append_tail       (level_tail0),
    .remove_lookup     (dequeue_lookup0),
    .remove_select     (dequeue_remove0),
    .occupied          (occupied0),
    .tails             (tails0),
    .head_read_enable  (dequeue_head_read0),
    .head_read_bin     (dequeue_head_read_bin),
    .head_read_node    (head_node0),
    .head_write_enable (dequeue_head_write0),
    .head_write_bin    (dequeue_head_write_bin),
    .head_write_node   (dequeue_head_write_node),
    .init_done         (level_init_done[0])
  );

  wfq_bin_level #(.BINS(BINS), .LEVEL(1)) u_level1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .append_lookup     (level_lookup1),
    .append_select     (level_append1),
    .append_tail       (level_tail1),
    .remove_lookup     (level_remove_lookup1),
    .remove_select     (level_remove1),
    .occupied          (occupied1),
    .tails             (tails1),
    .head_read_enable  (level_read1),
    .head_read_bin     (level_read_bin1),
    .head_read_node    (head_node1),
    .head_write_enable (level_write1),
    .head_write_bin    (level_write_bin1),
    .head_write_node   (level_write_node1),
    .init_done         (level_init_done[1])
  );

  wfq_bin_level #(.BINS(BINS), .LEVEL(2)) u_level2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .append_lookup     (append_lookup2),
    .append_select     (level_append2),
    .append_tail       (spare_node),
    .remove_lookup     (migrate_remove_lookup),
    .remove_select     (migrate_remove2),
    .occupied          (occupied2),
    .tails             (tails2),
    .head_read_enable  (migrate_head_read2),
    .head_read_bin     (migrate_head_read_bin),
    .head_read_node    (head_node2),
    .head_write_enable (migrate_head_write2),
    .head_write_bin    (migrate_head_write_bin),
    .head_write_node   (migrate_head_write_node),
    .init_done         (level_init_done[2])
  );

  wfq_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .dequeue_read      (dequeue_read),
    .dequeue_node      (dequeue_node),
    .dequeue_data      (dequeue_data),
    .migrate_read      (migrate_read),
    .migrate_node      (migrate_node),
    .migrate_grant     (migrate_grant),
    .migrate_data      (migrate_data),
    .migrate_push      (migrate_push),
    .migrate_push_node (migrate_push_node),
    .migrate_push_data (migrate_push_data),
    .append_push       (append_push),
    .append_push_node  (append_push_node),
    .append_push_data  (append_push_data),
    .queue_count       (queue_count)
  );

  wfq_node_pool #(.BINS(BINS)) u_node_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .spare_valid   (spare_valid),
    .spare_node    (spare_node),
    .release_valid (release_valid),
    .release_node  (release_node),
    .queue_count   (queue_count)
  );

  // admission count: accepted by the append stage until the node is released after the dequeue
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_count <= '0;
    else
      held_count <= held_count + HELD_BITS'(accepted) - HELD_BITS'(release_valid);
  end

  assign core_empty = (held_count == '0);

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_deq <= 1'b0;
      stat_mig <= 1'b0;
    end else begin
      stat_deq <= delivered;
      stat_mig <= migrate_push || serve_take;
    end
  end

endmodule
