// ============================================================================
// scan_shift_tb.sv    Shift test through every scan chain
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PORTS = 20;
  localparam int EXTRA = 200;
  localparam int LONGEST = 100000;

  logic             clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int chain_count;
  int chain_length [PORTS];
  bit chain_inverted [PORTS];

  bit pattern [PORTS][LONGEST + EXTRA];
  int checked [PORTS];
  int wrong [PORTS];

  // Shift mode: both clocks are the scan clock
  tbu_top dut (
    .clk       (clock),
    .aclk      (clock),
    .rst_n     (1'b1),
    .aresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clock = ~clock;

  initial begin
    int cycles;
    int longest;
    int failures;
    int origin;
    integer seed;

    `include "chains.svh"

    longest = 0;
    failures = 0;
    if (chain_count != PORTS) begin
      $display("scan_shift: FAIL, %0d chains traced, %0d scan ports", chain_count, PORTS);
      $finish;
    end
    for (int chain = 0; chain < PORTS; chain++) begin
      if (chain_length[chain] <= 0 || chain_length[chain] > LONGEST) begin
        $display("scan_shift: FAIL, chain %0d has no traced length", chain);
        $finish;
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    cycles = longest + EXTRA;

    // Runs of equal bits, 1 to 16 long at random, so that few flops toggle
    // in a cycle. With random bits half of them toggle, and the whole design
    // took 15 minutes in place of 6.
    seed = 1;
    for (int chain = 0; chain < PORTS; chain++) begin
      bit value;
      int left;
      value = 0;
      left = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (left == 0) begin
          value = ~value;
          left = 1 + (($random(seed) & 32'h7fffffff) % 16);
        end
        pattern[chain][cycle] = value;
        left--;
      end
    end

    // Shift: new data after each falling edge, checked before the next rising one
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < PORTS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      @(negedge clock);
      #1;
      if (cycle % 500 == 499) begin
        $display("  cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
      for (int chain = 0; chain < PORTS; chain++) begin
        origin = cycle - chain_length[chain] + 1;
        if (origin >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][origin] ^ chain_inverted[chain])) begin
            if (wrong[chain] < 3)
              $display("  chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][origin] ^ chain_inverted[chain]);
            wrong[chain]++;
          end
        end
      end
    end

    // Results
    $display("Scan shift through %0d chains, %0d cycles", PORTS, cycles);
    $display("  chain    flops  checked    wrong");
    for (int chain = 0; chain < PORTS; chain++) begin
      $display("  %5d  %7d  %7d  %7d", chain, chain_length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < EXTRA)
        failures++;
    end
    if (failures == 0)
      $display("scan_shift: PASS, %0d chains", PORTS);
    else
      $display("scan_shift: FAIL, %0d chains shift wrongly", failures);
    $finish;
  end

endmodule
