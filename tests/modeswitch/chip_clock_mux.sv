// Chip-side glitch-free clock mux, as in front of the interconnect or the PHY
`timescale 1ns/1ps

module chip_clock_mux (
  input  logic clk_fast,
  input  logic clk_safe,
  input  logic rst_n,
  input  logic select,
  output logic clk_out
);

  logic [1:0] fast_chain;
  logic [1:0] safe_chain;
  logic       fast_latched;
  logic       safe_latched;

  // Enable chains, which also synchronize the select
  always @(posedge clk_fast or negedge rst_n) begin
    if (!rst_n) fast_chain <= 2'b00;
    else fast_chain <= {fast_chain[0], !select && !safe_latched};
  end

  always @(posedge clk_safe or negedge rst_n) begin
    if (!rst_n) safe_chain <= 2'b00;
    else safe_chain <= {safe_chain[0], select && !fast_latched};
  end

  // Gate latches, open while their clock is low
  always @* begin
    if (!rst_n) fast_latched = 1'b0;
    else if (!clk_fast) fast_latched = fast_chain[1];
  end

  always @* begin
    if (!rst_n) safe_latched = 1'b0;
    else if (!clk_safe) safe_latched = safe_chain[1];
  end

  assign clk_out = (clk_fast && fast_latched) || (clk_safe && safe_latched);

endmodule
