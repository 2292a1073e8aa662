module audit_bad_lane (a, b, c, clk, q);
  input a;
  input b;
  input c;
  input clk;
  output q;
  wire sum;
  wire carry;

  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .CON(carry), .SN(sum));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(sum), .B(carry), .Y(d));
  DFFHQx4_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .Q(q));
endmodule

module audit_bad (a, b, c, clk, q);
  input [1:0] a;
  input [1:0] b;
  input [1:0] c;
  input clk;
  output [1:0] q;

  audit_bad_lane u_lane0 (.a(a[0]), .b(b[0]), .c(c[0]), .clk(clk), .q(q[0]));
  audit_bad_lane u_lane1 (.a(a[1]), .b(b[1]), .c(c[1]), .clk(clk), .q(q[1]));
  BUFx4_ASAP7_75t_SL u_buffer (.A(clk), .Y(unused));
endmodule
