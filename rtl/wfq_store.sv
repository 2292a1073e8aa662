module wfq_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dequeue_read,
  input  logic [9:0]  dequeue_node,
  output logic [63:0] dequeue_data,

  input  logic        migrate_read,
  input  logic [9:0]  migrate_node,
  output logic        migrate_grant,
  output logic [63:0] migrate_data,

  input  logic        migrate_push,
  input  logic [9:0]  migrate_push_node,
  input  logic [63:0] migrate_push_data,
  input  logic        append_push,
  input  logic [9:0]  append_push_node,
  input  logic [63:0] append_push_data,

  output logic [11:0] queue_count
);

  logic [3:0]       dequeue_use;
  logic [3:0]       migrate_use;
  logic [3:0]       queue_pop;
  logic [3:0][63:0] bank_data;
  logic [15:0]      dequeue_select;
  logic [15:0]      migrate_select;
  logic [1023:0]    entry_word;
  logic [3:0][2:0]  count;
  logic [3:0][7:0]  head_addr;
  logic [3:0][63:0] head_data;

  logic [1:0]       dequeue_bank_q;
  logic             dequeue_hit_q;
  logic [15:0]      dequeue_pick_q;
  logic [63:0]      dequeue_bypass;
  logic [1:0]       migrate_bank_q;
  logic             migrate_hit_q;
  logic [15:0]      migrate_pick_q;
  logic [63:0]      migrate_bypass;
  logic [15:0]      dequeue_pick;
  logic [15:0]      migrate_pick;

  logic [9:0]       staged_first_node;
  logic [63:0]      staged_first_data;
  logic [9:0]       staged_second_node;
  logic [63:0]      staged_second_data;

  // bank arbiter: dequeue read, then migration read, then the oldest queued write
  assign migrate_grant = migrate_read && !(dequeue_read && (dequeue_node[9:8] == migrate_node[9:8]));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dequeue_use[k] = dequeue_read && (dequeue_node[9:8] == 2'(k));
      migrate_use[k] = migrate_grant && (migrate_node[9:8] == 2'(k));
      queue_pop[k]   = !dequeue_use[k] && !migrate_use[k] && (count[k] != 3'd0);
    end
  end

  // words pushed into a bank queue, a cycle behind their push
  always_ff @(posedge clk) begin
    staged_first_node  <= migrate_push_node;
    staged_first_data  <= migrate_push_data;
    staged_second_node <= append_push_node;
    staged_second_data <= append_push_data;
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       enable;
    logic [7:0] addr;

    assign enable      = dequeue_use[k] || migrate_use[k] || queue_pop[k];
    assign addr        = dequeue_use[k] ? dequeue_node[7:0] : (migrate_use[k] ? migrate_node[7:0] : head_addr[k]);

    wfq_write_queue u_queue (
      .clk                (clk),
      .rst_n              (rst_n),
      .first_push         (migrate_push && (migrate_push_node[9:8] == 2'(k))),
      .second_push        (append_push && (append_push_node[9:8] == 2'(k))),
      .staged_first_addr  (staged_first_node[7:0]),
      .staged_first_data  (staged_first_data),
      .staged_second_addr (staged_second_node[7:0]),
      .staged_second_data (staged_second_data),
      .pop            (queue_pop[k]),
      .count          (count[k]),
      .head_addr      (head_addr[k]),
      .head_data      (head_data[k]),
      .lookup_a_addr   (dequeue_node[7:0]),
      .lookup_a_select (dequeue_select[k*4 +: 4]),
      .lookup_b_addr   (migrate_node[7:0]),
      .lookup_b_select (migrate_select[k*4 +: 4]),
      .entry_word      (entry_word[k*256 +: 256])
    );

    sram_desc_256x64 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (queue_pop[k]),
      .addr       (addr),
      .write_data (head_data[k]),
      .read_data  (bank_data[k])
    );

    assign queue_count[k*3 +: 3] = count[k];
  end

  // Read return with write-queue bypass. Each reader compares its node with every bank's entries, so the compare
  // does not wait for the bank decode, and registers the chosen entry (bank and slot, one-hot). The entry's word
  // is taken in the next cycle, beside the bank's read.
  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++) begin
        dequeue_pick[k*4+i] = dequeue_read && (dequeue_node[9:8] == 2'(k)) && dequeue_select[k*4+i];
        migrate_pick[k*4+i] = migrate_grant && (migrate_node[9:8] == 2'(k)) && migrate_select[k*4+i];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_hit_q  <= 1'b0;
      migrate_hit_q  <= 1'b0;
      dequeue_pick_q <= '0;
      migrate_pick_q <= '0;
    end else begin
      dequeue_hit_q  <= |dequeue_pick;
      migrate_hit_q  <= |migrate_pick;
      dequeue_pick_q <= dequeue_pick;
      migrate_pick_q <= migrate_pick;
    end
  end

  always_ff @(posedge clk) begin
    dequeue_bank_q <= dequeue_node[9:8];
    migrate_bank_q <= migrate_node[9:8];
  end

  always_comb begin
    dequeue_bypass = '0;
    migrate_bypass = '0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++) begin
        dequeue_bypass = dequeue_bypass | (entry_word[(k*4+i)*64 +: 64] & {64{dequeue_pick_q[k*4+i]}});
        migrate_bypass = migrate_bypass | (entry_word[(k*4+i)*64 +: 64] & {64{migrate_pick_q[k*4+i]}});
      end
  end

  assign dequeue_data = dequeue_hit_q ? dequeue_bypass : bank_data[dequeue_bank_q];
  assign migrate_data = migrate_hit_q ? migrate_bypass : bank_data[migrate_bank_q];

endmodule
