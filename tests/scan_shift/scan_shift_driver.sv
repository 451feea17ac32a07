// Shifts random bits through every scan chain and reports each chain's length and inversion.
`timescale 1ns/1ps
module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int max_length = 0;
  int cycles;
  int failures = 0;

  // A chain of length n shows the bit sent in cycle t at cycle t + n. The flops
  // start unknown, so the output turns known exactly when the chain is flushed.
  function automatic int first_known(input int chain);
    for (int t = seen.size() - 1; t >= 0; t--) begin
      if ($isunknown(seen[t][chain])) begin
        return t + 1;
      end
    end
    return 0;
  endfunction

  function automatic logic shifts_by(input int chain, input int length, input logic inversion);
    for (int t = length; t < seen.size(); t++) begin
      if (seen[t][chain] !== (sent[t - length][chain] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("max_length=%d", max_length) || max_length <= 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +max_length");
    end
    cycles = max_length + 128;
    scan_in = '0;

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
    end

    // LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic inversion;
      length = -1;
      inversion = 1'b0;
      for (int candidate = first_known(chain); candidate <= max_length; candidate++) begin
        logic guess;
        guess = seen[candidate][chain] ^ sent[0][chain];
        if (!$isunknown(guess) && shifts_by(chain, candidate, guess)) begin
          length = candidate;
          inversion = guess;
          break;
        end
      end
      $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inversion);
      if (length < 0) begin
        failures++;
        $error("SCAN-SHIFT FAIL: chain %0d passes no pattern within %0d cycles", chain, max_length);
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
