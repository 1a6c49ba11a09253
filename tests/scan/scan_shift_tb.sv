`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;

  // LONGEST CHAIN
  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] > result) result = LENGTH[k];
    end
    return result;
  endfunction

  localparam int LONGEST = longest();
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERNS
  // Each chain gets a walking one, an alternating run and then a
  // pseudo-random run seeded by its index, so that two chains that swap
  // their outputs never show each other's bits.
  bit pattern [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      for (int i = 0; i < CYCLES; i++) begin
        if (i < 32) begin
          pattern[k][i] = (i == 1 + (k % 31));
        end else if (i < 64) begin
          pattern[k][i] = 1'((i + k) % 2);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[k][i] = lfsr[0];
        end
      end
    end
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a
  // period away from the flops' clock edge.
  int mismatches [CHAINS];
  int checked [CHAINS];
  int unknown [CHAINS];
  int failed_chains;

  initial begin
    clk = 1'b0;
    scan_in = '0;
    make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      checked[k] = 0;
      unknown[k] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k]) begin
          logic expected;
          expected = pattern[k][cycle - LENGTH[k]] ^ INVERT[k];
          checked[k]++;
          if ($isunknown(scan_out[k])) unknown[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 5) begin
              $display("ERROR chain %0d after %0d shifts: scan_out %b, expected %b (input bit %0d)",
                       k, cycle, scan_out[k], expected, cycle - LENGTH[k]);
            end
          end
        end
      end
      if (cycle == CYCLES) break;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][cycle];
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown",
               k, LENGTH[k], INVERT[k] ? "inverting" : "non-inverting", checked[k], mismatches[k], unknown[k]);
      if (mismatches[k] != 0 || checked[k] <= LENGTH[k]) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
