// Root mux clock gate with a resettable enable latch
module dmc_clock_gate_clear (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  output logic gclk,
  output logic enable_latched
);

  // The clear acts on the latch directly, so the gate also closes when clk has stopped high. A clear
  // while clk is high cuts that pulse short.
  sg13g2_dllrq_1 enable_latch (
    .D       (enable),
    .GATE_N  (clk),
    .RESET_B (rst_n),
    .Q       (enable_latched)
  );

  sg13g2_and2_1 clock_and (
    .A (clk),
    .B (enable_latched),
    .X (gclk)
  );

endmodule
