`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 64;
  localparam int MAX_LENGTH = 1000;
  // bits seen at the output after each chain has filled
  localparam int TAIL = 256;
  localparam int SHIFTS = MAX_LENGTH + TAIL;
  localparam real SCAN_PERIOD = 10.0;

  // both clock pins take the one tester clock of mode shift
  logic scan_clk = 1'b0;
  logic clk;
  logic reg_clk;
  assign clk = scan_clk;
  assign reg_clk = scan_clk;

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  `include "top_ports.svh"

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // corner of the delays, for the summary line
  string delays = "zero delay";
  initial void'($value$plusargs("delays=%s", delays));

  // listed length in bits 15:0, listed polarity in bit 16
  logic [16:0] expected [CHAINS];
  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  // Finds the shift count and polarity at which a chain's output repeats
  // its input over the whole tail. A chain of n flops gives back the bit
  // sent before edge k after edge k + n - 1.
  function automatic bit repeats(int chain, int delay, bit inverted);
    for (int edge_index = delay; edge_index < SHIFTS; edge_index++) begin
      if (seen[edge_index][chain] !== (sent[edge_index - delay][chain] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string expect_file;
    int failures;
    int seed;

    if (!$value$plusargs("expect=%s", expect_file)) begin
      $error("no +expect file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = 'x;
    $readmemh(expect_file, expected);
    seed = 1;
    void'($value$plusargs("pattern_seed=%d", seed));
    void'($urandom(seed));

    // drive before each rising edge, read back after it
    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      @(negedge scan_clk);
      if (edge_index > 0)
        seen[edge_index - 1] = scan_out;
      sent[edge_index] = {$urandom, $urandom};
      scan_in = sent[edge_index];
    end
    @(negedge scan_clk);
    seen[SHIFTS - 1] = scan_out;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int listed;
      bit listed_inverted;
      bit inverted;

      listed = int'(expected[chain][15:0]);
      listed_inverted = expected[chain][16];
      length = -1;
      for (int delay = 0; delay < MAX_LENGTH && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (repeats(chain, delay, polarity[0])) begin
            length = delay + 1;
            inverted = polarity[0];
          end
        end
      end

      if ($isunknown(expected[chain])) begin
        $display("FAIL chain %0d: not in the chain lists", chain);
        failures++;
      end else if (length < 0) begin
        $display("FAIL chain %0d: does not shift (listed %0d flops, %s)", chain, listed,
                 listed_inverted ? "inverted" : "true");
        failures++;
      end else if (length != listed || inverted != listed_inverted) begin
        $display("FAIL chain %0d: shifts through %0d flops %s, listed %0d flops %s", chain, length,
                 inverted ? "inverted" : "true", listed, listed_inverted ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, length, inverted ? "inverted" : "true");
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, %s", CHAINS, SHIFTS, delays);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
