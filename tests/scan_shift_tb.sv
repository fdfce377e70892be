`timescale 1ns / 1ps
// Scan shift bench
module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int  CHAINS      = 8;
  localparam int  ALTERNATING = 64;
  localparam int  WALKING     = 64;
  localparam int  PROGRESS    = 250;

  logic       scan_clk  = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = '0;

  int lengths [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic seen [CHAINS];
  int length;
  int longest;
  int flops;
  int total_compared;
  int total_mismatches;

  // Stitched netlist in shift, with the functional clocks stopped
  // The reset synchronizers pass the reset pins in test mode, so the pins
  // are held high to keep every flop out of reset while it shifts.
  logic core_clk   = 1'b0;
  logic smp_clk    = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n  = 1'b1;
  logic reg_rst_n  = 1'b1;

  `include "galatia_sync_dut.svh"

  // Pattern bit shifted into a chain, by its order from the first
  // Alternating bits, then a walking one at a place of the chain's own, then
  // hashed bits that differ from chain to chain.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] hash;
    if (index < ALTERNATING) begin
      return 1'((index + chain) % 2);
    end
    if (index < ALTERNATING + WALKING) begin
      return index == ALTERNATING + 8 + 4 * chain;
    end
    hash = 32'(index) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      flops += lengths[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      seen[chain] = 1'bx;
    end
    $display("scan_shift: %0d chains, %0d flops, longest %0d, shifting %0d cycles of scan_clk",
             CHAINS, flops, longest, 2 * longest);

    // Settle test mode with scan_clk low
    #(5 * SCAN_PERIOD);

    // Shift twice the longest chain
    // scan_out is compared at the end of each cycle with the bit shifted in
    // one chain length earlier, and the next bit is applied after it.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, cycle - lengths[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle - lengths[chain];
              seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      if ((cycle + 1) % PROGRESS == 0) begin
        total_mismatches = 0;
        foreach (mismatches[chain]) total_mismatches += mismatches[chain];
        $display("scan_shift: cycle %0d of %0d, %0d mismatches so far", cycle + 1, 2 * longest, total_mismatches);
      end
    end

    // Report each chain
    total_compared = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits out, all as shifted in", chain, lengths[chain],
                 compared[chain]);
      end else begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits out, %0d wrong, first is bit %0d (%b for %b)", chain,
                 lengths[chain], compared[chain], mismatches[chain], first_mismatch[chain], seen[chain],
                 pattern_bit(chain, first_mismatch[chain]));
      end
    end

    if (total_mismatches == 0 && total_compared > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits compared", CHAINS, flops, total_compared);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", total_mismatches, total_compared);
    end
    $finish;
  end

endmodule
