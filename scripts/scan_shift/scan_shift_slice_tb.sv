module scan_shift_slice_tb;

  logic clock = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clock = ~clock;

  wfq_slice dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
