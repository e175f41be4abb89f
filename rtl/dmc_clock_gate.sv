// Integrated clock gate with scan enable (kit cell)
module dmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  sg13g2_slgcp_1 icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gclk)
  );

endmodule
