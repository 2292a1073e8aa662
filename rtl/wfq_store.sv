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
  input  logic        append_request,
  input  logic        append_push,
  input  logic [9:0]  append_push_node,
  input  logic [63:0] append_push_data,

  output logic [11:0] queue_count
);

  logic [3:0]       dequeue_use;
  logic [3:0]       migrate_use;
  logic [3:0]       queue_pop;
  logic [3:0][63:0] bank_data;
  logic [3:0]       lookup_hit;
  logic [3:0][63:0] lookup_data;
  logic [3:0][2:0]  count;
  logic [3:0][7:0]  head_addr;
  logic [3:0][63:0] head_data;

  logic [1:0]  dequeue_bank_q;
  logic        dequeue_hit_q;
  logic [63:0] dequeue_bypass_q;
  logic [1:0]  migrate_bank_q;
  logic        migrate_hit_q;
  logic [63:0] migrate_bypass_q;

  // bank arbiter: dequeue read, then migration read, then the oldest queued write
  assign migrate_grant = migrate_read && !(dequeue_read && (dequeue_node[9:8] == migrate_node[9:8]));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dequeue_use[k] = dequeue_read && (dequeue_node[9:8] == 2'(k));
      migrate_use[k] = migrate_grant && (migrate_node[9:8] == 2'(k));
      queue_pop[k]   = !dequeue_use[k] && !migrate_use[k] && (count[k] != 3'd0);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       enable;
    logic [7:0] addr;
    logic [7:0] lookup_addr;

    assign enable      = dequeue_use[k] || migrate_use[k] || queue_pop[k];
    assign lookup_addr = dequeue_use[k] ? dequeue_node[7:0] : migrate_node[7:0];
    assign addr        = dequeue_use[k] ? dequeue_node[7:0] : (migrate_use[k] ? migrate_node[7:0] : head_addr[k]);

    wfq_write_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .first_push     (migrate_push && (migrate_push_node[9:8] == 2'(k))),
      .first_addr     (migrate_push_node[7:0]),
      .first_data     (migrate_push_data),
      .second_request (append_request && (append_push_node[9:8] == 2'(k))),
      .second_push    (append_push && (append_push_node[9:8] == 2'(k))),
      .second_addr    (append_push_node[7:0]),
      .second_data    (append_push_data),
      .pop            (queue_pop[k]),
      .count          (count[k]),
      .head_addr      (head_addr[k]),
      .head_data      (head_data[k]),
      .lookup_addr    (lookup_addr),
      .lookup_hit     (lookup_hit[k]),
      .lookup_data    (lookup_data[k])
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

  // read return with write-queue bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_hit_q <= 1'b0;
      migrate_hit_q <= 1'b0;
    end else begin
      dequeue_hit_q <= dequeue_read && lookup_hit[dequeue_node[9:8]];
      migrate_hit_q <= migrate_grant && lookup_hit[migrate_node[9:8]];
    end
  end

  always_ff @(posedge clk) begin
    dequeue_bank_q   <= dequeue_node[9:8];
    dequeue_bypass_q <= lookup_data[dequeue_node[9:8]];
    migrate_bank_q   <= migrate_node[9:8];
    migrate_bypass_q <= lookup_data[migrate_node[9:8]];
  end

  assign dequeue_data = dequeue_hit_q ? dequeue_bypass_q : bank_data[dequeue_bank_q];
  assign migrate_data = migrate_hit_q ? migrate_bypass_q : bank_data[migrate_bank_q];

endmodule
