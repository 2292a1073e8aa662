module wfq_time #(
  parameter int unsigned BINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic [2:0]              gran_select,

  input  logic [BINS-1:0]         occupied0,
  input  logic [BINS-1:0]         occupied1,
  input  logic [BINS-1:0]         occupied2,
  input  logic                    level2_moving,
  input  logic                    level1_moving,
  input  logic                    engine_idle,
  input  logic                    append_busy,
  input  logic                    commit_due_level2,
  input  logic                    dequeue_update,
  input  logic [$clog2(BINS)-1:0] dequeue_bin,
  input  logic                    serve1,
  input  logic                    serve_update,
  input  logic [$clog2(BINS)-1:0] serve_bin,

  output logic [47:0]             virtual_time,
  output logic [$clog2(BINS)-1:0] time_fine,
  output logic [$clog2(BINS)-1:0] time_level1,
  output logic [$clog2(BINS)-1:0] time_slot,
  output logic [16+$clog2(BINS):0] time_coarse,
  output logic                    level2_draining,
  output logic                    level1_draining,
  output logic                    block_load,
  output logic                    engine_hold,
  output logic                    step_level1,
  output logic                    step_level2,
  output logic [$clog2(BINS)-1:0] step_bin
);

  localparam int unsigned BIN_BITS    = $clog2(BINS);
  // legal G: one maximum increment fits the level-2 window, and V stays far enough from a scrubbed tag
  localparam int unsigned GRAN_MIN    = 31 - 3 * BIN_BITS;
  localparam int unsigned COARSE_BITS = 48 - GRAN_MIN - 2 * BIN_BITS;

  logic [47:0] time_q;
  logic        level2_state;
  logic        announce_q;
  logic        step_wanted;

  logic                   empty0;
  logic                   empty1;
  logic                   step1_wanted;
  logic                   step2_wanted;
  logic                   step1;
  logic                   step2;
  logic [BINS-1:0]        lowest1;
  logic [BIN_BITS-1:0]    first1;
  logic                   move1;
  logic [BIN_BITS-1:0]    level1_next;
  logic [BINS-1:0]        later2;
  logic [BINS-1:0]        search2;
  logic [BINS-1:0]        lowest2;
  logic [BIN_BITS-1:0]    first2;
  logic                   wrapped2;
  logic [COARSE_BITS-1:0] coarse_next;
  logic [47:0]            time_fine_set;
  logic [47:0]            time_level1_set;
  logic [47:0]            time_coarse_set;
  logic [BIN_BITS-1:0]    fine_q;
  logic [BIN_BITS-1:0]    level1_q;
  logic [COARSE_BITS-1:0] coarse_q;
  logic [BIN_BITS-1:0]    fine_copy;
  logic [BIN_BITS-1:0]    level1_copy;
  logic [COARSE_BITS-1:0] coarse_copy;
  logic [COARSE_BITS-1:0] coarse_mask;

  // earliest set bit, with no carry chain
  function automatic logic [BINS-1:0] lowest_set(input logic [BINS-1:0] bits);
    logic [BINS-1:0] lowest;
    for (int i = 0; i < BINS; i++)
      lowest[i] = bits[i] && !(|(bits & ((BINS'(1) << i) - 1'b1)));
    return lowest;
  endfunction

  assign virtual_time = time_q;

  // fields of V, kept in registers beside V
  // Each update writes the fields directly, and an idle cycle copies them from V, so a GRAN write is
  // reflected one cycle later, long before a descriptor can reach the append stage of the emptied slice.
  // The level-2 index is cut to the width that V holds at the active G, as V wraps.
  always_comb begin
    fine_copy   = '0;
    level1_copy = '0;
    coarse_copy = '0;
    coarse_mask = '0;
    for (int g = 0; g < 3; g++) begin
      fine_copy   = fine_copy | (BIN_BITS'(time_q >> (GRAN_MIN + g)) & {BIN_BITS{gran_select[g]}});
      level1_copy = level1_copy | (BIN_BITS'(time_q >> (GRAN_MIN + g + BIN_BITS)) & {BIN_BITS{gran_select[g]}});
      coarse_copy = coarse_copy | (COARSE_BITS'(time_q >> (GRAN_MIN + g + 2 * BIN_BITS)) & {COARSE_BITS{gran_select[g]}});
      coarse_mask = coarse_mask | (({COARSE_BITS{1'b1}} >> g) & {COARSE_BITS{gran_select[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_q   <= '0;
      level1_q <= '0;
      coarse_q <= '0;
    end else if (move1) begin
      fine_q   <= '0;
      level1_q <= level1_next;
    end else if (step2) begin
      fine_q   <= '0;
      level1_q <= '0;
      coarse_q <= coarse_next & coarse_mask;
    end else if (dequeue_update) begin
      fine_q <= dequeue_bin;
    end else begin
      fine_q   <= fine_copy;
      level1_q <= level1_copy;
      coarse_q <= coarse_copy;
    end
  end

  assign time_fine   = fine_q;
  assign time_level1 = level1_q;
  assign time_coarse = coarse_q;

  assign time_slot = BIN_BITS'(time_coarse);

  // draining state of the due bins
  assign level1_draining = occupied1[time_level1] || level1_moving;
  assign level2_draining = level2_state;

  // the level-2 state ends once the due bin is empty and no move or append to it is in flight,
  // and it does not return before the next level-2 step, so every reader sees one owner of the due bins
  always_ff @(posedge clk) begin
    if (!rst_n)
      level2_state <= 1'b0;
    else if (step2)
      level2_state <= 1'b1;
    else if (!occupied2[time_slot] && !level2_moving && !commit_due_level2)
      level2_state <= 1'b0;
  end

  // step rules
  assign empty0       = (occupied0 == '0);
  assign empty1       = (occupied1 == '0);
  // a pull that makes a level-1 serve moves V itself, so the announced level-1 step waits for a cycle without one
  assign step1_wanted = empty0 && !level1_draining && !empty1 && !serve1;
  assign step2_wanted = empty0 && empty1 && !level1_draining && !level2_state && engine_idle && (occupied2 != '0);

  // Every step is announced a cycle ahead from a register, and fires only in a cycle with the append stage empty.
  // From the announcement on, no tag enters the stage and the engine writes no move, so no append is binned against
  // the old windows and committed against the new ones, and no level-2 move clamped against the old V is written.
  // The loads and the engine are thus held by a register, never by the step rules within the cycle.
  assign step_wanted = enable && (step1_wanted || step2_wanted);
  assign step1       = step_wanted && announce_q && !append_busy && step1_wanted;
  assign step2       = step_wanted && announce_q && !append_busy && !step1_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      announce_q <= 1'b0;
    else
      announce_q <= step_wanted && !step1 && !step2;
  end

  assign block_load  = announce_q;
  assign engine_hold = announce_q;
  // A level-1 serve moves V without an announcement. When it meets the announced level-1 step, both go to the
  // earliest non-empty level-1 bin. A served level-2 move goes to its target, with level 1 empty.
  assign move1       = step1 || serve_update;
  assign level1_next = serve_update ? serve_bin : first1;

  assign step_level1  = step1;
  assign step_level2  = step2;
  assign step_bin     = step1 ? first1 : first2;

  // earliest non-empty level-1 bin
  assign lowest1 = lowest_set(occupied1);

  always_comb begin
    first1 = '0;
    for (int i = 0; i < BINS; i++)
      first1 = first1 | (BIN_BITS'(i) & {BIN_BITS{lowest1[i]}});
  end

  // earliest non-empty level-2 bin after the due one, in slot order from slot K + 1
  always_comb begin
    for (int i = 0; i < BINS; i++)
      later2[i] = occupied2[i] && (BIN_BITS'(i) > time_slot);
    wrapped2 = (later2 == '0);
    search2  = wrapped2 ? occupied2 : later2;
    lowest2  = lowest_set(search2);
    first2   = '0;
    for (int i = 0; i < BINS; i++)
      first2 = first2 | (BIN_BITS'(i) & {BIN_BITS{lowest2[i]}});
  end

  assign coarse_next = {time_coarse[COARSE_BITS-1:BIN_BITS] + {{(COARSE_BITS-BIN_BITS-1){1'b0}}, wrapped2}, first2};

  // new values of V
  always_comb begin
    time_fine_set   = '0;
    time_level1_set = '0;
    time_coarse_set = '0;
    for (int g = 0; g < 3; g++) begin
      time_fine_set   = time_fine_set
                      | ((((time_q >> (GRAN_MIN + g + BIN_BITS)) << (GRAN_MIN + g + BIN_BITS)) | (48'(dequeue_bin) << (GRAN_MIN + g)))
                         & {48{gran_select[g]}});
      time_level1_set = time_level1_set
                      | ((((time_q >> (GRAN_MIN + g + 2 * BIN_BITS)) << (GRAN_MIN + g + 2 * BIN_BITS)) | (48'(level1_next) << (GRAN_MIN + g + BIN_BITS)))
                         & {48{gran_select[g]}});
      time_coarse_set = time_coarse_set | ((48'(coarse_next) << (GRAN_MIN + g + 2 * BIN_BITS)) & {48{gran_select[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      time_q <= '0;
    else if (move1)
      time_q <= time_level1_set;
    else if (step2)
      time_q <= time_coarse_set;
    else if (dequeue_update)
      time_q <= time_fine_set;
  end

endmodule
