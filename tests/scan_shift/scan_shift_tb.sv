// Scan shift of a dmc gate netlist through every chain
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN_ERRORS = 4;
  localparam int EXTRA_CYCLES = 64;
  localparam real PERIOD = 40.0;

  logic              clk_scan = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: test_mode selects clk_scan at both roots and drives every reset from its pin,
  // and scan_en selects SCD. The sources stay low and the other inputs are tied to zero.
  dmc_top dut (
`include "scan_shift_ports.svh"
    .clk_scan   (clk_scan),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .rst_core_n (rst_n),
    .rst_mem_n  (rst_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_scan = !clk_scan;

  integer            length [CHAINS];
  integer            invert [CHAINS];
  integer            compared [CHAINS];
  integer            errors [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  integer            seed;
  integer            state;
  integer            cycles;
  integer            longest;
  integer            failed;
  logic              expected;

  initial begin
`include "scan_shift_chains.svh"
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    // The longest chain is filled, then compares EXTRA_CYCLES + 1 bits. The shift takes most of
    // the run time, since every shifted bit also toggles the functional logic behind it.
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL SETUP %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Reset pulse
    repeat (2) @(negedge clk_scan);
    rst_n = 1'b1;
    @(negedge clk_scan);

    // Shift
    // Inputs change and outputs are sampled at the falling edge. After rising edge n, the last
    // register of a chain of length L holds the bit applied before edge n - L + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $random(state);
      end
      scan_in = pattern[cycle];
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[cycle + 1 - length[chain]][chain] ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("FAIL SHIFT chain %0d at shift cycle %0d: scan_out %b, expected %b", chain,
                       cycle + 1, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $display("FAIL SHIFT %0d of %0d chains shifted wrong bits", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift, %0d chains over %0d cycles, seed %0d", CHAINS, cycles, seed);
    $finish;
  end

endmodule
