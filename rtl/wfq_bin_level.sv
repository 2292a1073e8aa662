module wfq_bin_level #(
  parameter int unsigned BINS  = 32,
  parameter int unsigned LEVEL = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [BINS-1:0]                append_lookup,
  input  logic [BINS-1:0]                append_select,
  input  logic [9:0]                     append_tail,
  input  logic [BINS-1:0]                remove_lookup,
  input  logic [BINS-1:0]                remove_select,

  output logic [BINS-1:0]                occupied,
  output logic [BINS*10-1:0]             tails,

  input  logic                           head_read_enable,
  input  logic [$clog2(BINS)-1:0]        head_read_bin,
  output logic [9:0]                     head_read_node,
  input  logic                           head_write_enable,
  input  logic [$clog2(BINS)-1:0]        head_write_bin,
  input  logic [9:0]                     head_write_node,

  output logic                           init_done
);

  localparam int unsigned BIN_BITS   = $clog2(BINS);
  localparam int unsigned COUNT_BITS = $clog2(1024 - 3 * BINS + 1);
  localparam int unsigned TABLES     = (BINS + 63) / 64;
  localparam int unsigned QUARTER    = BINS / 4;

  logic [BINS-1:0][COUNT_BITS-1:0] count;
  logic [BINS-1:0]                 count_one;
  logic [BINS-1:0][9:0]            tail;
  logic [COUNT_BITS-1:0]           append_count;
  logic [COUNT_BITS-1:0]           remove_count;
  logic [COUNT_BITS-1:0]           count_up;
  logic [COUNT_BITS-1:0]           count_down;

  logic                initialising;
  logic [BIN_BITS-1:0] init_bin;
  logic                table_write;
  logic [BIN_BITS-1:0] table_write_bin;
  logic [9:0]          table_write_node;
  logic                forward_hit;
  logic [9:0]          forward_node;
  logic [9:0]          table_node;

  function automatic logic [9:0] reserved_node(input logic [BIN_BITS-1:0] bin);
    logic [9:0] node;
    node      = 10'(LEVEL * QUARTER + 32'(bin >> 2));
    node[9:8] = bin[1:0];
    return node;
  endfunction

  // shared increment and decrement
  // The increment and the decrement read their counts through the early bin choices (append_lookup,
  // remove_lookup), so the late enables only steer the writes.
  always_comb begin
    append_count = '0;
    remove_count = '0;
    for (int i = 0; i < BINS; i++) begin
      append_count = append_count | (count[i] & {COUNT_BITS{append_lookup[i]}});
      remove_count = remove_count | (count[i] & {COUNT_BITS{remove_lookup[i]}});
    end
    count_up   = append_count + 1'b1;
    count_down = remove_count - 1'b1;
  end

  // counts, occupancy and tails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BINS; i++) begin
        count[i] <= '0;
        tail[i]  <= reserved_node(BIN_BITS'(i));
      end
      occupied  <= '0;
      count_one <= '0;
    end else begin
      for (int i = 0; i < BINS; i++) begin
        if (append_select[i] && !remove_select[i]) begin
          count[i]     <= count_up;
          occupied[i]  <= 1'b1;
          count_one[i] <= !occupied[i];
        end else if (remove_select[i] && !append_select[i]) begin
          count[i]     <= count_down;
          occupied[i]  <= !count_one[i];
          count_one[i] <= (count_down == COUNT_BITS'(1));
        end
        if (append_select[i])
          tail[i] <= append_tail;
      end
    end
  end

  assign tails = tail;

  // head initialisation after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialising <= 1'b1;
      init_bin     <= '0;
    end else if (initialising) begin
      init_bin <= init_bin + 1'b1;
      if (init_bin == BIN_BITS'(BINS - 1))
        initialising <= 1'b0;
    end
  end

  assign init_done = !initialising;

  always_comb begin
    if (initialising) begin
      table_write      = 1'b1;
      table_write_bin  = init_bin;
      table_write_node = reserved_node(init_bin);
    end else begin
      table_write      = head_write_enable;
      table_write_bin  = head_write_bin;
      table_write_node = head_write_node;
    end
  end

  // A read of the row written in the same cycle returns the old word, so the new head is forwarded. The forward
  // is registered in every cycle, not only with a read, to keep the late read decisions off its enable. Every
  // reader takes the head only in the cycle after its read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_hit <= 1'b0;
    else
      forward_hit <= table_write && (table_write_bin == head_read_bin);
  end

  always_ff @(posedge clk)
    forward_node <= table_write_node;

  assign head_read_node = forward_hit ? forward_node : table_node;

  // bin table macros
  if (TABLES == 1) begin : g_one_table
    logic [63:0] read_word;
    logic [5:0]  read_row;
    logic [5:0]  write_row;

    assign read_row   = 6'(head_read_bin);
    assign write_row  = 6'(table_write_bin);
    assign table_node = read_word[9:0];

    sram_bin_64x64 u_table (
      .clk          (clk),
      .read_enable  (head_read_enable),
      .read_addr    (read_row),
      .read_data    (read_word),
      .write_enable (table_write),
      .write_addr   (write_row),
      .write_data   ({54'd0, table_write_node}),
      .write_mask   ({64{1'b1}})
    );
  end else begin : g_split_table
    logic [TABLES-1:0][63:0] read_word;
    logic [BIN_BITS-7:0]     read_table_q;

    always_ff @(posedge clk) begin
      if (head_read_enable)
        read_table_q <= head_read_bin[BIN_BITS-1:6];
    end

    assign table_node = read_word[read_table_q][9:0];

    for (genvar t = 0; t < TABLES; t++) begin : g_table
      sram_bin_64x64 u_table (
        .clk          (clk),
        .read_enable  (head_read_enable && (head_read_bin[BIN_BITS-1:6] == t)),
        .read_addr    (head_read_bin[5:0]),
        .read_data    (read_word[t]),
        .write_enable (table_write && (table_write_bin[BIN_BITS-1:6] == t)),
        .write_addr   (table_write_bin[5:0]),
        .write_data   ({54'd0, table_write_node}),
        .write_mask   ({64{1'b1}})
      );
    end
  end

endmodule
