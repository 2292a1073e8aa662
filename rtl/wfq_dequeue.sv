module wfq_dequeue #(
  parameter int unsigned BINS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,

  input  logic                    egress_pull,
  output logic                    egress_valid,
  output logic [47:0]             egress_desc,
  output logic                    delivered,

  input  logic [BINS-1:0]         occupied0,
  input  logic [BINS-1:0]         occupied1,
  input  logic                    level2_draining,
  input  logic                    level1_ready,
  input  logic                    keep_time,
  input  logic                    serve_ready,
  input  logic                    serve_level2,
  input  logic [47:0]             serve_desc,
  input  logic [9:0]              serve_node,
  input  logic [$clog2(BINS)-1:0] serve_bin,
  input  logic [$clog2(BINS)-1:0] serve_bin1,
  output logic                    serve_take,
  input  logic [$clog2(BINS)-1:0] time_fine,
  input  logic [$clog2(BINS)-1:0] time_level1,
  output logic                    time_update,
  output logic [$clog2(BINS)-1:0] time_update_bin,
  output logic                    level1_update,
  output logic [$clog2(BINS)-1:0] level1_bin,

  output logic                    head_read0,
  output logic                    head_read1,
  output logic [$clog2(BINS)-1:0] head_read_bin,
  input  logic [9:0]              head_node0,
  input  logic [9:0]              head_node1,
  output logic                    head_write0,
  output logic                    head_write1,
  output logic [$clog2(BINS)-1:0] head_write_bin,
  output logic [9:0]              head_write_node,
  output logic [BINS-1:0]         remove_select0,
  output logic [BINS-1:0]         remove_select1,
  output logic [BINS-1:0]         remove_lookup0,
  output logic [BINS-1:0]         remove_lookup1,

  output logic                    read,
  output logic [9:0]              read_node,
  input  logic [63:0]             read_data,

  output logic                    release_valid,
  output logic [9:0]              release_node,
  output logic                    serve1,
  output logic                    level1_take,
  output logic                    level1_busy
);

  localparam int unsigned BIN_BITS = $clog2(BINS);

  logic                pull_q;
  logic                go;
  logic                any0;
  logic [BINS-1:0]     lowest;
  logic [BIN_BITS-1:0] lowest_bin;
  logic                any1;
  logic [BINS-1:0]     lowest1;
  logic [BIN_BITS-1:0] lowest1_bin;
  logic                pass;
  logic                serve1_ready;
  logic                take;
  logic [BIN_BITS-1:0] bin;
  logic                match_read;
  logic                match_data;

  logic                read_valid_q;
  logic                read_level1_q;
  logic [BIN_BITS-1:0] read_bin_q;
  logic                read_match_read_q;
  logic                read_match_data_q;

  logic                data_valid_q;
  logic                data_level1_q;
  logic [BIN_BITS-1:0] data_bin_q;
  logic [9:0]          data_node_q;

  logic                serve_read_q;
  logic                serve_data_q;
  logic                serve_write_q;
  logic [47:0]         serve_read_desc_q;
  logic [47:0]         serve_data_desc_q;
  logic [9:0]          serve_read_node_q;
  logic [9:0]          serve_data_node_q;
  logic [9:0]          serve_write_node_q;

  logic                write_valid_q;
  logic                write_level1_q;
  logic [BIN_BITS-1:0] write_bin_q;
  logic [9:0]          write_node_q;
  logic [9:0]          write_next_q;

  // earliest set bit, with no carry chain
  function automatic logic [BINS-1:0] lowest_set(input logic [BINS-1:0] bits);
    logic [BINS-1:0] first;
    for (int i = 0; i < BINS; i++)
      first[i] = bits[i] && !(|(bits & ((BINS'(1) << i) - 1'b1)));
    return first;
  endfunction

  // pull port flop at the south edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      pull_q <= 1'b0;
    else
      pull_q <= egress_pull;
  end

  // cycle 1: bin choice, earliest level-0 bin, else the head of the earliest level-1 bin
  assign go      = pull_q && enable;
  assign any0    = |occupied0;
  assign lowest  = lowest_set(occupied0);
  assign any1    = |occupied1;
  assign lowest1 = lowest_set(occupied1);

  always_comb begin
    lowest_bin  = '0;
    lowest1_bin = '0;
    for (int i = 0; i < BINS; i++) begin
      lowest_bin  = lowest_bin | (BIN_BITS'(i) & {BIN_BITS{lowest[i]}});
      lowest1_bin = lowest1_bin | (BIN_BITS'(i) & {BIN_BITS{lowest1[i]}});
    end
  end

  // While the due level-2 bin drains, the engine moves only out of level 2, and the dequeue serves level 1 straight
  // from its lists. Afterwards V steps and the engine sorts each level-1 bin into level 0.
  assign serve1_ready = !any0 && any1 && level1_ready && level2_draining;
  assign pass         = serve1_ready;
  assign take = go && (any0 || pass);
  assign bin  = pass ? lowest1_bin : lowest_bin;

  assign remove_lookup0 = lowest;
  assign remove_lookup1 = lowest1;

  always_comb begin
    remove_select0 = '0;
    remove_select1 = '0;
    if (take && !pass)
      remove_select0 = lowest;
    if (take && pass)
      remove_select1 = lowest1;
  end

  // The oldest move still waiting for its write is served at once when nothing it could pass is in the bins, which
  // saves its write and a read. A level-1 move needs only level 0 empty, because the engine's level-1 source keeps
  // the level-1 serve off. A level-2 move needs level 1 empty as well.
  assign serve_take = go && !any0 && serve_ready && !(serve_level2 && any1);

  assign head_read0      = take && !pass;
  assign head_read1      = take && pass;
  assign head_read_bin   = bin;
  assign time_update     = (take && !pass && (lowest_bin > time_fine)) || (serve_take && !serve_level2 && (serve_bin > time_fine));
  assign time_update_bin = any0 ? lowest_bin : serve_bin;

  // A level-1 serve from a later bin takes V to that bin's start, unless the engine's oldest move, clamped against
  // the old V, could be written below it in this cycle. A served level-2 move takes V to its target bin.
  assign level1_update = (take && pass && (lowest1_bin > time_level1) && !keep_time)
                      || (serve_take && serve_level2 && (serve_bin1 > time_level1));
  assign level1_bin    = any1 ? lowest1_bin : serve_bin1;
  assign level1_take   = take && pass;
  assign serve1        = go && serve1_ready;

  // heads still on their way to the bin table are taken from the pipeline
  assign match_read = read_valid_q && (read_level1_q == pass) && (read_bin_q == bin);
  assign match_data = data_valid_q && (data_level1_q == pass) && (data_bin_q == bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      data_valid_q  <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      read_valid_q  <= take;
      data_valid_q  <= read_valid_q;
      write_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_level1_q     <= pass;
    read_bin_q        <= bin;
    read_match_read_q <= match_read;
    read_match_data_q <= match_data;
  end

  // cycle 2: descriptor read
  // Back-to-back pulls of one bin take the next pointer straight from the bank data, with no register in the loop.
  always_comb begin
    if (read_match_read_q)
      read_node = read_data[57:48];
    else if (read_match_data_q)
      read_node = write_next_q;
    else if (read_level1_q)
      read_node = head_node1;
    else
      read_node = head_node0;
  end

  assign read = read_valid_q;

  always_ff @(posedge clk) begin
    data_level1_q <= read_level1_q;
    data_bin_q    <= read_bin_q;
    data_node_q   <= read_node;
  end

  // served moves skip the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_read_q  <= 1'b0;
      serve_data_q  <= 1'b0;
      serve_write_q <= 1'b0;
    end else begin
      serve_read_q  <= serve_take;
      serve_data_q  <= serve_read_q;
      serve_write_q <= serve_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_take) begin
      serve_read_desc_q <= serve_desc;
      serve_read_node_q <= serve_node;
    end
    if (serve_read_q) begin
      serve_data_desc_q <= serve_read_desc_q;
      serve_data_node_q <= serve_read_node_q;
    end
    if (serve_data_q)
      serve_write_node_q <= serve_data_node_q;
  end

  // cycle 3: data to the egress port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_desc  <= '0;
      delivered    <= 1'b0;
    end else begin
      egress_valid <= data_valid_q || serve_data_q;
      egress_desc  <= serve_data_q ? serve_data_desc_q : (data_valid_q ? read_data[47:0] : 48'd0);
      delivered    <= data_valid_q || serve_data_q;
    end
  end

  always_ff @(posedge clk) begin
    write_level1_q <= data_level1_q;
    write_bin_q    <= data_bin_q;
    write_node_q   <= data_node_q;
    write_next_q   <= read_data[57:48];
  end

  // cycle 4: new head and node release
  assign head_write0     = write_valid_q && !write_level1_q;
  assign head_write1     = write_valid_q && write_level1_q;
  assign head_write_bin  = write_bin_q;
  assign head_write_node = write_next_q;
  assign release_valid   = write_valid_q || serve_write_q;
  assign release_node    = serve_write_q ? serve_write_node_q : write_node_q;

  assign level1_busy = (read_valid_q && read_level1_q) || (data_valid_q && data_level1_q) || (write_valid_q && write_level1_q);

endmodule
