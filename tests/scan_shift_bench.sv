// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_bench;

  // Chain lengths, inversions and cycle count of the netlist under test
  `include "scan_shift_chains.svh"

  localparam real PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] chain_clock;

  // Hold shift mode with every reset released
  easterly_pme dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .apb_clk    (apb_clk),
    .apb_rst_n  (1'b1),
    .ref_clk    (ref_clk),
    .ref_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run every clock at the shift period, each domain at its own phase
  always #(PERIOD / 2) core_clk = !core_clk;

  initial begin
    #1.0;
    forever #(PERIOD / 2) apb_clk = !apb_clk;
  end

  initial begin
    #2.0;
    forever #(PERIOD / 2) ref_clk = !ref_clk;
  end

  // Chains 0 to 15 shift on core_clk, 16 on apb_clk and 17 on ref_clk
  assign chain_clock = {ref_clk, apb_clk, {16{core_clk}}};

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit pattern [CYCLES + 1];
    bit drive;
    int shifts;
    int compared;
    int mismatches;
    int first_mismatch;
    bit expected;

    assign scan_in[chain] = drive;

    // Make a pattern of the chain's own
    initial begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int index = 0; index <= CYCLES; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[index] = state[0];
      end
      shifts = 0;
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      drive = pattern[0];
    end

    // Compare scan_out with the bit shifted in a chain length before, then drive the next bit
    // Bit k enters at rising edge k and leaves the last flop at edge k + LENGTH - 1, inverted by
    // every flop and inverter on the way.
    always @(negedge chain_clock[chain]) begin
      if (shifts < CYCLES) begin
        if (shifts >= LENGTH[chain] - 1) begin
          expected = pattern[shifts - LENGTH[chain] + 1] ^ INVERTED[chain];
          compared = compared + 1;
          if (scan_out[chain] !== expected) begin
            mismatches = mismatches + 1;
            if (first_mismatch < 0) begin
              first_mismatch = shifts;
            end
          end
        end
        shifts = shifts + 1;
        drive = pattern[shifts];
      end
    end

    // Report the chain
    initial begin
      #(PERIOD * (CYCLES + 4));
      if (compared == 0) begin
        $display("scan_shift: chain %0d length %0d compared nothing FAIL", chain, LENGTH[chain]);
      end
      else if (mismatches != 0) begin
        $display("scan_shift: chain %0d length %0d compared %0d bits, %0d mismatches from shift %0d FAIL",
                 chain, LENGTH[chain], compared, mismatches, first_mismatch);
      end
      else begin
        $display("scan_shift: chain %0d length %0d compared %0d bits PASS", chain, LENGTH[chain], compared);
      end
    end
  end

  // Stop after every chain has reported
  initial begin
    $display("scan_shift: shifting %0d cycles of %0.1f ns on %0d chains", CYCLES, PERIOD, CHAINS);
    #(PERIOD * (CYCLES + 5));
    $display("scan_shift: bench done");
    $finish;
  end

endmodule
