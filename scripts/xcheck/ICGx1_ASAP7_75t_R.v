module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_q = ENA | SE;
    else if (CLK !== 1'b1)
      enable_q = 1'bx;
  end

  assign GCLK = CLK & enable_q;

endmodule
