module wfq_multiply (
  input  logic        clk,
  input  logic        advance,
  input  logic [13:0] length,
  input  logic [15:0] weight,
  output logic [29:0] product
);

  // sums are kept modulo 2^30, which is exact because the product is below 2^30
  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // partial products
  logic [29:0] partial [14];

  for (genvar i = 0; i < 14; i++) begin : g_partial
    assign partial[i] = length[i] ? ({14'd0, weight} << i) : 30'd0;
  end

  // stage 1: carry-save rows 14 -> 10 -> 7 -> 5 -> 4
  logic [29:0] row1 [10];
  logic [29:0] row2 [7];
  logic [29:0] row3 [5];
  logic [29:0] row4 [4];

  for (genvar g = 0; g < 4; g++) begin : g_row1
    assign {row1[2 * g + 1], row1[2 * g]} = compress(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
  end
  assign row1[8] = partial[12];
  assign row1[9] = partial[13];

  for (genvar g = 0; g < 3; g++) begin : g_row2
    assign {row2[2 * g + 1], row2[2 * g]} = compress(row1[3 * g], row1[3 * g + 1], row1[3 * g + 2]);
  end
  assign row2[6] = row1[9];

  for (genvar g = 0; g < 2; g++) begin : g_row3
    assign {row3[2 * g + 1], row3[2 * g]} = compress(row2[3 * g], row2[3 * g + 1], row2[3 * g + 2]);
  end
  assign row3[4] = row2[6];

  assign {row4[1], row4[0]} = compress(row3[0], row3[1], row3[2]);
  assign row4[2] = row3[3];
  assign row4[3] = row3[4];

  logic [29:0] rows_q [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int r = 0; r < 4; r++) begin
        rows_q[r] <= row4[r];
      end
    end
  end

  // stage 2: rows 4 -> 3 -> 2, then one carry-propagate add
  logic [29:0] row5 [3];
  logic [29:0] row6 [2];

  assign {row5[1], row5[0]} = compress(rows_q[0], rows_q[1], rows_q[2]);
  assign row5[2] = rows_q[3];
  assign {row6[1], row6[0]} = compress(row5[0], row5[1], row5[2]);

  always_ff @(posedge clk) begin
    if (advance) begin
      product <= row6[0] + row6[1];
    end
  end

endmodule
