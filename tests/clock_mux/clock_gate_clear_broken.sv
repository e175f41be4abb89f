// Broken root mux gates for the checker self-test
`timescale 1ns/1ps

module dmc_clock_gate_clear (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  output logic gclk,
  output logic enable_latched
);

`ifdef GATE_NO_INTERLOCK

  // Good gate, but the other side never sees it open, so both gates can be open at once
  logic latched;

  always_latch begin
    if (!rst_n) latched = 1'b0;
    else if (!clk) latched = enable;
  end

  assign gclk = clk && latched;
  assign enable_latched = 1'b0;

`else

  // No enable latch, and 200 ps from the enable flop to the gate
  logic enable_late;

  assign #0.2 enable_late = enable && rst_n;
  assign enable_latched = enable_late;
  assign gclk = clk && enable_late;

`endif

endmodule
