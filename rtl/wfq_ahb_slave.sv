module wfq_ahb_slave (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        test_enable,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [15:2] request_addr,
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic        reply_error,
  input  logic [31:0] reply_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5A57_0100;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        accept;
  logic        word;
  logic        is_id;
  logic        is_status;
  logic        is_snapshot;
  logic        is_slice;
  logic        is_counter;
  logic        is_weight;
  logic        fabric_read;
  logic        core_access;
  logic        address_clock;
  logic        data_clock;
  logic        raise;
  logic        finish;
  logic        abort;
  logic        read_load;
  logic        read_clock;
  logic [31:0] read_next;

  cell_sync2 u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cell_sync2 u_sync_core_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // address phase decode
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign is_id = ahb_haddr[15:2] == 14'h0000;
  assign is_status = ahb_haddr[15:2] == 14'h0001;
  assign is_snapshot = ahb_haddr[15:2] == 14'h0002;
  assign is_slice = (ahb_haddr[15:7] == 9'h002) & (ahb_haddr[3] == 1'b0);
  assign is_counter = (ahb_haddr[15:7] == 9'h004) & (ahb_haddr[3:2] != 2'd3);
  assign is_weight = ahb_haddr[15:14] == 2'b10;
  assign fabric_read = word & ~ahb_hwrite & (is_id | is_status);
  assign core_access = word & core_ready_sync & ((is_snapshot & ahb_hwrite)
                     | (is_slice & ~(ahb_hwrite & ahb_haddr[2]))
                     | (is_counter & ~ahb_hwrite)
                     | is_weight);

  // crossing registers, without reset
  cell_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accept & core_access),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_addr <= ahb_haddr[15:2];
    request_write <= ahb_hwrite;
  end

  // a new request waits until the previous acknowledge has fallen
  assign raise = (state == CORE_START) & core_ready_sync & ~acknowledge_sync;
  assign finish = (state == CORE_WAIT) & acknowledge_sync;
  assign abort = ((state == CORE_START) | (state == CORE_WAIT)) & ~core_ready_sync & ~acknowledge_sync;

  cell_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_wdata <= ahb_hwdata[15:0];
  end

  // read data
  assign read_load = (accept & fabric_read) | finish;

  always_comb begin
    read_next = reply_data;
    if (state != CORE_WAIT) begin
      read_next = is_status ? {31'd0, core_ready_sync} : ID_VALUE;
    end
  end

  cell_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load | ~hreset_n),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!hreset_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_next;
    end
  end

  // transfer control
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        CORE_START: begin
          if (abort) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (raise) begin
            state <= CORE_WAIT;
            request <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (finish) begin
            request <= 1'b0;
            if (reply_error) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (abort) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (accept) begin
            if (core_access) begin
              state <= CORE_START;
              ahb_hreadyout <= 1'b0;
            end else if (!fabric_read) begin
              state <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
