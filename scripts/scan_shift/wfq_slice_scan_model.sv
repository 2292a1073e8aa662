// The slice at the top, for scan shift only: each chain is one register, which takes its
// scan input only while scan_en and test_mode arrive high and turns unknown otherwise.
module wfq_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [47:0] ingress_desc,
  input  logic        egress_pull,
  output logic        egress_valid,
  output logic [47:0] egress_desc,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [15:0] cfg_rdata,
  output logic        stat_enq,
  output logic        stat_deq,
  output logic        stat_mig
);

  always_ff @(posedge clk)
    scan_out <= (scan_en === 1'b1 && test_mode === 1'b1) ? scan_in : 4'bxxxx;

endmodule
