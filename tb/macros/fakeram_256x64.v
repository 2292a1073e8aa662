module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  integer i;

  // read data is undefined in a write cycle and held while the macro is idle
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        if (^addr_in === 1'bx) begin
          for (i = 0; i < 256; i = i + 1)
            mem[i] <= 64'bx;
        end else begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= 64'bx;
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= 64'bx;
        rd_out <= 64'bx;
      end
    end else if (ce_in !== 1'b0) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= 64'bx;
      rd_out <= 64'bx;
    end
  end

endmodule
