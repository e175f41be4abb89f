// Chip-side root of the interconnect or PHY clock, switched by the block's status output
module chip_clock_mux (
  input  logic fast,
  input  logic safe,
  input  logic scan,
  input  logic test_mode,
  input  logic select_safe,
  output logic clk
);

  logic fast_meta = 1'b0;
  logic fast_enable = 1'b0;
  logic safe_meta = 1'b0;
  logic safe_enable = 1'b0;

  // Each enable changes on its own falling edge, so a gated clock is cut only while low
  always @(negedge fast) begin
    fast_meta <= !select_safe && !safe_enable;
    fast_enable <= fast_meta;
  end

  always @(negedge safe) begin
    safe_meta <= select_safe && !fast_enable;
    safe_enable <= safe_meta;
  end

  assign clk = test_mode ? scan : (fast && fast_enable) || (safe && safe_enable);

endmodule
