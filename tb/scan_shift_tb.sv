`timescale 1ns/10ps

module scan_shift_tb;

  // CHAIN TABLE OF THE LEVEL
  // Generated from the chain report, as is the device under test below.
  `include "scan_shift_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int ALTERNATING = 16;
  localparam int PATTERN = 64;

  logic clock = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  `include "scan_shift_device.svh"

  // PATTERN
  // Alternating bits, then a single one whose place depends on the chain, so that two crossed chains differ. Zeros
  // follow until the end of the run: with few registers toggling, the run takes a fraction of the time.
  function automatic logic pattern(input int chain, input int position);
    if (position < ALTERNATING) begin
      return position % 2 == 0;
    end
    return position == ALTERNATING + 4 + 2 * chain;
  endfunction

  // SHIFT AND CHECK
  // After n rising edges a chain of length L shows at scan_out the bit that went in at position n - L.
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;

    cycles = LONGEST + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    scan_in = '0;

    #(HALF_PERIOD) scan_en = 1'b1;
    #(HALF_PERIOD);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count - 1);
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= chain_length(chain)) begin
          expected = pattern(chain, edge_count - chain_length(chain)) ^ chain_inverted(chain);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_count;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
      end
      #(HALF_PERIOD / 2) clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d  length %5d  %s  PASS", chain, chain_length(chain),
                 chain_inverted(chain) ? "inverting    " : "non-inverting");
      end else begin
        failed++;
        $display("chain %2d  length %5d  %s  FAIL: %0d mismatches, first after %0d shifts (saw %b, expected %b)",
                 chain, chain_length(chain), chain_inverted(chain) ? "inverting    " : "non-inverting",
                 mismatches[chain], first_mismatch[chain], first_seen[chain], first_expected[chain]);
      end
    end
    $display("%0d chains, %0d shifts", CHAINS, cycles);
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
