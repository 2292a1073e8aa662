module wfq_enqueue #(
  parameter int unsigned BINS = 32,
  parameter int unsigned HELD_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [47:0] ingress_desc,

  output logic        tag_valid,
  output logic [47:0] tag_desc,
  output logic [47:0] tag_value,
  input  logic        tag_ready,

  input  logic [47:0] virtual_time,
  input  logic [HELD_BITS-1:0] held_count,
  input  logic        core_empty,
  input  logic        core_init_done,
  output logic [2:0]  gran_select,
  output logic        init_done,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [15:0] cfg_rdata,

  output logic        stat_enq
);

  localparam int unsigned BIN_BITS = $clog2(BINS);
  localparam int unsigned ADMISSION_LIMIT = 1024 - 3 * BINS;
  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
  localparam int unsigned GRAN_MIN = 31 - 3 * BIN_BITS;
  localparam int unsigned GRAN_MAX = GRAN_MIN + 2;
  localparam logic [63:0] TAG_MASK = {16'h0000, {48{1'b1}}};
  localparam logic [63:0] WEIGHT_MASK = {16'hFFFF, 48'd0};

  logic [4:0] gran;

  // flow-state banks
  logic        bank_read_enable [4];
  logic [6:0]  bank_read_addr [4];
  logic [63:0] bank_read_data [4];
  logic        bank_write_enable [4];
  logic [6:0]  bank_write_addr [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_write_mask [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_flow_128x64 u_flow_state (
      .clk          (clk),
      .read_enable  (bank_read_enable[b]),
      .read_addr    (bank_read_addr[b]),
      .read_data    (bank_read_data[b]),
      .write_enable (bank_write_enable[b]),
      .write_addr   (bank_write_addr[b]),
      .write_data   (bank_write_data[b]),
      .write_mask   (bank_write_mask[b])
    );
  end

  logic        advance;
  logic        slice_ready;
  logic [47:0] tag_next;

  // initialisation
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 8'd0;
    end else if (!init_count[7]) begin
      init_count <= init_count + 8'd1;
    end
  end

  logic core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_init_done;
    end
  end

  assign init_done = init_count[7];
  assign slice_ready = init_done && core_ready;

  // virtual time and window end
  logic [47:0] time_q;
  logic [47:0] window_end_q;
  logic [47:0] window_end;

  // last tag of the level-2 window
  logic [47:0] window_mask;
  logic [47:0] window_step;

  always_comb begin
    window_mask = '0;
    window_step = '0;
    for (int g = 0; g < 3; g++) begin
      window_mask = window_mask | (((48'd1 << (GRAN_MIN + g + 2 * BIN_BITS)) - 48'd1) & {48{gran_select[g]}});
      window_step = window_step | ((48'(BINS - 1) << (GRAN_MIN + g + 2 * BIN_BITS)) & {48{gran_select[g]}});
    end
  end

  assign window_end = (virtual_time | window_mask) + window_step;

  always_ff @(posedge clk) begin
    time_q <= virtual_time;
    window_end_q <= window_end;
  end

  // stage registers
  logic        stage1_valid;
  logic [47:0] stage1_desc;
  logic        stage1_fresh;
  logic        stage1_chain;
  logic        stage1_chain2;
  logic        stage1_forward;
  logic [47:0] stage1_forward_tag;
  logic [15:0] stage1_hold_weight;
  logic [47:0] stage1_hold_tag;
  logic        stage2_valid;
  logic [47:0] stage2_desc;
  logic [15:0] stage2_weight;
  logic [15:0] stage3_weight;
  logic [47:0] stage2_last;
  logic        stage3_valid;
  logic [47:0] stage3_desc;
  logic [47:0] stage3_last;
  logic [29:0] stage3_increment;
  logic        spill_valid;
  logic [47:0] spill_desc;
  logic [47:0] spill_value;

  // ingress port register and skid entry
  logic        port_valid;
  logic [47:0] port_desc;
  logic        spare_valid;
  logic [47:0] spare_desc;
  logic        transfer;
  logic        port_pop;
  logic        port_valid_next;
  logic        spare_valid_next;
  logic        port_follows;

  assign transfer = ingress_valid && ingress_ready;
  assign port_pop = port_valid && advance;

  always_comb begin
    port_valid_next = port_valid;
    spare_valid_next = spare_valid;
    if (!port_valid || port_pop) begin
      port_valid_next = spare_valid || transfer;
      spare_valid_next = spare_valid && transfer;
    end else if (transfer) begin
      spare_valid_next = 1'b1;
    end
  end

  // flow match of the next port entry with its two older neighbours, registered to keep the compares off the stall
  logic [8:0] port_load_flow;
  logic       port_follows2;

  assign port_load_flow = spare_valid ? spare_desc[44:36] : ingress_desc[44:36];

  always_ff @(posedge clk) begin
    if (!port_valid || port_pop) begin
      port_desc <= spare_valid ? spare_desc : ingress_desc;
      if (advance) begin
        port_follows <= port_load_flow == port_desc[44:36];
        port_follows2 <= port_load_flow == stage1_desc[44:36];
      end else begin
        port_follows <= port_load_flow == stage1_desc[44:36];
        port_follows2 <= port_load_flow == stage2_desc[44:36];
      end
    end
    if (transfer && ((port_valid && !port_pop) || spare_valid)) begin
      spare_desc <= ingress_desc;
    end
  end

  logic [8:0]  port_flow;
  logic [8:0]  stage1_flow;
  logic [8:0]  stage2_flow;
  logic [8:0]  stage3_flow;

  assign port_flow = port_desc[44:36];
  assign stage1_flow = stage1_desc[44:36];
  assign stage2_flow = stage2_desc[44:36];
  assign stage3_flow = stage3_desc[44:36];

  // read skipped when the next older descriptor has the same flow
  logic chain_blocked;
  logic port_chain;
  logic port_chain2;
  logic port_read;
  logic stage3_write;

  // Two flows in turn on one flow-state bank would otherwise read and write it in every cycle and leave the scrub
  // only its forced accesses, so a descriptor two behind one of its flow skips the read as well.
  assign port_chain = stage1_valid && port_follows && !chain_blocked;
  assign port_chain2 = stage2_valid && port_follows2 && !port_chain && !chain_blocked;
  assign port_read = port_valid && !port_chain && !port_chain2;

  // tag write skipped when one of the two next younger descriptors of the flow writes a newer tag
  logic stage2_follows;
  logic stage1_follows2;

  assign stage3_write = stage3_valid && !stage2_follows && !stage1_follows2;

  // stage 1: flow-state data, multiply stage 1
  logic [63:0] stage1_word;
  logic [15:0] stage1_weight;
  logic [47:0] stage1_last;

  assign stage1_word = bank_read_data[stage1_flow[8:7]];
  assign stage1_weight = stage1_chain ? stage2_weight
    : (stage1_chain2 ? stage3_weight : (stage1_fresh ? stage1_word[63:48] : stage1_hold_weight));
  assign stage1_last = stage1_forward ? stage1_forward_tag : (stage1_fresh ? stage1_word[47:0] : stage1_hold_tag);

  wfq_multiply u_multiply (
    .clk     (clk),
    .advance (advance),
    .length  (stage1_desc[35:22]),
    .weight  (stage1_weight),
    .product (stage3_increment)
  );

  always_ff @(posedge clk) begin
    stage1_hold_weight <= stage1_weight;
    stage1_hold_tag <= stage1_last;
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_fresh <= 1'b0;
      stage1_chain <= 1'b0;
      stage1_chain2 <= 1'b0;
      stage1_forward <= 1'b0;
    end else if (advance) begin
      stage1_valid <= port_valid;
      stage1_fresh <= port_read;
      stage1_chain <= port_chain;
      stage1_chain2 <= port_chain2;
      stage1_forward <= stage3_valid && (stage3_flow == port_flow);
    end else begin
      stage1_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_desc <= port_desc;
      stage1_forward_tag <= tag_next;
    end
  end

  // stage 2: multiply stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_desc <= stage1_desc;
      stage2_weight <= stage1_weight;
      stage3_weight <= stage2_weight;
      if (stage3_valid && (stage3_flow == stage1_flow)) begin
        stage2_last <= tag_next;
      end else begin
        stage2_last <= stage1_last;
      end
    end
  end

  // stage 3: tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage2_follows <= 1'b0;
      stage1_follows2 <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage2_follows <= stage1_valid && stage2_valid && (stage1_flow == stage2_flow);
      stage1_follows2 <= port_valid && stage2_valid && (port_flow == stage2_flow);
    end
  end

  // same-flow bypass closes the recurrence in one cycle
  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_desc <= stage2_desc;
      if (stage2_follows) begin
        stage3_last <= tag_next;
      end else begin
        stage3_last <= stage2_last;
      end
    end
  end

  // four independent 48-bit sums, then selection
  logic [47:0] increment;
  logic [47:0] from_time;
  logic [47:0] from_last;
  logic [47:0] overshoot_sum;
  logic [46:0] overshoot_carry;
  logic        last_ahead;
  logic        saturate;

  assign increment = {18'd0, stage3_increment};
  assign from_time = time_q + increment;
  assign from_last = stage3_last + increment;

  // last + increment - window_end - 1 through one carry-save row and one adder
  assign overshoot_sum = stage3_last ^ increment ^ ~window_end_q;
  assign overshoot_carry = (stage3_last[46:0] & increment[46:0])
    | (stage3_last[46:0] & ~window_end_q[46:0])
    | (increment[46:0] & ~window_end_q[46:0]);
  // bit 47 of each sum is the sign of a 48-bit difference
  assign last_ahead = ((stage3_last - time_q) >> 47) == 48'd0;
  assign saturate = last_ahead && (((overshoot_sum + {overshoot_carry, 1'b0}) >> 47) == 48'd0);

  // and-or selection, so synthesis cannot move one adder behind the select
  assign tag_next = ({48{saturate}} & window_end_q)
    | ({48{last_ahead && !saturate}} & from_last)
    | ({48{!last_ahead}} & from_time);

  // output register with one spill entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else if (spill_valid) begin
      if (tag_ready) begin
        spill_valid <= 1'b0;
      end
    end else if (advance && stage3_valid) begin
      if (tag_valid && !tag_ready) begin
        spill_valid <= 1'b1;
      end else begin
        tag_valid <= 1'b1;
      end
    end else if (tag_ready) begin
      tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_valid) begin
      if (tag_ready) begin
        tag_desc <= spill_desc;
        tag_value <= spill_value;
      end
    end else if (advance && stage3_valid) begin
      if (tag_valid && !tag_ready) begin
        spill_desc <= stage3_desc;
        spill_value <= tag_next;
      end else begin
        tag_desc <= stage3_desc;
        tag_value <= tag_next;
      end
    end
  end

  // configuration requests
  logic        config_pending;
  logic        config_write;
  logic [9:0]  config_addr;
  logic [15:0] config_data;
  logic [4:0]  config_kept_out;
  logic        config_returning;
  logic        config_forced;
  logic        config_weight;
  logic [1:0]  config_bank;
  logic        config_read_grant;
  logic        config_write_grant;
  logic        pipeline_empty;
  logic [4:0]  gran_written;
  logic [4:0]  gran_clamped;

  logic [3:0]  enqueue_read_request;
  logic [3:0]  enqueue_write_request;
  logic [3:0]  config_read_forced;
  logic [3:0]  config_write_forced;
  logic [1:0]  scrub_bank;
  logic [6:0]  scrub_row;
  logic        scrub_read_request;
  logic        scrub_read_enable;
  logic        scrub_read_forced;
  logic        scrub_write_request;
  logic        scrub_write_enable;
  logic        scrub_write_forced;
  logic [47:0] scrub_write_tag;

  assign config_forced = config_kept_out[4];
  assign config_weight = config_pending && slice_ready && !config_addr[9];
  assign config_bank = config_addr[8:7];

  assign config_read_grant = config_weight && !config_write
    && (config_forced
        || (!enqueue_read_request[config_bank] && !(scrub_read_request && scrub_bank == config_bank)));
  assign config_write_grant = config_weight && config_write
    && (config_forced
        || (!enqueue_write_request[config_bank] && !(scrub_write_request && scrub_bank == config_bank)));

  assign pipeline_empty = !port_valid && !spare_valid && !stage1_valid && !stage2_valid && !stage3_valid
    && !tag_valid && !spill_valid;

  assign gran_written = config_data[4:0];

  always_comb begin
    if (gran_written < 5'(GRAN_MIN)) begin
      gran_clamped = 5'(GRAN_MIN);
    end else if (gran_written > 5'(GRAN_MAX)) begin
      gran_clamped = 5'(GRAN_MAX);
    end else begin
      gran_clamped = gran_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_returning <= 1'b0;
      config_kept_out <= 5'd0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 16'd0;
      gran <= 5'(GRAN_MIN);
      gran_select <= 3'b001;
    end else begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;

      if (cfg_valid) begin
        config_pending <= 1'b1;
        config_kept_out <= 5'd0;
      end

      if (config_returning) begin
        config_returning <= 1'b0;
        cfg_done <= 1'b1;
        cfg_rdata <= bank_read_data[config_bank][63:48];
      end

      if (config_pending && slice_ready) begin
        if (config_weight) begin
          if (config_read_grant) begin
            config_pending <= 1'b0;
            config_returning <= 1'b1;
          end else if (config_write_grant) begin
            config_pending <= 1'b0;
            cfg_done <= 1'b1;
            cfg_rdata <= 16'd0;
          end else if (!config_forced) begin
            config_kept_out <= config_kept_out + 5'd1;
          end
        end else begin
          config_pending <= 1'b0;
          cfg_done <= 1'b1;
          cfg_rdata <= 16'd0;
          if (config_addr == 10'h200) begin
            if (!config_write) begin
              cfg_rdata <= {11'd0, gran};
            end else if (core_empty && pipeline_empty) begin
              gran <= gran_clamped;
              gran_select <= 3'b001 << (gran_clamped - 5'(GRAN_MIN));
            end else begin
              cfg_error <= 1'b1;
            end
          end else if (config_addr == 10'h201 && !config_write) begin
            cfg_rdata <= 16'(held_count);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      config_write <= cfg_write;
      config_addr <= cfg_addr;
      config_data <= cfg_wdata;
    end
  end

  // a weight write makes the next descriptor read its own word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_blocked <= 1'b0;
    end else if (config_write_grant) begin
      chain_blocked <= 1'b1;
    end else if (port_valid && advance) begin
      chain_blocked <= 1'b0;
    end
  end

  // port requests per bank
  for (genvar b = 0; b < 4; b++) begin : g_request
    assign enqueue_read_request[b] = port_read && (port_flow[8:7] == b);
    assign enqueue_write_request[b] = stage3_write && (stage3_flow[8:7] == b);
    assign config_read_forced[b] = config_read_grant && config_forced && (config_bank == b);
    assign config_write_forced[b] = config_write_grant && config_forced && (config_bank == b);
  end

  // scrub, told of a pending tag write even while stalled, because that write will follow
  wfq_scrub u_scrub (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .enable                (init_done),
    .virtual_time          (time_q),
    .enqueue_read_request  (enqueue_read_request),
    .enqueue_write_request (enqueue_write_request),
    .read_blocked          (config_read_forced),
    .write_blocked         (config_write_forced),
    .enqueue_write         (stage3_write),
    .enqueue_write_flow    (stage3_flow),
    .read_tag              (bank_read_data[scrub_bank][47:0]),
    .bank                  (scrub_bank),
    .row                   (scrub_row),
    .read_request          (scrub_read_request),
    .read_enable           (scrub_read_enable),
    .read_forced           (scrub_read_forced),
    .write_request         (scrub_write_request),
    .write_enable          (scrub_write_enable),
    .write_forced          (scrub_write_forced),
    .write_tag             (scrub_write_tag)
  );

  // a forced access that meets the enqueue on its bank holds the pipeline
  logic read_conflict;
  logic write_conflict;

  assign read_conflict = port_read
    && (config_read_forced[port_flow[8:7]] || (scrub_read_forced && scrub_bank == port_flow[8:7]));
  assign write_conflict = stage3_write
    && (config_write_forced[stage3_flow[8:7]] || (scrub_write_forced && scrub_bank == stage3_flow[8:7]));

  assign advance = init_done && !spill_valid && !read_conflict && !write_conflict;

  // bank ports
  logic [3:0] enqueue_read;
  logic [3:0] enqueue_write;
  logic [3:0] config_read_port;
  logic [3:0] config_write_port;
  logic [3:0] scrub_read_port;
  logic [3:0] scrub_write_port;
  logic [3:0] tag_select;
  logic       initialising;
  logic [6:0] init_row;
  logic [6:0] port_row;
  logic [6:0] stage3_row;
  logic [6:0] config_row;

  assign initialising = rst_n && !init_done;
  assign init_row = init_count[6:0];
  assign port_row = port_flow[6:0];
  assign stage3_row = stage3_flow[6:0];
  assign config_row = config_addr[6:0];

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign enqueue_read[b] = enqueue_read_request[b] && advance;
    assign enqueue_write[b] = enqueue_write_request[b] && advance;
    assign config_read_port[b] = config_read_grant && (config_bank == b);
    assign config_write_port[b] = config_write_grant && (config_bank == b);
    assign scrub_read_port[b] = scrub_read_enable && (scrub_bank == b);
    assign scrub_write_port[b] = scrub_write_enable && (scrub_bank == b);

    assign bank_read_enable[b] = enqueue_read[b] || config_read_port[b] || scrub_read_port[b];
    assign bank_read_addr[b] = enqueue_read[b] ? port_row : (config_read_port[b] ? config_row : scrub_row);

    assign bank_write_enable[b] = initialising || enqueue_write[b] || config_write_port[b] || scrub_write_port[b];

    // data and address are steered by the request, not by advance, to keep the stall off the tag path
    assign tag_select[b] = enqueue_write_request[b] && !(scrub_write_forced && scrub_bank == b);

    assign bank_write_addr[b] = !init_done ? init_row
      : config_write_port[b] ? config_row
      : tag_select[b] ? stage3_row
      : scrub_row;
    assign bank_write_data[b] = !init_done ? {16'd1, 48'd0}
      : tag_select[b] ? {config_data, tag_next}
      : {config_data, scrub_write_tag};
    assign bank_write_mask[b] = !init_done ? {64{1'b1}}
      : config_write_port[b] ? WEIGHT_MASK
      : TAG_MASK;
  end

  // admission
  logic [2:0]  occupancy;
  logic [11:0] committed;

  assign occupancy = {2'd0, port_valid} + {2'd0, spare_valid} + {2'd0, stage1_valid} + {2'd0, stage2_valid}
    + {2'd0, stage3_valid} + {2'd0, tag_valid} + {2'd0, spill_valid};
  // the transfer of this cycle and the one of the next cycle land before the low ready is seen
  assign committed = 12'(held_count) + 12'(occupancy) + 12'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
      ingress_ready <= 1'b0;
      stat_enq <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      spare_valid <= spare_valid_next;
      ingress_ready <= slice_ready && !spare_valid_next && (committed <= 12'(ADMISSION_LIMIT));
      stat_enq <= transfer;
    end
  end

endmodule
