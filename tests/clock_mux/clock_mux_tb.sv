// Random switching test of one dmc_clock_mux
`timescale 1ns/1ps

module clock_mux_tb;

  localparam realtime SAFE_HALF = 10.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime RESET_MIN = 60.0;
  localparam int SETTLE_CLOCKS = 32;
  localparam int SELECT_SYNC_CLOCKS = 3;
  localparam realtime SWITCH_LIMIT = 3000.0;
  localparam realtime START_LIMIT = 300.0;

  localparam int FROM_NONE = 0;
  localparam int FROM_FAST = 1;
  localparam int FROM_SAFE = 2;

  // Run options
  integer seed;
  integer first_seed;
  integer steps;
  string  domain;
  string  fault;
  realtime fast_half;
  realtime threshold;
  logic    fault_ack_never;
  logic    fault_ack_ignored;
  logic    fault_status_late;
  logic    fault_settle_short;
  logic    fault_hold_open;
  logic    fault_no_reset;
  logic    fault_start_fast;
  logic    fault_scan_stuck;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
    if (!$value$plusargs("steps=%d", steps)) steps = 60;
    if (!$value$plusargs("domain=%s", domain)) domain = "core";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    fast_half = (domain == "mem") ? 5.0 : 3.571;
    threshold = fast_half - 0.001;
    fault_ack_never = fault == "ack_never";
    fault_ack_ignored = fault == "ack_ignored";
    fault_status_late = fault == "status_late";
    fault_settle_short = fault == "settle_short";
    fault_hold_open = fault == "hold_open";
    fault_no_reset = fault == "no_reset";
    fault_start_fast = fault == "start_fast";
    fault_scan_stuck = fault == "scan_stuck";
  end

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // Sources
  logic clk_fast = 1'b0;
  logic clk_safe = 1'b0;
  logic clk_scan = 1'b0;
  logic fast_stop = 1'b0;
  logic fast_stop_level = 1'b0;
  realtime fast_rise = -1.0;
  realtime fast_fall = -1.0;
  realtime safe_rise = -1.0;
  realtime safe_fall = -1.0;

  // Edge times are stored before the edge is driven, so that the root monitor can compare them in
  // the same time step without depending on process order.
  initial begin
    #1;
    #(random_range(0, 20000) / 1000.0);
    forever begin
      #(fast_half);
      if (!(fast_stop && clk_fast == fast_stop_level)) begin
        if (clk_fast) fast_fall = $realtime;
        else fast_rise = $realtime;
        clk_fast = !clk_fast;
      end
    end
  end

  initial begin
    #1;
    #(random_range(0, 20000) / 1000.0);
    forever begin
      #(SAFE_HALF);
      if (clk_safe) safe_fall = $realtime;
      else safe_rise = $realtime;
      clk_safe = !clk_safe;
    end
  end

  always #(SCAN_HALF) clk_scan = !clk_scan;

  // Device under test
  logic    rst_n = 1'b1;
  logic    test_mode = 1'b0;
  logic    safe_sel = 1'b0;
  logic    quiet_ack;
  logic    rst_root_n;
  logic    clk_root;
  logic    safe_active;
  logic    hold;
  logic    safe_now;
  realtime reset_fall = 0.0;

  dmc_reset_sync root_reset (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_root_n)
  );

  dmc_clock_mux dut (
    .clk_fast    (clk_fast),
    .clk_safe    (clk_safe),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode && !fault_scan_stuck),
    .rst_n       (rst_n),
    .rst_root_n  (rst_root_n),
    .safe_sel    (safe_sel),
    .clk_root    (clk_root),
    .safe_active (safe_active),
    .hold        (hold),
    .quiet_ack   (quiet_ack),
    .safe_now    (safe_now)
  );

  // Domain boundary stand-in. It acknowledges a quiet request after a random number of root clocks,
  // and toggles the acknowledge at random while open to show that the mux ignores it there.
  integer ack_wait;

  always @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      quiet_ack <= 1'b0;
      ack_wait <= 0;
    end else if (fault_ack_never) begin
      quiet_ack <= 1'b0;
    end else if (!hold) begin
      quiet_ack <= random_range(0, 1);
      ack_wait <= random_range(0, 3) == 0 ? random_range(20, 40) : random_range(0, 4);
    end else if (ack_wait != 0) begin
      quiet_ack <= 1'b0;
      ack_wait <= ack_wait - 1;
    end else begin
      quiet_ack <= 1'b1;
    end
  end

  // Observed signals, with the checker self-test faults
  logic    status_seen;
  logic    hold_seen;
  logic    ack_seen;
  logic    status_late = 1'b0;
  integer  edges_since_event = 0;

  always @(safe_active) status_late <= #(2.0 * SAFE_HALF) safe_active;

  always @* begin
    status_seen = fault_status_late ? status_late : safe_active;
    hold_seen = hold;
    if (fault_settle_short && edges_since_event >= 20) hold_seen = 1'b0;
    if (fault_hold_open && edges_since_event > 40) hold_seen = 1'b0;
    ack_seen = fault_ack_ignored ? 1'b0 : quiet_ack;
  end

  // Root monitor
  logic    checking = 1'b0;
  realtime root_rise = 0.0;
  realtime root_fall = 0.0;
  logic    rise_from_fast;
  logic    rise_from_safe;
  logic    hold_at_rise;
  logic    ack_at_rise;
  logic    status_at_rise;
  logic    select_at_rise;
  integer  source = FROM_NONE;
  integer  last_source = FROM_NONE;
  logic    reset_seen = 1'b0;
  logic    ack_given = 1'b0;
  integer  edges_since_select = 0;
  integer  pulses = 0;
  integer  switches = 0;
  integer  reset_cuts = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;

  // Failure reporting. Past the first 20 failures, only the first of each check is printed.
  integer errors = 0;
  string  checks_seen = " ";

  task automatic fail(input string check, input string text);
    string key;
    logic  seen;

    errors = errors + 1;
    key = {" ", check, " "};
    seen = 1'b0;
    for (int index = 0; index + key.len() <= checks_seen.len(); index++) begin
      if (checks_seen.substr(index, index + key.len() - 1) == key) seen = 1'b1;
    end
    if (!seen) checks_seen = {checks_seen, check, " "};
    if (errors <= 20 || !seen) $display("FAIL %s at %0.3f ns: %s", check, $realtime, text);
  endtask

  always @(posedge clk_root) begin
    if (checking) begin
      root_rise = $realtime;
      rise_from_fast = clk_fast && fast_rise == $realtime;
      rise_from_safe = clk_safe && safe_rise == $realtime;
      hold_at_rise = hold_seen;
      ack_at_rise = ack_seen;
      status_at_rise = status_seen;
      select_at_rise = safe_sel;
      edges_since_select = edges_since_select + 1;
      if (!reset_seen) begin
        if ($realtime - root_fall < shortest_low) shortest_low = $realtime - root_fall;
        if ($realtime - root_fall < threshold) begin
          fail("PULSE", $sformatf("low pulse of %0.3f ns", $realtime - root_fall));
        end
      end
    end
  end

  always @(negedge clk_root) begin
    if (checking) begin
      check_pulse();
    end
    root_fall = $realtime;
  end

  task automatic check_pulse();
    realtime width;
    logic    fast_whole;
    logic    safe_whole;
    logic    cut;

    width = $realtime - root_rise;
    cut = !rst_n || reset_fall == $realtime;
    fast_whole = rise_from_fast && fast_rise == root_rise && fast_fall == $realtime;
    safe_whole = rise_from_safe && safe_rise == root_rise && safe_fall == $realtime;
    pulses = pulses + 1;

    // A pulse that ends while the domain reset is asserted is ended by the gate latch clear, which
    // is the only way out of a source stopped high. It must still be full width.
    if (cut) begin
      reset_cuts = reset_cuts + 1;
      if (width < threshold) begin
        fail("PULSE", $sformatf("high pulse of %0.3f ns ended by the reset", width));
      end
      return;
    end

    if (width < shortest_high) shortest_high = width;
    if (width < threshold) begin
      fail("PULSE", $sformatf("high pulse of %0.3f ns", width));
    end
    if (fast_whole) begin
      source = FROM_FAST;
    end else if (safe_whole) begin
      source = FROM_SAFE;
    end else begin
      fail("WHOLE", $sformatf("high pulse of %0.3f ns from %0.3f ns is not a whole source pulse",
                              width, root_rise));
      return;
    end

    if (status_at_rise != (source == FROM_SAFE)) begin
      fail("STATUS", $sformatf("safe_active %0d on a pulse from the %s source", status_at_rise,
                               source == FROM_SAFE ? "safe" : "fast"));
    end

    if (reset_seen) begin
      reset_seen = 1'b0;
      edges_since_event = 1;
      if (source != FROM_SAFE) fail("START", "first root pulse after reset is not from clk_safe");
    end else if (source != last_source && last_source != FROM_NONE) begin
      switches = switches + 1;
      edges_since_event = 1;
      if (!ack_given) fail("ACK", "root changed source without a quiet acknowledge");
    end else begin
      edges_since_event = edges_since_event + 1;
    end
    last_source = source;

    if (!hold_at_rise && edges_since_event <= SETTLE_CLOCKS) begin
      fail("SETTLE", $sformatf("hold low on root clock %0d after a switch or reset",
                               edges_since_event));
    end

    // One clock of slack covers a select that changes in the same time step as a root edge
    if (!hold_at_rise && (select_at_rise != (source == FROM_SAFE))
        && edges_since_select > SELECT_SYNC_CLOCKS + 1) begin
      fail("OPEN", $sformatf("hold low %0d root clocks after the select changed",
                             edges_since_select));
    end

    if (!hold_at_rise || edges_since_event == 1) ack_given = 1'b0;
    else if (ack_at_rise) ack_given = 1'b1;
  endtask

  // Switch completion
  logic    live_checking = 1'b0;
  realtime mismatch_since = 0.0;
  logic    mismatch = 1'b0;

  always #10 begin
    if (live_checking && last_source != FROM_NONE && safe_sel != (last_source == FROM_SAFE)) begin
      if (!mismatch) begin
        mismatch = 1'b1;
        mismatch_since = $realtime;
      end else if ($realtime - mismatch_since > SWITCH_LIMIT) begin
        fail("SWITCH", $sformatf("root not on the selected source %0.0f ns after the select",
                                 $realtime - mismatch_since));
        mismatch_since = $realtime;
      end
    end else begin
      mismatch = 1'b0;
    end
  end

  // Stimulus steps
  task automatic set_select(input logic value);
    if (safe_sel != value) begin
      safe_sel = value;
      edges_since_select = 0;
      mismatch = 1'b0;
    end
  endtask

  // The start_fast fault holds the mux request on the fast side through the reset
  task automatic domain_reset(input realtime length);
    reset_fall = $realtime;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    if (fault_start_fast) force dut.safe_request = 1'b0;
    #(length);
    rst_n = 1'b1;
    if (fault_start_fast) begin
      #(SWITCH_LIMIT);
      release dut.safe_request;
    end
  endtask

  task automatic wait_open_on_safe(input string check);
    realtime start;
    start = $realtime;
    while (!(pulses > 0 && !reset_seen && last_source == FROM_SAFE) && $realtime - start < START_LIMIT)
      #1;
    if (reset_seen || last_source != FROM_SAFE) begin
      fail(check, "root did not start on clk_safe after the reset");
      return;
    end
    if (!safe_active) fail(check, "safe_active low with the root on clk_safe");
    while (hold && $realtime - start < SWITCH_LIMIT) #1;
    if (hold) fail(check, "domain did not open after the reset");
  endtask

  task automatic recovery(input logic level, input integer select_delay);
    set_select(1'b0);
    wait (!hold && last_source == FROM_FAST);
    #(random_range(100, 600));

    // Stop the fast source and ask for clk_safe. The mux cannot leave a dead source.
    live_checking = 1'b0;
    fast_stop_level = level;
    if (select_delay < 0) begin
      fast_stop = 1'b1;
      #(-select_delay);
      set_select(1'b1);
    end else begin
      set_select(1'b1);
      #(select_delay);
      fast_stop = 1'b1;
    end
    #2000;
    $display("INFO fast source stopped at %0d, root on %s, hold %0d", level,
             last_source == FROM_SAFE ? "clk_safe" : "clk_fast", hold);
    if (select_delay < 0 && last_source != FROM_FAST) begin
      fail("RECOVERY", "root left a stopped fast source without a reset");
    end

    if (!fault_no_reset) domain_reset(RESET_MIN);
    wait_open_on_safe("RECOVERY");

    fast_stop = 1'b0;
    #500;
    live_checking = 1'b1;
  endtask

  initial begin
    #1ms;
    fail("WATCHDOG", "test did not finish");
    $display("FAIL clock_mux domain=%s seed=%0d fault=%s: %0d errors", domain, first_seed, fault, errors);
    $fatal(1);
  end

  // Test sequence, from a reset asserted at power-up
  initial begin
    #0.5;
    rst_n = 1'b0;
    #(2.0 * SAFE_HALF + 30.0);
    checking = 1'b1;
    reset_seen = 1'b1;
    #(random_range(0, 100));
    rst_n = 1'b1;
    wait_open_on_safe("START");
    live_checking = 1'b1;

    for (int step = 0; step < steps; step++) begin
      #(random_range(50, 3000));
      case (random_range(0, 9))
        0: begin
          set_select(!safe_sel);
          #(random_range(1, 100));
          set_select(!safe_sel);
        end
        1: begin
          domain_reset(RESET_MIN + random_range(0, 60));
        end
        default: begin
          set_select(!safe_sel);
        end
      endcase
    end
    #(SWITCH_LIMIT);

    recovery(1'b1, -random_range(1, 200));
    recovery(1'b0, -random_range(1, 200));
    recovery(1'b1, random_range(1, 300));
    recovery(1'b0, random_range(1, 300));

    // Scan bypass
    live_checking = 1'b0;
    checking = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(posedge clk_scan);
    #(SCAN_HALF / 2.0);
    for (int cycle = 0; cycle < 8; cycle++) begin
      #(SCAN_HALF);
      if (clk_root !== clk_scan) fail("SCAN", "root does not follow clk_scan in test mode");
    end

    if (switches < 4) fail("COVERAGE", $sformatf("only %0d switches", switches));
    $display("INFO domain %s seed %0d fast half period %0.3f ns: %0d pulses, %0d switches, %0d ended in reset",
             domain, first_seed, fast_half, pulses, switches, reset_cuts);
    $display("INFO shortest high pulse %0.3f ns, shortest low pulse %0.3f ns, limit %0.3f ns",
             shortest_high, shortest_low, threshold);
    if (errors == 0) begin
      $display("PASS clock_mux domain=%s seed=%0d fault=%s at %0.1f ns", domain, first_seed, fault, $realtime);
      $finish;
    end
    $display("FAIL clock_mux domain=%s seed=%0d fault=%s: %0d errors", domain, first_seed, fault, errors);
    $fatal(1);
  end

endmodule
