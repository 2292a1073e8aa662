module wfq_append #(
  parameter int unsigned BINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic [2:0]              gran_select,

  input  logic                    tag_valid,
  output logic                    tag_ready,
  input  logic [47:0]             tag_desc,
  input  logic [47:0]             tag_value,
  output logic                    accepted,

  input  logic [47:0]             virtual_time,
  input  logic [$clog2(BINS)-1:0] time_fine,
  input  logic [$clog2(BINS)-1:0] time_level1,
  input  logic [$clog2(BINS)-1:0] time_slot,
  input  logic [16+$clog2(BINS):0] time_coarse,
  input  logic                    level2_draining,
  input  logic                    level1_draining,
  input  logic                    level1_moved,
  input  logic                    block_load,

  input  logic [BINS*10-1:0]      tails0,
  input  logic [BINS*10-1:0]      tails1,
  input  logic [BINS*10-1:0]      tails2,

  input  logic [11:0]             queue_count,
  input  logic                    migrate_request,

  input  logic                    spare_valid,
  input  logic [9:0]              spare_node,
  output logic                    take,

  output logic [BINS-1:0]         append_lookup0,
  output logic [BINS-1:0]         append_lookup1,
  output logic [BINS-1:0]         append_lookup2,
  output logic [BINS-1:0]         append_select0,
  output logic [BINS-1:0]         append_select1,
  output logic [BINS-1:0]         append_select2,
  output logic                    push,
  output logic [9:0]              push_node,
  output logic [63:0]             push_data,
  output logic                    commit_due_level2,
  output logic                    stage_busy
);

  localparam int unsigned BIN_BITS    = $clog2(BINS);
  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
  localparam int unsigned GRAN_MIN    = 31 - 3 * BIN_BITS;
  localparam int unsigned COARSE_BITS = 48 - GRAN_MIN - 2 * BIN_BITS;
  localparam int unsigned OFFSET_SHIFT = (BIN_BITS > 6) ? BIN_BITS - 6 : 0;

  // input skid, so tag_ready comes from a flop
  logic [1:0][47:0] skid_desc;
  logic [1:0][47:0] skid_tag;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_push;
  logic             skid_pop;

  // classification of the skid head
  logic                   late;
  logic [BIN_BITS-1:0]    tag_fine;
  logic [BIN_BITS-1:0]    tag_level1;
  logic [COARSE_BITS-1:0] tag_coarse;
  logic                   same_coarse;
  logic                   same_level1;

  // append stage
  logic                stage_valid;
  logic [47:0]         stage_desc;
  logic [BIN_BITS-1:0] stage_fine;
  logic                level0_raise;
  logic [BIN_BITS-1:0] level0_bin;
  logic [9:0]          tail_stage0;
  logic [9:0]          tail_time0;
  logic [BIN_BITS-1:0] stage_level1;
  logic [BIN_BITS-1:0] stage_slot;
  logic                stage_in_due2;
  logic                stage_in_due1;
  logic                stage_passed;
  logic                level1_moved_q;
  logic                settle;
  logic [9:0]          tail_stage1;
  logic [9:0]          tail_time1;
  logic [BIN_BITS-1:0] fine_level1;

  logic       rule2;
  logic       rule3;
  logic       rule4;
  logic       rule5;
  logic [9:0] tail_level2;
  logic [9:0] tail_level1;
  logic [9:0] tail_level0;
  logic [9:0] tail;
  logic [5:0] offset;
  logic       room0;
  logic       room1;
  logic       room2;
  logic       room;
  logic       fire;

  function automatic logic [5:0] pack_offset(input logic [BIN_BITS-1:0] bin);
    return 6'(bin >> OFFSET_SHIFT);
  endfunction

  function automatic logic [9:0] pick_tail(input logic [BINS*10-1:0] tails, input logic [BIN_BITS-1:0] bin);
    logic [9:0] node;
    node = '0;
    for (int i = 0; i < BINS; i++)
      node = node | (tails[i*10 +: 10] & {10{bin == BIN_BITS'(i)}});
    return node;
  endfunction

  // skid
  assign skid_push       = tag_valid && tag_ready;
  assign skid_pop        = (skid_count != 2'd0) && (!stage_valid || fire) && !block_load;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign accepted        = skid_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      tag_ready  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      tag_ready  <= enable && (skid_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_desc[0] <= skid_desc[1];
      skid_tag[0]  <= skid_tag[1];
    end
    if (skid_push) begin
      if (skid_count_next == 2'd1 || (skid_count == 2'd0)) begin
        skid_desc[0] <= tag_desc;
        skid_tag[0]  <= tag_value;
      end else begin
        skid_desc[1] <= tag_desc;
        skid_tag[1]  <= tag_value;
      end
    end
  end

  // late tags are raised to V, windows are compared on V's fields
  always_comb begin
    tag_fine   = '0;
    tag_level1 = '0;
    tag_coarse = '0;
    for (int g = 0; g < 3; g++) begin
      tag_fine   = tag_fine | (BIN_BITS'(skid_tag[0] >> (GRAN_MIN + g)) & {BIN_BITS{gran_select[g]}});
      tag_level1 = tag_level1 | (BIN_BITS'(skid_tag[0] >> (GRAN_MIN + g + BIN_BITS)) & {BIN_BITS{gran_select[g]}});
      tag_coarse = tag_coarse | (COARSE_BITS'(skid_tag[0] >> (GRAN_MIN + g + 2 * BIN_BITS)) & {COARSE_BITS{gran_select[g]}});
    end
  end

  assign late        = $signed(skid_tag[0] - virtual_time) < 0;
  assign same_coarse = late || (tag_coarse == time_coarse);
  assign same_level1 = late || ((tag_coarse == time_coarse) && (tag_level1 == time_level1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (skid_pop) begin
      stage_valid <= 1'b1;
    end else if (fire) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      stage_desc    <= skid_desc[0];
      stage_fine    <= late ? time_fine : tag_fine;
      stage_level1  <= late ? time_level1 : tag_level1;
      stage_slot    <= late ? time_slot : BIN_BITS'(tag_coarse);
      stage_in_due2 <= same_coarse;
    end
  end

  // A level-1 serve or a served level-2 move can move V to a later level-1 bin while the tag waits here. The tag's
  // level-1 index is compared with V's in every cycle, and a tag that V has passed is raised to V's bin. The
  // compares are registered to keep them off the fire path, so they lag V by a cycle. V moves this way only while
  // the due level-2 bin drains, when rule 2 needs neither compare, so the stage waits one cycle after such a move
  // only once the drain is over.
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      stage_passed  <= 1'b0;
      stage_in_due1 <= same_level1;
    end else begin
      stage_passed  <= stage_in_due2 && (stage_level1 < time_level1);
      stage_in_due1 <= stage_in_due2 && (stage_level1 <= time_level1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      level1_moved_q <= 1'b0;
    else
      level1_moved_q <= level1_moved;
  end

  assign settle = level1_moved_q && !level2_draining;

  // level and bin from the draining state of this cycle
  assign rule2 = stage_in_due2 && level2_draining;
  assign rule3 = !rule2 && stage_in_due1 && level1_draining;
  assign rule4 = !rule2 && !rule3 && stage_in_due1;
  assign rule5 = !rule2 && !rule3 && !rule4 && stage_in_due2;

  // A tag in the due level-2 bin has the due slot as its slot, because V leaves its level-2 bin only by a step
  // that waits for this stage to empty.
  assign tail_level2 = pick_tail(tails2, stage_slot);
  assign tail_stage1 = pick_tail(tails1, stage_level1);
  assign tail_time1  = pick_tail(tails1, time_level1);
  assign tail_level1 = stage_in_due1 ? tail_time1 : tail_stage1;
  assign fine_level1 = stage_passed ? time_fine : stage_fine;

  // A level-0 dequeue or a served move can move V's fine bin while a tag waits here. A rule-4 append goes to
  // V's fine bin when that is later, so it never lands behind V and after an older move of its flow.
  assign level0_raise = stage_passed || (stage_fine < time_fine);
  assign level0_bin   = level0_raise ? time_fine : stage_fine;
  assign tail_stage0  = pick_tail(tails0, stage_fine);
  assign tail_time0   = pick_tail(tails0, time_fine);
  assign tail_level0  = level0_raise ? tail_time0 : tail_stage0;

  always_comb begin
    if (rule4) begin
      tail   = tail_level0;
      offset = '0;
    end else if (rule3 || rule5) begin
      tail   = tail_level1;
      offset = pack_offset(fine_level1);
    end else begin
      tail   = tail_level2;
      offset = pack_offset(stage_level1);
    end
  end

  // the migration engine's write goes first into a shared bank queue
  // Room is found for each candidate tail beside the rules, which then pick one.
  function automatic logic bank_room(input logic [1:0] bank, input logic [11:0] counts, input logic shared,
                                     input logic [1:0] shared_bank);
    logic [2:0] count;
    count = counts[bank*3 +: 3];
    if (shared && (shared_bank == bank))
      return count < 3'd3;
    return count < 3'd4;
  endfunction

  // While the engine holds a move, room is judged as if its write went to the same bank. The engine's bank
  // follows its clamp against V, and waiting for it here made the longest path of the slice.
  assign room0 = bank_room(tail_level0[9:8], queue_count, migrate_request, tail_level0[9:8]);
  assign room1 = bank_room(tail_level1[9:8], queue_count, migrate_request, tail_level1[9:8]);
  assign room2 = bank_room(tail_level2[9:8], queue_count, migrate_request, tail_level2[9:8]);
  assign room  = rule4 ? room0 : ((rule3 || rule5) ? room1 : room2);
  // A step is taken only while the stage is empty, so a step never meets an append here.
  assign fire        = stage_valid && spare_valid && room && !settle;

  assign take      = fire;
  assign push      = fire;
  assign push_node = tail;
  assign push_data = {offset, spare_node, stage_desc};

  always_comb begin
    append_lookup0 = '0;
    append_lookup1 = '0;
    append_lookup2 = '0;
    append_lookup0[level0_bin]   = 1'b1;
    append_lookup1[stage_in_due1 ? time_level1 : stage_level1] = 1'b1;
    append_lookup2[stage_slot]   = 1'b1;
  end

  always_comb begin
    append_select0 = '0;
    append_select1 = '0;
    append_select2 = '0;
    if (fire) begin
      if (rule4)
        append_select0[level0_bin] = 1'b1;
      else if (rule3)
        append_select1[time_level1] = 1'b1;
      else if (rule5)
        append_select1[stage_level1] = 1'b1;
      else
        append_select2[stage_slot] = 1'b1;
    end
  end

  assign commit_due_level2 = fire && rule2;
  assign stage_busy        = stage_valid;

endmodule
