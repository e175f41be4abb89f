// Pulse checker of one root clock against its two sources
`timescale 1ns/1ps

module root_monitor #(
  parameter string NAME  = "core",
  parameter real   LIMIT = 3.571,
  parameter real   FAST_DELAY = 0.0,
  parameter real   SAFE_DELAY = 0.0
) (
  input logic root,
  input logic fast,
  input logic safe,
  input logic enable
);

  import modeswitch_pkg::*;

  localparam int FROM_NONE = 0;
  localparam int FROM_FAST = 1;
  localparam int FROM_SAFE = 2;

  realtime fast_rise = -1.0e9;
  realtime fast_fall = -1.0e9;
  realtime safe_rise = -1.0e9;
  realtime safe_fall = -1.0e9;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime window_high = 1.0e9;
  realtime window_low = 1.0e9;
  realtime source_rise = -1.0;
  realtime fall_source_rise = -1.0;
  integer  rise_from = FROM_NONE;
  integer  fall_from = FROM_NONE;
  integer  source = FROM_NONE;
  integer  pulses = 0;
  integer  switches = 0;

  always @(posedge fast) fast_rise = $realtime;
  always @(negedge fast) fast_fall = $realtime;
  always @(posedge safe) safe_rise = $realtime;
  always @(negedge safe) safe_fall = $realtime;

  // Source edge behind a root edge. A netlist root lags each source by the delay of its gate, OR
  // and mux, so the edge is looked for up to FAST_DELAY or SAFE_DELAY earlier. Where both sources
  // have an edge in that window, a source whose lag for that edge is known and more than
  // LAG_SPREAD away from the measured delay is not the one, and the other is taken and its lag
  // learnt. Otherwise the one nearer its own lag, as measured on the unambiguous edges, is taken.
  // On a tie the source that the root runs from is taken, and clk_safe before the first whole
  // pulse, since every reset starts the root there. At the fast corner of r23 the memory root
  // rose 0.47 ns after clk_safe and so 2.0 ns after a clk_mem_src edge on every pulse, no safe lag
  // was ever learnt, and the nearer-lag rule gave every clk_safe pulse to the fast source.
  localparam real LAG_SPREAD = 0.25;
  realtime fast_lag [0:1] = '{-1.0, -1.0};
  realtime safe_lag [0:1] = '{-1.0, -1.0};

  function automatic realtime distance(input realtime lag, input realtime measured);
    if (lag < 0.0) return 1.0e6;
    return lag > measured ? lag - measured : measured - lag;
  endfunction

  function automatic integer edge_source(input realtime now, input realtime fast_edge,
                                         input realtime safe_edge, input logic fast_level,
                                         input logic safe_level, input logic level);
    logic from_fast;
    logic from_safe;
    from_fast = now - fast_edge <= FAST_DELAY && fast_level === level;
    from_safe = now - safe_edge <= SAFE_DELAY && safe_level === level;
    if (from_fast && from_safe) begin
      if (fast_lag[level] >= 0.0 && distance(fast_lag[level], now - fast_edge) > LAG_SPREAD
          && (safe_lag[level] < 0.0 || distance(safe_lag[level], now - safe_edge) <= LAG_SPREAD)) begin
        safe_lag[level] = now - safe_edge;
        return FROM_SAFE;
      end
      if (safe_lag[level] >= 0.0 && distance(safe_lag[level], now - safe_edge) > LAG_SPREAD
          && (fast_lag[level] < 0.0 || distance(fast_lag[level], now - fast_edge) <= LAG_SPREAD)) begin
        fast_lag[level] = now - fast_edge;
        return FROM_FAST;
      end
      if (distance(fast_lag[level], now - fast_edge) < distance(safe_lag[level], now - safe_edge)) begin
        return FROM_FAST;
      end
      if (distance(fast_lag[level], now - fast_edge) > distance(safe_lag[level], now - safe_edge)) begin
        return FROM_SAFE;
      end
      return source == FROM_FAST ? FROM_FAST : FROM_SAFE;
    end
    if (from_fast) begin
      fast_lag[level] = now - fast_edge;
      return FROM_FAST;
    end
    if (from_safe) begin
      safe_lag[level] = now - safe_edge;
      return FROM_SAFE;
    end
    return FROM_NONE;
  endfunction

  function automatic void restart_window();
    window_high = 1.0e9;
    window_low = 1.0e9;
  endfunction

  function automatic void note_width(input logic high, input realtime width);
    if (high) begin
      if (width < shortest_high) shortest_high = width;
      if (width < window_high) window_high = width;
    end else begin
      if (width < shortest_low) shortest_low = width;
      if (width < window_low) window_low = width;
    end
  endfunction

  always @(posedge root) begin
    rise_from = edge_source($realtime, fast_rise, safe_rise, fast, safe, 1'b1);
    source_rise = rise_from == FROM_FAST ? fast_rise : rise_from == FROM_SAFE ? safe_rise : $realtime;
    if (enable && fall_time >= 0.0) begin
      note_width(1'b0, $realtime - fall_time);
      if ($realtime - fall_time < LIMIT) begin
        fail("PULSE", $sformatf("%s root low pulse of %0.3f ns", NAME, $realtime - fall_time));
      end
    end
    rise_time = $realtime;
  end

  // The pulse is judged 1 ps after it ends, once every edge of that time step has been recorded
  always @(negedge root) begin
    fall_time = $realtime;
    fall_from = edge_source($realtime, fast_fall, safe_fall, fast, safe, 1'b0);
    fall_source_rise = fall_from == FROM_FAST ? fast_rise : fall_from == FROM_SAFE ? safe_rise : -1.0;
    #0.001;
    if (enable && rise_time >= 0.0) check_pulse();
  end

  task automatic check_pulse();
    realtime width;

    width = fall_time - rise_time;
    pulses = pulses + 1;
    note_width(1'b1, width);
    if (width < LIMIT) begin
      fail("PULSE", $sformatf("%s root high pulse of %0.3f ns", NAME, width));
    end

    // A whole pulse starts and ends on the rising and the following falling edge of one source
    if (rise_from == FROM_NONE || fall_from != rise_from || fall_source_rise != source_rise) begin
      fail("WHOLE", $sformatf({"%s root pulse from %0.3f to %0.3f ns is not a whole source pulse",
                               " (fast rose %0.3f, safe rose %0.3f)"},
                              NAME, rise_time, fall_time, fast_rise, safe_rise));
      return;
    end

    if (rise_from != source) begin
      if (source != FROM_NONE) switches = switches + 1;
      source = rise_from;
      if (rise_from == FROM_SAFE) $display("INFO %0.3f ns: %s root runs from clk_safe", rise_time, NAME);
      else $display("INFO %0.3f ns: %s root runs from its fast source", rise_time, NAME);
    end
  endtask

endmodule
