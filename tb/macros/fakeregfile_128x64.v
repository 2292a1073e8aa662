module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  integer i;

  // nonblocking updates on one edge, so a read of the word written in the same cycle returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 64'bx;
  end

  // masked bits are replaced, the others kept
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (i = 0; i < 128; i = i + 1)
          mem[i] <= 64'bx;
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= 64'bx;
    end
  end

endmodule
