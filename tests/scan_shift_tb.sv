// Scan shift bench of a routed netlist, from X
//
// scripts/scan_shift writes scan_chains.svh (length, inversion parity and
// clock of each chain, as traced in the netlist) and scan_dut.svh (the level
// with every reset inactive and every other input at 0). Each chain gets a
// flush of ones, a flush of zeros and a pseudo-random stream, all shifted at
// once with scan_en high. The bit seen at scan_out on the falling edge after
// LENGTH rising edges must equal the bit put in, inverted when PARITY is 1.
module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int PERIOD_PS = 1000;
  localparam int FLUSH_EXTRA = 16;
  localparam int RANDOM_EXTRA = 64;

  // clocks: clk_core, then rck or rck0 to rck3, each at its own phase
  logic [4:0] clocks = '0;

  for (genvar clock = 0; clock < 5; clock++) begin : g_clock
    initial begin
      #(PERIOD_PS / 4 + clock * PERIOD_PS / 10);
      forever begin
        clocks[clock] = 1'b1;
        #(PERIOD_PS / 2);
        clocks[clock] = 1'b0;
        #(PERIOD_PS / 2);
      end
    end
  end

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Per chain: drive on the falling edge, and compare on the same edge what
  // LENGTH rising edges have carried through
  bit [CHAINS-1:0] done = '0;
  int errors = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int FLUSH = LENGTH[chain] + FLUSH_EXTRA;
    localparam int STREAM = 2 * FLUSH + LENGTH[chain] + RANDOM_EXTRA;

    bit stream [STREAM];
    int compared = 0;
    int mismatches = 0;
    int unknown = 0;
    int unknown_before_load = 0;

    initial begin
      logic expected;
      for (int index = 0; index < STREAM; index++)
        stream[index] = index < FLUSH ? 1'b1 : index < 2 * FLUSH ? 1'b0 : 1'($urandom);

      for (int edge_index = 0; edge_index < STREAM + LENGTH[chain]; edge_index++) begin
        @(negedge clocks[CLOCK[chain]]);
        if (edge_index < LENGTH[chain] && $isunknown(scan_out[chain]))
          unknown_before_load++;
        if (edge_index >= LENGTH[chain]) begin
          expected = stream[edge_index - LENGTH[chain]] ^ PARITY[chain];
          compared++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown == 0)
              $error("chain %0d: scan_out unknown at shift %0d", chain, edge_index);
            unknown++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches == 0)
              $error("chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain],
                edge_index, expected);
            mismatches++;
          end
        end
        scan_in[chain] = edge_index < STREAM ? stream[edge_index] : 1'b0;
      end

      if (mismatches + unknown > 0)
        errors++;
      $write("scan_shift: chain %0d length %0d parity %0d compared %0d ", chain, LENGTH[chain],
        PARITY[chain], compared);
      $display("mismatches %0d unknown %0d %s (unknown before the first load: %0d)", mismatches,
        unknown, mismatches + unknown == 0 ? "pass" : "FAIL", unknown_before_load);
      done[chain] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
