module wfq_migrate #(
  parameter int unsigned BINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    level2_draining,
  input  logic [$clog2(BINS)-1:0] time_fine,
  input  logic [$clog2(BINS)-1:0] time_level1,
  input  logic [$clog2(BINS)-1:0] time_slot,
  input  logic [BINS-1:0]         occupied1,
  input  logic [BINS-1:0]         occupied2,
  input  logic                    dequeue_level1_take,
  input  logic                    dequeue_level1_busy,
  input  logic                    block_push,
  input  logic                    step_level1,
  input  logic                    step_level2,
  input  logic [$clog2(BINS)-1:0] step_bin,

  output logic                    head_read1,
  output logic                    head_read2,
  output logic [$clog2(BINS)-1:0] head_read_bin,
  input  logic [9:0]              head_node1,
  input  logic [9:0]              head_node2,
  output logic                    head_write1,
  output logic                    head_write2,
  output logic [$clog2(BINS)-1:0] head_write_bin,
  output logic [9:0]              head_write_node,
  output logic [BINS-1:0]         remove_select1,
  output logic [BINS-1:0]         remove_select2,
  output logic [BINS-1:0]         remove_lookup,
  output logic                    source_level1,

  output logic                    read,
  output logic [9:0]              read_node,
  input  logic                    read_grant,
  input  logic [63:0]             read_data,

  input  logic [BINS*10-1:0]      tails0,
  input  logic [BINS*10-1:0]      tails1,
  input  logic [11:0]             queue_count,
  output logic                    request,
  output logic [1:0]              request_bank,
  output logic                    push,
  output logic [9:0]              push_node,
  output logic [63:0]             push_data,
  output logic                    request_level2,
  output logic [BINS-1:0]         append_lookup0,
  output logic [BINS-1:0]         append_lookup1,
  output logic [BINS-1:0]         append_select0,
  output logic [BINS-1:0]         append_select1,
  output logic [9:0]              append_tail,

  output logic                    serve_ready,
  output logic                    serve_level2,
  output logic [47:0]             serve_desc,
  output logic [9:0]              serve_node,
  output logic [$clog2(BINS)-1:0] serve_bin,
  output logic [$clog2(BINS)-1:0] serve_bin1,
  input  logic                    serve_take,
  output logic                    keep_time,

  output logic                    level2_moving,
  output logic                    level1_moving,
  output logic                    level1_active,
  output logic                    idle
);

  localparam int unsigned BIN_BITS     = $clog2(BINS);
  localparam int unsigned OFFSET_SHIFT = (BIN_BITS > 6) ? BIN_BITS - 6 : 0;
  localparam int unsigned DEPTH        = 3;

  logic                source_valid;
  logic                source_level2;
  logic [BIN_BITS-1:0] source_bin;
  logic [BINS-1:0]     source_select;
  logic                source_occupied;
  logic                loading;
  logic                load;
  logic                level1_free;
  logic                load_level2;
  logic [9:0]          head_q;
  logic [9:0]          load_node;

  logic       loop_q;
  logic       loop_level2_q;
  logic [9:0] loop_node_q;
  logic [9:0] loop_next;

  logic                write_valid_q;
  logic                write_level2_q;
  logic [BIN_BITS-1:0] write_bin_q;
  logic [9:0]          write_node_q;

  logic [DEPTH-1:0][47:0] move_desc;
  logic [DEPTH-1:0][5:0]  move_offset;
  logic [DEPTH-1:0][9:0]  move_node;
  logic [DEPTH-1:0]       move_level2;
  logic [1:0]             move_count;
  logic [1:0]             move_kept;
  logic                   move_pop;
  logic [DEPTH-1:0]       move_valid;

  logic [BIN_BITS-1:0] offset_bin;
  logic [BIN_BITS-1:0] target_bin1;
  logic [BIN_BITS-1:0] target_bin0;
  logic [9:0]          target_tail1;
  logic [9:0]          target_tail0;
  logic [9:0]          target_tail;
  logic                behind1;
  logic                behind0;
  logic [9:0]          offset_tail1;
  logic [9:0]          offset_tail0;
  logic [9:0]          time_tail1;
  logic [9:0]          time_tail0;
  logic [BINS-1:0]     below_target;
  logic [3:0]          bank_room;
  logic                room;

  function automatic logic [9:0] pick_tail(input logic [BINS*10-1:0] tails, input logic [BIN_BITS-1:0] bin);
    logic [9:0] node;
    node = '0;
    for (int i = 0; i < BINS; i++)
      node = node | (tails[i*10 +: 10] & {10{bin == BIN_BITS'(i)}});
    return node;
  endfunction

  // source: the due level-2 bin while it drains, otherwise the due level-1 bin
  // the source bin is also kept one-hot, so its occupancy is an and-or of two levels rather than a wide mux
  assign source_occupied = |((source_level2 ? occupied2 : occupied1) & source_select);

  // A step names the new due bin, so its head is read in the step cycle. A level-1 head is read only when no
  // dequeue read of level 1 is chosen or in flight, because a serve writes the bin's new head only in its fourth
  // cycle and the table would still hold the node it took.
  assign level1_free = !dequeue_level1_take && !dequeue_level1_busy;

  always_comb begin
    load          = 1'b0;
    load_level2   = 1'b0;
    head_read_bin = time_level1;
    if (!source_valid && !loading && !loop_q && !write_valid_q) begin
      if (step_level2) begin
        load          = 1'b1;
        load_level2   = 1'b1;
        head_read_bin = step_bin;
      end else if (level2_draining && occupied2[time_slot]) begin
        load          = 1'b1;
        load_level2   = 1'b1;
        head_read_bin = time_slot;
      end else if (!level2_draining && step_level1 && level1_free) begin
        load          = 1'b1;
        head_read_bin = step_bin;
      end else if (!level2_draining && !step_level1 && occupied1[time_level1] && level1_free) begin
        load = 1'b1;
      end
    end
  end

  assign head_read1 = load && !load_level2;
  assign head_read2 = load && load_level2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      loading      <= 1'b0;
    end else begin
      loading <= load;
      if (loading)
        source_valid <= 1'b1;
      else if (source_valid && !source_occupied && !loop_q)
        source_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      source_level2 <= load_level2;
      source_bin    <= head_read_bin;
      source_select <= BINS'(1) << head_read_bin;
    end
  end

  // one move a cycle, the next pointer of the node just read addresses the next read
  assign loop_next = read_data[57:48];
  assign load_node = source_level2 ? head_node2 : head_node1;
  assign read_node = loading ? load_node : (loop_q ? loop_next : head_q);
  assign read      = (source_valid || loading) && source_occupied && ({1'b0, move_count} + {2'b0, loop_q} <= 3'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (loading && !read_grant)
      head_q <= load_node;
    else if (loop_q && !read_grant)
      head_q <= loop_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_q        <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      loop_q        <= read_grant;
      write_valid_q <= loop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      loop_level2_q <= source_level2;
      loop_node_q   <= read_node;
    end
    if (loop_q) begin
      write_level2_q <= loop_level2_q;
      write_bin_q    <= source_bin;
      write_node_q   <= loop_next;
    end
  end

  // removals come only from the source bin, so its one-hot form is ready before the grant
  assign remove_lookup = source_select;

  assign source_level1 = (source_valid || loading) && !source_level2;

  assign remove_select1 = source_select & {BINS{read_grant && !source_level2}};
  assign remove_select2 = source_select & {BINS{read_grant && source_level2}};

  assign head_write1     = write_valid_q && !write_level2_q;
  assign head_write2     = write_valid_q && write_level2_q;
  assign head_write_bin  = write_bin_q;
  assign head_write_node = write_node_q;

  // moves waiting for their target's write queue
  assign move_pop  = push || serve_take;
  assign move_kept = move_count - {1'b0, move_pop};

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      move_valid[i] = (2'(i) < move_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      move_count <= '0;
    else
      move_count <= move_kept + {1'b0, loop_q};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (loop_q && (2'(i) == move_kept)) begin
        move_desc[i]   <= read_data[47:0];
        move_offset[i] <= read_data[63:58];
        move_node[i]   <= loop_node_q;
        move_level2[i] <= loop_level2_q;
      end else if (move_pop && (i < DEPTH - 1)) begin
        move_desc[i]   <= move_desc[(i + 1) % DEPTH];
        move_offset[i] <= move_offset[(i + 1) % DEPTH];
        move_node[i]   <= move_node[(i + 1) % DEPTH];
        move_level2[i] <= move_level2[(i + 1) % DEPTH];
      end
    end
  end

  // target bin clamped to V
  // The tails of the stored offset and of V's bin are looked up beside the clamp, which then only picks one.
  assign offset_bin   = BIN_BITS'(12'(move_offset[0]) << OFFSET_SHIFT);
  assign behind1      = offset_bin <= time_level1;
  assign behind0      = offset_bin <= time_fine;
  assign target_bin1  = behind1 ? time_level1 : offset_bin;
  assign target_bin0  = behind0 ? time_fine : offset_bin;
  assign offset_tail1 = pick_tail(tails1, offset_bin);
  assign offset_tail0 = pick_tail(tails0, offset_bin);
  assign time_tail1   = pick_tail(tails1, time_level1);
  assign time_tail0   = pick_tail(tails0, time_fine);
  assign target_tail1 = behind1 ? time_tail1 : offset_tail1;
  assign target_tail0 = behind0 ? time_tail0 : offset_tail0;
  assign target_tail  = move_level2[0] ? target_tail1 : target_tail0;

  always_comb begin
    for (int k = 0; k < 4; k++)
      bank_room[k] = queue_count[k*3 +: 3] < 3'd4;
  end

  assign request      = move_count != 2'd0;
  assign request_bank = target_tail[9:8];
  assign room         = move_level2[0] ? (behind1 ? bank_room[time_tail1[9:8]] : bank_room[offset_tail1[9:8]])
                                       : (behind0 ? bank_room[time_tail0[9:8]] : bank_room[offset_tail0[9:8]]);
  assign push         = request && room && !block_push;
  assign push_node    = target_tail;
  assign push_data    = {6'd0, move_node[0], move_desc[0]};
  assign append_tail  = move_node[0];

  assign request_level2 = move_level2[0];

  // a waiting move can be handed to the dequeue instead of being written
  assign serve_ready  = request;
  assign serve_level2 = move_level2[0];
  assign serve_desc   = move_desc[0];
  assign serve_node   = move_node[0];
  assign serve_bin    = target_bin0;
  assign serve_bin1   = target_bin1;

  // The oldest level-2 move may be written in this cycle, clamped against the present V. A level-1 serve then leaves
  // V when the move's target lies below the served bin, which is the case when no level-1 bin up to it is occupied.
  always_comb begin
    for (int i = 0; i < BINS; i++)
      below_target[i] = (BIN_BITS'(i) <= target_bin1);
  end

  assign keep_time = request && move_level2[0] && !(|(occupied1 & below_target));

  always_comb begin
    append_lookup0 = '0;
    append_lookup1 = '0;
    append_lookup0[target_bin0] = 1'b1;
    append_lookup1[target_bin1] = 1'b1;
  end

  always_comb begin
    append_select0 = '0;
    append_select1 = '0;
    if (push) begin
      if (move_level2[0])
        append_select1[target_bin1] = 1'b1;
      else
        append_select0[target_bin0] = 1'b1;
    end
  end

  // status for the draining state and the step rules
  assign level2_moving = (loop_q && loop_level2_q) || |(move_valid & move_level2);
  assign level1_moving = (loop_q && !loop_level2_q) || |(move_valid & ~move_level2);
  assign level1_active = ((source_valid || loading) && !source_level2) || level1_moving || (write_valid_q && !write_level2_q);
  assign idle          = !source_valid && !loading && !loop_q && (move_count == 2'd0) && !write_valid_q;

endmodule
