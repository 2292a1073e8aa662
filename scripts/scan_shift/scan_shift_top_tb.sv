module scan_shift_top_tb;

  logic clock = 1'b0;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  always #5 clock = ~clock;

  // both clocks run at the shift period, in phase, because no chain mixes them
  wfq_top dut (
    .clk       (clock),
    .hclk      (clock),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(37)) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
