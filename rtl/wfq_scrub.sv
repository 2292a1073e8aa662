module wfq_scrub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [47:0] virtual_time,
  input  logic [3:0]  enqueue_read_request,
  input  logic [3:0]  enqueue_write_request,
  input  logic [3:0]  read_blocked,
  input  logic [3:0]  write_blocked,
  input  logic        enqueue_write,
  input  logic [8:0]  enqueue_write_flow,
  input  logic [47:0] read_tag,
  output logic [1:0]  bank,
  output logic [6:0]  row,
  output logic        read_request,
  output logic        read_enable,
  output logic        read_forced,
  output logic        write_request,
  output logic        write_enable,
  output logic        write_forced,
  output logic [47:0] write_tag
);

  typedef enum logic [1:0] {
    READ,
    CHECK,
    WRITE
  } state_t;

  state_t      state;
  logic [8:0]  flow;
  logic [4:0]  kept_out;
  logic        forced;
  logic        written;
  logic        written_now;
  logic        read_grant;
  logic        write_grant;
  logic        behind;

  // flows in order bank 0..3 of one row, then the next row
  assign bank = flow[1:0];
  assign row = flow[8:2];

  assign forced = kept_out[4];

  assign written_now = enqueue_write && (enqueue_write_flow == {bank, row});

  assign read_request = enable && (state == READ);
  assign write_request = enable && (state == WRITE);

  assign read_grant = !read_blocked[bank] && (forced || !enqueue_read_request[bank]);
  assign write_grant = !write_blocked[bank] && (forced || !enqueue_write_request[bank]);

  assign read_enable = read_request && read_grant;
  assign read_forced = read_enable && forced;

  // an enqueue write to this flow since the read makes the scrub write stale
  assign write_enable = write_request && write_grant && !written;
  assign write_forced = write_enable && forced;

  // signed 48-bit difference below zero
  assign behind = ((read_tag - virtual_time) >> 47) != 48'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ;
      flow <= 9'd0;
      kept_out <= 5'd0;
      written <= 1'b0;
    end else if (enable) begin
      case (state)
        READ: begin
          if (read_grant) begin
            state <= CHECK;
            written <= written_now;
          end else if (!forced) begin
            kept_out <= kept_out + 5'd1;
          end
        end

        CHECK: begin
          write_tag <= virtual_time;
          if (behind && !written && !written_now) begin
            state <= WRITE;
          end else begin
            state <= READ;
            flow <= flow + 9'd1;
            kept_out <= 5'd0;
          end
          written <= written || written_now;
        end

        default: begin
          if (written || written_now || write_grant) begin
            state <= READ;
            flow <= flow + 9'd1;
            kept_out <= 5'd0;
          end else if (!forced) begin
            kept_out <= kept_out + 5'd1;
          end
        end
      endcase
    end
  end

endmodule
