module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 1 << 16;
  localparam int UNKNOWN = 'hffff;

  // per chain: the expected delay in cycles and the parity of its inversions
  int expected[0:2*CHAINS-1];
  logic [CHAINS-1:0] stream[0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen[0:MAX_CYCLES-1];
  int cycles;

  // bits that came out after the given delay, out of cycles - delay + 1
  function automatic int matched(int chain, int delay, logic parity);
    int count = 0;
    for (int c = delay; c <= cycles; c++)
      if (seen[c][chain] === (stream[c - delay][chain] ^ parity))
        count++;
    return count;
  endfunction

  function automatic bit intact(int chain, int delay, logic parity);
    for (int c = delay; c <= cycles; c++)
      if (seen[c][chain] !== (stream[c - delay][chain] ^ parity))
        return 0;
    return 1;
  endfunction

  initial begin
    string expect_file;
    int seed;
    int failures;

    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("scan shift: no +expect file");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles >= MAX_CYCLES) begin
      $display("scan shift: +cycles missing or not below %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(expect_file, expected);
    seed = 7;
    for (int c = 0; c < cycles; c++)
      stream[c] = CHAINS'({$urandom(seed), $urandom(seed)});

    // offer a bit before each rising edge and sample the outputs after it
    scan_in = stream[0];
    for (int c = 1; c <= cycles; c++) begin
      @(posedge clock);
      @(negedge clock);
      seen[c] = scan_out;
      if (c < cycles)
        scan_in = stream[c];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      logic parity;
      int found;

      delay = expected[2 * chain];
      parity = expected[2 * chain + 1][0];
      if (delay != UNKNOWN && delay > 0 && delay < cycles && intact(chain, delay, parity)) begin
        $display("scan shift: chain %0d intact, %0d bits out after %0d cycles, %0s", chain, cycles - delay + 1, delay,
                 parity ? "inverted" : "not inverted");
        continue;
      end

      // where the stream came out, if anywhere
      failures++;
      found = 0;
      for (int d = 1; d + 32 < cycles && !found; d++)
        for (int p = 0; p < 2 && !found; p++)
          if (intact(chain, d, p[0])) begin
            found = 1;
            $display("scan shift: chain %0d FAIL, expected after %0d cycles, came out after %0d cycles, %0s", chain,
                     delay, d, p ? "inverted" : "not inverted");
          end
      if (!found) begin
        if (delay != UNKNOWN && delay > 0 && delay < cycles)
          $display("scan shift: chain %0d FAIL, expected after %0d cycles, %0d of %0d bits right, never came out intact",
                   chain, delay, matched(chain, delay, parity), cycles - delay + 1);
        else
          $display("scan shift: chain %0d FAIL, no length traced, never came out intact", chain);
      end
    end
    $display("scan shift: end, %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
