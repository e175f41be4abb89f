// Assertions on the clock mux crossings whose hold check stays cut inside one clock

module dmc_clock_mux_assertions (
  input logic clk_fast,
  input logic clk_root,
  input logic rst_n,
  input logic rst_root_n,
  input logic safe_request,
  input logic safe_latched,
  input logic fast_enable,
  input logic safe_enable
);

  // Where both ends share a source, a first stage may take its input one edge early. That sample is
  // harmless only if a new value is still there at the next edge of the sampling clock.
  property held_two_edges_fast(logic value);
    @(posedge clk_fast) disable iff (!rst_n) $changed(value) |=> $stable(value);
  endproperty

  property held_two_edges_root(logic value);
    @(posedge clk_root) disable iff (!rst_root_n) $changed(value) |=> $stable(value);
  endproperty

  // Fast chain input, at full rate on the root's own source
  fast_request_held: assert property (held_two_edges_fast(!safe_request && !safe_latched))
    else $error("FAIL crossing: fast chain input of %m changed on two fast edges in a row");

  // Status synchronizer inputs
  fast_enable_held: assert property (held_two_edges_root(fast_enable))
    else $error("FAIL crossing: fast_enable of %m changed on two root edges in a row");

  safe_enable_held: assert property (held_two_edges_root(safe_enable))
    else $error("FAIL crossing: safe_enable of %m changed on two root edges in a row");

endmodule

bind dmc_clock_mux dmc_clock_mux_assertions crossing_assertions (
  .clk_fast     (clk_fast),
  .clk_root     (clk_root),
  .rst_n        (rst_n),
  .rst_root_n   (rst_root_n),
  .safe_request (safe_request),
  .safe_latched (safe_latched),
  .fast_enable  (fast_enable),
  .safe_enable  (safe_enable)
);
