// Pulse checker of one root clock against its two sources
`timescale 1ns/1ps

module root_monitor #(
  parameter string NAME  = "core",
  parameter real   LIMIT = 3.570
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

  realtime fast_rise = -1.0;
  realtime fast_fall = -1.0;
  realtime safe_rise = -1.0;
  realtime safe_fall = -1.0;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  integer  source = FROM_NONE;
  integer  pulses = 0;
  integer  switches = 0;

  always @(posedge fast) fast_rise = $realtime;
  always @(negedge fast) fast_fall = $realtime;
  always @(posedge safe) safe_rise = $realtime;
  always @(negedge safe) safe_fall = $realtime;

  always @(posedge root) begin
    if (enable && fall_time >= 0.0) begin
      if ($realtime - fall_time < shortest_low) shortest_low = $realtime - fall_time;
      if ($realtime - fall_time < LIMIT) begin
        fail("PULSE", $sformatf("%s root low pulse of %0.3f ns", NAME, $realtime - fall_time));
      end
    end
    rise_time = $realtime;
  end

  // The pulse is judged 1 ps after it ends, once every edge of that time step has been recorded
  always @(negedge root) begin
    fall_time = $realtime;
    #0.001;
    if (enable && rise_time >= 0.0) check_pulse();
  end

  task automatic check_pulse();
    realtime width;
    integer  from;

    width = fall_time - rise_time;
    pulses = pulses + 1;
    if (width < shortest_high) shortest_high = width;
    if (width < LIMIT) begin
      fail("PULSE", $sformatf("%s root high pulse of %0.3f ns", NAME, width));
    end

    if (fast_rise == rise_time && fast_fall == fall_time) begin
      from = FROM_FAST;
    end else if (safe_rise == rise_time && safe_fall == fall_time) begin
      from = FROM_SAFE;
    end else begin
      fail("WHOLE", $sformatf("%s root pulse from %0.3f to %0.3f ns is not a whole source pulse",
                              NAME, rise_time, fall_time));
      return;
    end

    if (from != source) begin
      if (source != FROM_NONE) switches = switches + 1;
      source = from;
      if (from == FROM_SAFE) $display("INFO %0.3f ns: %s root runs from clk_safe", rise_time, NAME);
      else $display("INFO %0.3f ns: %s root runs from its fast source", rise_time, NAME);
    end
  endtask

endmodule
