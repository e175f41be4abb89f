// Top-level testbench of dmc_top
`timescale 1ns/1ps

`define EACH_PORT(action) \
  u_port0.action; \
  u_port1.action; \
  u_port2.action; \
  u_port3.action;

module dmc_tb;
  import dmc_tb_pkg::*;

  localparam longint unsigned RUN_LIMIT_NS = 3_000_000;
  localparam real RESET_NS = 60.0;

  // The sign-off build keeps the design's own depth. The depth target builds the same bench with
  // BENCH_QUEUE_DEPTH set.
`ifdef BENCH_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `BENCH_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 8;
`endif

  // Clocks
  real  core_period = 7.1429;
  real  mem_period = 10.0;
  real  safe_period = 20.0;
  real  scan_period = 40.0;
  logic clk_core_src = 1'b0;
  logic clk_mem_src = 1'b0;
  logic clk_safe = 1'b0;
  logic clk_scan = 1'b0;
  bit   core_running = 1'b1;
  bit   mem_running = 1'b1;
  bit   scan_running = 1'b0;

  // Static and asynchronous controls
  logic       rst_core_n = 1'b1;
  logic       rst_mem_n = 1'b1;
  logic       safe_sel_core = 1'b0;
  logic       safe_sel_mem = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic       safe_active_core;
  logic       safe_active_mem;
  logic [7:0] scan_out;

  // Chip-side roots of the interconnect and the PHY
  logic clk_interconnect;
  logic clk_phy;

  // Request ports
  logic        p0_req_valid, p1_req_valid, p2_req_valid, p3_req_valid;
  logic        p0_req_ready, p1_req_ready, p2_req_ready, p3_req_ready;
  logic [31:0] p0_req_addr, p1_req_addr, p2_req_addr, p3_req_addr;
  logic        p0_req_write, p1_req_write, p2_req_write, p3_req_write;
  logic [1:0]  p0_req_size, p1_req_size, p2_req_size, p3_req_size;
  logic [63:0] p0_req_wdata, p1_req_wdata, p2_req_wdata, p3_req_wdata;
  logic [7:0]  p0_req_wstrb, p1_req_wstrb, p2_req_wstrb, p3_req_wstrb;
  logic        p0_req_last, p1_req_last, p2_req_last, p3_req_last;
  logic        p0_rsp_valid, p1_rsp_valid, p2_rsp_valid, p3_rsp_valid;
  logic        p0_rsp_ready, p1_rsp_ready, p2_rsp_ready, p3_rsp_ready;
  logic [63:0] p0_rsp_rdata, p1_rsp_rdata, p2_rsp_rdata, p3_rsp_rdata;
  logic        p0_rsp_last, p1_rsp_last, p2_rsp_last, p3_rsp_last;
  logic        p0_rsp_write, p1_rsp_write, p2_rsp_write, p3_rsp_write;
  logic        p0_rsp_err, p1_rsp_err, p2_rsp_err, p3_rsp_err;

  // PHY
  logic        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n;
  logic [1:0]  phy_ba;
  logic [12:0] phy_addr;
  logic [31:0] phy_wdata;
  logic [3:0]  phy_wmask;
  logic        phy_wvalid;
  logic [31:0] phy_rdata;
  logic        phy_rvalid;

  bit          powered_on = 1'b0;
  realtime     core_reset_time = 0;
  realtime     memory_reset_time = 0;
  string       test = "workload";
  int          seed = 1;
  int unsigned random_state;

  // Clock sources, each started at its own phase
  initial begin
    #0.71;
    forever begin
      #(core_period / 2.0);
      clk_core_src = core_running ? !clk_core_src : 1'b0;
    end
  end

  initial begin
    #1.33;
    forever begin
      #(mem_period / 2.0);
      clk_mem_src = mem_running ? !clk_mem_src : 1'b0;
    end
  end

  initial begin
    #2.97;
    forever begin
      #(safe_period / 2.0);
      clk_safe = !clk_safe;
    end
  end

  initial begin
    #4.51;
    forever begin
      #(scan_period / 2.0);
      clk_scan = scan_running ? !clk_scan : 1'b0;
    end
  end

  chip_clock_mux u_interconnect_mux (
    .fast        (clk_core_src),
    .safe        (clk_safe),
    .scan        (clk_scan),
    .test_mode   (test_mode),
    .select_safe (safe_active_core),
    .clk         (clk_interconnect)
  );

  chip_clock_mux u_phy_mux (
    .fast        (clk_mem_src),
    .safe        (clk_safe),
    .scan        (clk_scan),
    .test_mode   (test_mode),
    .select_safe (safe_active_mem),
    .clk         (clk_phy)
  );

`ifdef BENCH_QUEUE_DEPTH
  dmc_top #(.QUEUE_DEPTH(QUEUE_DEPTH)) dut (
`else
  dmc_top dut (
`endif
    .clk_core_src     (clk_core_src),
    .clk_mem_src      (clk_mem_src),
    .clk_safe         (clk_safe),
    .clk_scan         (clk_scan),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .safe_sel_core    (safe_sel_core),
    .safe_sel_mem     (safe_sel_mem),
    .safe_active_core (safe_active_core),
    .safe_active_mem  (safe_active_mem),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .p0_req_valid     (p0_req_valid),
    .p0_req_ready     (p0_req_ready),
    .p0_req_addr      (p0_req_addr),
    .p0_req_write     (p0_req_write),
    .p0_req_size      (p0_req_size),
    .p0_req_wdata     (p0_req_wdata),
    .p0_req_wstrb     (p0_req_wstrb),
    .p0_req_last      (p0_req_last),
    .p0_rsp_valid     (p0_rsp_valid),
    .p0_rsp_ready     (p0_rsp_ready),
    .p0_rsp_rdata     (p0_rsp_rdata),
    .p0_rsp_last      (p0_rsp_last),
    .p0_rsp_write     (p0_rsp_write),
    .p0_rsp_err       (p0_rsp_err),
    .p1_req_valid     (p1_req_valid),
    .p1_req_ready     (p1_req_ready),
    .p1_req_addr      (p1_req_addr),
    .p1_req_write     (p1_req_write),
    .p1_req_size      (p1_req_size),
    .p1_req_wdata     (p1_req_wdata),
    .p1_req_wstrb     (p1_req_wstrb),
    .p1_req_last      (p1_req_last),
    .p1_rsp_valid     (p1_rsp_valid),
    .p1_rsp_ready     (p1_rsp_ready),
    .p1_rsp_rdata     (p1_rsp_rdata),
    .p1_rsp_last      (p1_rsp_last),
    .p1_rsp_write     (p1_rsp_write),
    .p1_rsp_err       (p1_rsp_err),
    .p2_req_valid     (p2_req_valid),
    .p2_req_ready     (p2_req_ready),
    .p2_req_addr      (p2_req_addr),
    .p2_req_write     (p2_req_write),
    .p2_req_size      (p2_req_size),
    .p2_req_wdata     (p2_req_wdata),
    .p2_req_wstrb     (p2_req_wstrb),
    .p2_req_last      (p2_req_last),
    .p2_rsp_valid     (p2_rsp_valid),
    .p2_rsp_ready     (p2_rsp_ready),
    .p2_rsp_rdata     (p2_rsp_rdata),
    .p2_rsp_last      (p2_rsp_last),
    .p2_rsp_write     (p2_rsp_write),
    .p2_rsp_err       (p2_rsp_err),
    .p3_req_valid     (p3_req_valid),
    .p3_req_ready     (p3_req_ready),
    .p3_req_addr      (p3_req_addr),
    .p3_req_write     (p3_req_write),
    .p3_req_size      (p3_req_size),
    .p3_req_wdata     (p3_req_wdata),
    .p3_req_wstrb     (p3_req_wstrb),
    .p3_req_last      (p3_req_last),
    .p3_rsp_valid     (p3_rsp_valid),
    .p3_rsp_ready     (p3_rsp_ready),
    .p3_rsp_rdata     (p3_rsp_rdata),
    .p3_rsp_last      (p3_rsp_last),
    .p3_rsp_write     (p3_rsp_write),
    .p3_rsp_err       (p3_rsp_err),
    .phy_cke          (phy_cke),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_cas_n        (phy_cas_n),
    .phy_we_n         (phy_we_n),
    .phy_ba           (phy_ba),
    .phy_addr         (phy_addr),
    .phy_wdata        (phy_wdata),
    .phy_wmask        (phy_wmask),
    .phy_wvalid       (phy_wvalid),
    .phy_rdata        (phy_rdata),
    .phy_rvalid       (phy_rvalid)
  );

  port_agent #(.PORT(0)) u_port0 (
    .clk (clk_interconnect), .rst_core_n (rst_core_n), .rst_mem_n (rst_mem_n), .safe_active (safe_active_core),
    .req_valid (p0_req_valid), .req_ready (p0_req_ready), .req_addr (p0_req_addr), .req_write (p0_req_write),
    .req_size (p0_req_size), .req_wdata (p0_req_wdata), .req_wstrb (p0_req_wstrb), .req_last (p0_req_last),
    .rsp_valid (p0_rsp_valid), .rsp_ready (p0_rsp_ready), .rsp_rdata (p0_rsp_rdata), .rsp_last (p0_rsp_last),
    .rsp_write (p0_rsp_write), .rsp_err (p0_rsp_err)
  );

  port_agent #(.PORT(1)) u_port1 (
    .clk (clk_interconnect), .rst_core_n (rst_core_n), .rst_mem_n (rst_mem_n), .safe_active (safe_active_core),
    .req_valid (p1_req_valid), .req_ready (p1_req_ready), .req_addr (p1_req_addr), .req_write (p1_req_write),
    .req_size (p1_req_size), .req_wdata (p1_req_wdata), .req_wstrb (p1_req_wstrb), .req_last (p1_req_last),
    .rsp_valid (p1_rsp_valid), .rsp_ready (p1_rsp_ready), .rsp_rdata (p1_rsp_rdata), .rsp_last (p1_rsp_last),
    .rsp_write (p1_rsp_write), .rsp_err (p1_rsp_err)
  );

  port_agent #(.PORT(2)) u_port2 (
    .clk (clk_interconnect), .rst_core_n (rst_core_n), .rst_mem_n (rst_mem_n), .safe_active (safe_active_core),
    .req_valid (p2_req_valid), .req_ready (p2_req_ready), .req_addr (p2_req_addr), .req_write (p2_req_write),
    .req_size (p2_req_size), .req_wdata (p2_req_wdata), .req_wstrb (p2_req_wstrb), .req_last (p2_req_last),
    .rsp_valid (p2_rsp_valid), .rsp_ready (p2_rsp_ready), .rsp_rdata (p2_rsp_rdata), .rsp_last (p2_rsp_last),
    .rsp_write (p2_rsp_write), .rsp_err (p2_rsp_err)
  );

  port_agent #(.PORT(3)) u_port3 (
    .clk (clk_interconnect), .rst_core_n (rst_core_n), .rst_mem_n (rst_mem_n), .safe_active (safe_active_core),
    .req_valid (p3_req_valid), .req_ready (p3_req_ready), .req_addr (p3_req_addr), .req_write (p3_req_write),
    .req_size (p3_req_size), .req_wdata (p3_req_wdata), .req_wstrb (p3_req_wstrb), .req_last (p3_req_last),
    .rsp_valid (p3_rsp_valid), .rsp_ready (p3_rsp_ready), .rsp_rdata (p3_rsp_rdata), .rsp_last (p3_rsp_last),
    .rsp_write (p3_rsp_write), .rsp_err (p3_rsp_err)
  );

  phy_model u_phy (
    .clk             (clk_phy),
    .rst_mem_n       (rst_mem_n),
    .safe_active_mem (safe_active_mem),
    .phy_cke         (phy_cke),
    .phy_cs_n        (phy_cs_n),
    .phy_ras_n       (phy_ras_n),
    .phy_cas_n       (phy_cas_n),
    .phy_we_n        (phy_we_n),
    .phy_ba          (phy_ba),
    .phy_addr        (phy_addr),
    .phy_wdata       (phy_wdata),
    .phy_wmask       (phy_wmask),
    .phy_wvalid      (phy_wvalid),
    .phy_rdata       (phy_rdata),
    .phy_rvalid      (phy_rvalid)
  );

  // Edges of the chip-side clocks. Procedures wait on these counters rather than on the derived
  // clocks themselves, because Verilator can miss an event control on a gated clock in a task.
  longint  phy_rises = 0;
  longint  phy_falls = 0;
  realtime phy_rise_time = 0;
  realtime phy_period_seen = 0;
  longint  interconnect_rises = 0;
  realtime interconnect_rise_time = 0;
  realtime interconnect_period_seen = 0;
  logic [3:0] phy_watch = 4'b0111;
  longint  phy_watch_hits = 0;
  longint  phy_watch_fall = 0;

  always @(posedge clk_phy) begin
    phy_period_seen = $realtime - phy_rise_time;
    phy_rise_time = $realtime;
    phy_rises++;
  end

  always @(negedge clk_phy) begin
    phy_falls++;
    if (rst_mem_n && {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} == phy_watch) begin
      phy_watch_hits++;
      phy_watch_fall = phy_falls;
    end
  end

  // Bursts in the order the arbiter granted them, taken from RD and WR, which leave strictly in
  // FIFO order. Traffic of port N stays in its own 16 MB, so row bits [12:11] of the bank's last
  // ACT name the port.
  bit          burst_logging = 1'b0;
  logic [12:0] open_rows [4];
  int          burst_ports [$];
  realtime     burst_times [$];

  always @(negedge clk_phy)
    if (rst_mem_n) begin
      if ({phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} == 4'b0011)
        open_rows[phy_ba] = phy_addr;
      if (burst_logging && {phy_cs_n, phy_ras_n, phy_cas_n} == 3'b010) begin
        burst_ports.push_back(int'(open_rows[phy_ba][12:11]));
        burst_times.push_back($realtime);
      end
    end

  // PRECHARGE ALL, MRS, REF and ACT with their memory clock, for the barrier checks
  bit      command_logging = 1'b0;
  string   command_names [$];
  longint  command_falls [$];
  realtime command_times [$];

  always @(negedge clk_phy)
    if (command_logging && rst_mem_n && !phy_cs_n)
      case ({phy_ras_n, phy_cas_n, phy_we_n})
        3'b010: if (phy_addr[10]) begin command_names.push_back("PREA"); command_falls.push_back(phy_falls); command_times.push_back($realtime); end
        3'b000: begin command_names.push_back("MRS"); command_falls.push_back(phy_falls); command_times.push_back($realtime); end
        3'b001: begin command_names.push_back("REF"); command_falls.push_back(phy_falls); command_times.push_back($realtime); end
        3'b011: begin command_names.push_back("ACT"); command_falls.push_back(phy_falls); command_times.push_back($realtime); end
        default: ;
      endcase

  always @(posedge clk_interconnect) begin
    interconnect_period_seen = $realtime - interconnect_rise_time;
    interconnect_rise_time = $realtime;
    interconnect_rises++;
  end

  // A master samples pN_req_ready at the end of its own path into the next edge, so ready may change
  // only at a rising edge of the core root, or the master and the port can disagree about a beat.
  // Only the core reset clears it between edges.
  realtime core_source_rise = -1.0;
  realtime safe_rise = -1.0;
  realtime scan_rise = -1.0;

  always @(posedge clk_core_src)
    core_source_rise = $realtime;

  always @(posedge clk_safe)
    safe_rise = $realtime;

  always @(posedge clk_scan)
    scan_rise = $realtime;

  function automatic void check_ready_edge(int port, logic ready);
    realtime root_rise = test_mode ? scan_rise : safe_active_core ? safe_rise : core_source_rise;
    if (!powered_on || !rst_core_n || $realtime == root_rise)
      return;
    fail($sformatf("p%0d_req_ready went to %b %.3f ns after a rising edge of the core root, rst_mem_n %b",
                   port, ready, $realtime - root_rise, rst_mem_n));
  endfunction

  always @(p0_req_ready)
    check_ready_edge(0, p0_req_ready);

  always @(p1_req_ready)
    check_ready_edge(1, p1_req_ready);

  always @(p2_req_ready)
    check_ready_edge(2, p2_req_ready);

  always @(p3_req_ready)
    check_ready_edge(3, p3_req_ready);

  // Watchdog
  function automatic string state_summary();
    string dram = "not initialized";
    if (u_phy.u_sdram.initialized())
      dram = "initialized";
    return $sformatf("safe_active_core %b, safe_active_mem %b, DRAM %s, outstanding %0d %0d %0d %0d, ready %b%b%b%b",
                     safe_active_core, safe_active_mem, dram,
                     u_port0.outstanding.size(), u_port1.outstanding.size(), u_port2.outstanding.size(),
                     u_port3.outstanding.size(), p0_req_ready, p1_req_ready, p2_req_ready, p3_req_ready);
  endfunction

  initial begin
    forever begin
      #1000;
      if (longint'($time) > deadline_ns)
        fail({"timeout waiting for ", waiting_for, " (", state_summary(), ")"});
      if (longint'($time) > RUN_LIMIT_NS)
        fail({"run limit reached while waiting for ", waiting_for, " (", state_summary(), ")"});
    end
  end

  // Common steps
  function automatic int unsigned random_below(int unsigned limit);
    return next_random(random_state) % limit;
  endfunction

  function automatic bit all_drained();
    return u_port0.drained() && u_port1.drained() && u_port2.drained() && u_port3.drained();
  endfunction

  task automatic power_on();
    #1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    #200.37;
    rst_mem_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    powered_on = 1'b1;
  endtask

  // Resets seen from outside
  always @(negedge rst_core_n)
    core_reset_time = $realtime;

  always @(negedge rst_mem_n) begin
    memory_reset_time = $realtime;
    if (powered_on)
      forget_dram();
  end

  always @(negedge clk_safe) begin
    if (powered_on && !rst_core_n && $realtime - core_reset_time > 1.0 && safe_active_core)
      fail("safe_active_core high during the core reset");
    if (powered_on && !rst_mem_n && $realtime - memory_reset_time > 1.0 && safe_active_mem)
      fail("safe_active_mem high during the memory reset");
  end

  task automatic wait_initialized(string what, longint unsigned limit_ns);
    expect_within(what, limit_ns);
    while (!u_phy.u_sdram.initialized())
      #100;
    done_waiting();
  endtask

  task automatic run_traffic(real ns);
    `EACH_PORT(auto_traffic = 1'b1)
    #(ns);
  endtask

  task automatic drain(string what, longint unsigned limit_ns);
    `EACH_PORT(auto_traffic = 1'b0)
    expect_within({"every outstanding response, ", what}, limit_ns);
    while (!all_drained())
      #100;
    done_waiting();
  endtask

  task automatic pulse_memory_reset();
    rst_mem_n = 1'b0;
    #(RESET_NS);
    rst_mem_n = 1'b1;
  endtask

  // Returns within half a nanosecond after the falling PHY edge that sampled the command
  task automatic wait_phy_command(logic [3:0] code, string what, longint unsigned limit_ns);
    longint hits;
    phy_watch = code;
    hits = phy_watch_hits;
    expect_within(what, limit_ns);
    while (phy_watch_hits == hits)
      #0.5;
    done_waiting();
  endtask

  task automatic wait_phy_falls(longint count);
    longint target = phy_falls + count;
    expect_within("falling edges of the PHY clock", 10_000);
    while (phy_falls < target)
      #0.5;
    done_waiting();
  endtask

  task automatic measure_period(bit phy_side, real expected);
    longint target = (phy_side ? phy_rises : interconnect_rises) + 5;
    real    period;
    string  name = "the interconnect clock";
    if (phy_side)
      name = "the PHY clock";
    expect_within({"edges of ", name}, 10_000);
    while ((phy_side ? phy_rises : interconnect_rises) < target)
      #1;
    done_waiting();
    period = phy_side ? phy_period_seen : interconnect_period_seen;
    if (period < expected - 0.1 || period > expected + 0.1)
      fail($sformatf("%s runs at %.3f ns, expected %.3f ns", name, period, expected));
  endtask

  function automatic int accepted_on(int port);
    case (port)
      0: return u_port0.accepted_requests;
      1: return u_port1.accepted_requests;
      2: return u_port2.accepted_requests;
      default: return u_port3.accepted_requests;
    endcase
  endfunction

  // Every byte the responses defined is in the DRAM, and nothing else was written
  function automatic void check_dram_image();
    int unsigned key;
    int          compared = 0;
    if (shadow.first(key))
      do begin
        logic [8:0] entry = shadow[key];
        if (!entry[8]) begin
          if (dram_read_byte(key) != entry[7:0])
            fail($sformatf("DRAM byte 0x%h holds 0x%h, the responses imply 0x%h", key, dram_read_byte(key), entry[7:0]));
          compared++;
        end
      end while (shadow.next(key));
    if (dram_words.first(key))
      do begin
        for (int lane = 0; lane < 4; lane++) begin
          int unsigned address = {key[23:0], 2'(lane)};
          if (!shadow.exists(address) && !dram_contents_lost && dram_read_byte(address) != initial_byte(address))
            fail($sformatf("DRAM byte 0x%h was written with 0x%h but no accepted write covers it", address,
                           dram_read_byte(address)));
        end
      end while (dram_words.next(key));
    $display("DRAM image: %0d bytes compared, %0d words written", compared, dram_words.size());
  endfunction

  function automatic void report_ports();
    $display("port 0: %0d requests, %0d error beats", u_port0.completed_requests, u_port0.error_responses);
    $display("port 1: %0d requests, %0d error beats", u_port1.completed_requests, u_port1.error_responses);
    $display("port 2: %0d requests, %0d error beats", u_port2.completed_requests, u_port2.error_responses);
    $display("port 3: %0d requests, %0d error beats", u_port3.completed_requests, u_port3.error_responses);
    $display("sdram: %0d ACT, %0d RD, %0d WR, %0d REF, %0d MRS, refresh debt peak %0d",
             u_phy.u_sdram.activate_count, u_phy.u_sdram.read_count, u_phy.u_sdram.write_count,
             u_phy.u_sdram.refresh_count, u_phy.u_sdram.mode_set_count, u_phy.u_sdram.refresh_debt_peak);
  endfunction

  task automatic finish_run(longint unsigned drain_ns = 300_000);
    drain("the end of the run", drain_ns);
    check_dram_image();
    report_ports();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Configuration packets on port 0
  function automatic logic [63:0] timing_word(timing_t timing);
    return {30'b0, 2'(timing.cl), 4'(timing.mrd), 4'(timing.rfc), 4'(timing.wr), 4'(timing.rrd), 4'(timing.rc),
            4'(timing.ras), 4'(timing.rp), 4'(timing.rcd)};
  endfunction

  function automatic timing_t slower_of(timing_t one, timing_t other);
    timing_t result;
    result.rcd = one.rcd < other.rcd ? one.rcd : other.rcd;
    result.rp = one.rp < other.rp ? one.rp : other.rp;
    result.ras = one.ras < other.ras ? one.ras : other.ras;
    result.rc = one.rc < other.rc ? one.rc : other.rc;
    result.rrd = one.rrd < other.rrd ? one.rrd : other.rrd;
    result.wr = one.wr < other.wr ? one.wr : other.wr;
    result.rfc = one.rfc < other.rfc ? one.rfc : other.rfc;
    result.mrd = one.mrd < other.mrd ? one.mrd : other.mrd;
    result.cl = other.cl;
    return result;
  endfunction

  function automatic void push_config(logic [31:0] addr, logic [1:0] size, logic [63:0] words [4], logic [7:0] strobes [4]);
    int beats = request_bytes(size) / 8;
    for (int number = 0; number < beats; number++) begin
      beat_t beat = '0;
      beat.write = 1'b1;
      beat.last = number == beats - 1;
      beat.size = size;
      beat.addr = addr;
      beat.wdata = words[number];
      beat.wstrb = strobes[number];
      u_port0.push_beat(beat);
    end
  endfunction

  // The contract tightens only once the response shows the barrier has passed
  task automatic configure_timing(timing_t timing, logic [63:0] refresh_word, bit write_refresh, string what);
    logic [63:0] words [4];
    logic [7:0]  strobes [4];
    int          responses = u_port0.config_responses;
    words = '{timing_word(timing), refresh_word, 64'h0, 64'h0};
    strobes = '{8'hFF, write_refresh ? 8'hFF : 8'h00, 8'h00, 8'h00};
    u_phy.u_sdram.contract = slower_of(u_phy.u_sdram.contract, timing);
    u_phy.u_sdram.contract_exact = 1'b0;
    push_config(32'h8000_0000, 2'd0, words, strobes);
    expect_within({"the response to ", what}, 100_000);
    while (u_port0.config_responses == responses)
      #100;
    done_waiting();
    u_phy.u_sdram.contract = timing;
    u_phy.u_sdram.contract_exact = 1'b1;
    if (u_phy.u_sdram.cas_latency != timing.cl)
      fail($sformatf("%s answered while the SDRAM mode register holds CL %0d", what, u_phy.u_sdram.cas_latency));
    $display("[%0t] %s in effect", $time, what);
  endtask

  // Runs
  task automatic run_workload();
    longint start_cycle, start_reads, cycles, reads;
    longint unsigned start_ns;
    real    interval;
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    u_port0.stream_reads = 1'b1;
    u_port0.auto_traffic = 1'b1;
    expect_within("the first read of the stream", 20_000);
    while (u_phy.u_sdram.read_count == 0)
      #100;
    done_waiting();

    // two forced refresh windows at the default configuration fit in the window
    expect_within("the end of the measurement window", 200_000);
    #20_000;
    start_cycle = u_phy.u_sdram.cycle;
    start_reads = u_phy.u_sdram.read_count;
    start_ns = longint'($time);
    u_phy.u_sdram.longest_refresh_run = 0;
    #(12_000 * mem_period);
    cycles = u_phy.u_sdram.cycle - start_cycle;
    reads = u_phy.u_sdram.read_count - start_reads;
    if (u_phy.u_sdram.longest_refresh_run < 2)
      fail("the measurement window holds no forced refresh window");
    interval = 2.0 * real'(cycles) / real'(reads);
    $display("stream: %0d memory clocks, %0d reads, longest refresh run %0d", cycles, reads,
             u_phy.u_sdram.longest_refresh_run);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($time));
    $display("FIGURE read64_interval_clocks %.2f", interval);
    u_port0.auto_traffic = 1'b0;
    u_port0.stream_reads = 1'b0;
    finish_run();
  endtask

  function automatic int beats_sent(int port);
    case (port)
      0: return u_port0.response_beats;
      1: return u_port1.response_beats;
      2: return u_port2.response_beats;
      default: return u_port3.response_beats;
    endcase
  endfunction

  // Ports 0 and 1 share the core's read port of one read buffer pair, and ports 2 and 3 that of the
  // other, one row a core clock. With every read ring full and every master taking responses, the
  // two ports of a pair take turns, so each returns about one beat every second clock.
  task automatic check_shared_read_buffers();
    longint reads;
    int     start [4];
    int     sent [4];
    int     clocks = 0;
    bit     finished [2] = '{1'b0, 1'b0};
    real    rate [2];

    `EACH_PORT(ready_percent = 100)
    `EACH_PORT(hold_response = 1'b1)
    reads = u_phy.u_sdram.read_count;
    for (int number = 0; number < 8; number++) begin
      u_port0.push_read(32'h0005_0000 + 128 * number, 2'd3);
      u_port1.push_read(32'h0105_0000 + 128 * number, 2'd3);
      u_port2.push_read(32'h0205_0000 + 128 * number, 2'd3);
      u_port3.push_read(32'h0305_0000 + 128 * number, 2'd3);
    end
    expect_within("every read ring to fill", 50_000);
    while (u_phy.u_sdram.read_count < reads + 128)
      #100;
    #2_000;
    done_waiting();

    for (int port = 0; port < 4; port++)
      start[port] = beats_sent(port);
    @(posedge clk_interconnect);
    `EACH_PORT(hold_response = 1'b0)
    expect_within("the full read rings to empty", 20_000);
    while (!finished[0] || !finished[1]) begin
      @(posedge clk_interconnect);
      clocks++;
      for (int port = 0; port < 4; port++)
        sent[port] = beats_sent(port) - start[port];
      for (int pair = 0; pair < 2; pair++)
        if (!finished[pair] && (sent[2 * pair] == 128 || sent[2 * pair + 1] == 128)) begin
          finished[pair] = 1'b1;
          rate[0] = real'(sent[2 * pair]) / real'(clocks);
          rate[1] = real'(sent[2 * pair + 1]) / real'(clocks);
          $display("[%0t] ports %0d and %0d: %0d and %0d beats in %0d clocks", $time, 2 * pair, 2 * pair + 1,
                   sent[2 * pair], sent[2 * pair + 1], clocks);
          if (rate[0] < 0.4 || rate[0] > 0.6 || rate[1] < 0.4 || rate[1] > 0.6)
            fail($sformatf("ports %0d and %0d returned %.2f and %.2f beats a clock from one read buffer pair, expected about 0.5 each",
                           2 * pair, 2 * pair + 1, rate[0], rate[1]));
        end
    end
    done_waiting();
    drain("the full read rings", 50_000);
  endtask

  task automatic run_vectors(string run, int ready_percent);
    int beats = 0;
    power_on();
    beats += u_port0.load_vectors(run);
    beats += u_port1.load_vectors(run);
    beats += u_port2.load_vectors(run);
    beats += u_port3.load_vectors(run);
    $display("%s: %0d request beats from the reference model", run, beats);
    `EACH_PORT(ready_percent = ready_percent)
    wait_initialized("DRAM initialization", 150_000);
    drain({run, " traffic"}, 600_000);
    if (u_port0.expected.size() + u_port1.expected.size() + u_port2.expected.size() + u_port3.expected.size() != 0)
      fail("fewer response beats than the reference model expects");
    `EACH_PORT(use_vectors = 1'b0)
    if (run.substr(0, 4) == "mixed") begin
      check_shared_read_buffers();
      check_arbitration();
    end
    finish_run();
  endtask

  task automatic write_config(logic [31:0] addr, logic [1:0] size, logic [63:0] words [4], logic [7:0] strobes [4],
                              string what);
    int responses = u_port0.config_responses;
    push_config(addr, size, words, strobes);
    expect_within({"the response to ", what}, 100_000);
    while (u_port0.config_responses == responses)
      #100;
    done_waiting();
  endtask

  // Bursts queued for one bank, so that each waits in the scheduler for its ACT. Other traffic
  // stops first, so nothing but the queue competes for the command bus.
  task automatic queue_on_one_bank(logic [1:0] bank, logic [12:0] first_row, string what);
    drain({"traffic before the queue for one bank, ", what}, 100_000);
    u_phy.u_sdram.follow_queue(1'b1);
    for (int number = 0; number < 12; number++) begin
      logic [31:0] address = 32'h0100_0000 | 32'(first_row + 13'(number)) << 13 | 32'(bank) << 5;
      if (number < 4 || number >= 8 && number % 2 == 0)
        u_port1.push_read(address, 2'd1);
      else
        u_port1.push_write(address, 2'd1);
    end
    drain({"the queue for one bank, ", what}, 50_000);
    u_phy.u_sdram.follow_queue(1'b0);
    $display("[%0t] queue for bank %0d at the earliest clocks, %s", $time, bank, what);
  endtask

  function automatic void start_streams();
    u_port1.stream_address = 32'h0104_0000;
    u_port2.stream_address = 32'h0204_0000;
    u_port3.stream_address = 32'h0304_0000;
    u_port1.stream_size = 2'd1;
    u_port2.stream_size = 2'd1;
    u_port3.stream_size = 2'd1;
    u_port1.ready_percent = 100;
    u_port2.ready_percent = 100;
    u_port3.ready_percent = 100;
    u_port1.stream_reads = 1'b1;
    u_port2.stream_reads = 1'b1;
    u_port3.stream_reads = 1'b1;
    u_port1.auto_traffic = 1'b1;
    u_port2.auto_traffic = 1'b1;
    u_port3.auto_traffic = 1'b1;
  endfunction

  function automatic void stop_streams();
    u_port1.auto_traffic = 1'b0;
    u_port2.auto_traffic = 1'b0;
    u_port3.auto_traffic = 1'b0;
    u_port1.stream_reads = 1'b0;
    u_port2.stream_reads = 1'b0;
    u_port3.stream_reads = 1'b0;
  endfunction

  // Credits. Port 1 streams 128-byte reads, four bursts a grant, and ports 2 and 3 stream 32-byte
  // reads, one burst a grant. Port 1 then keeps an ungranted request while its budget lasts,
  // because its eight queued requests cover more bursts than the arbiter's pipeline holds. Without
  // credit the three ports take turns, so every grant goes to a port other than the two before
  // it. Only port 1 gets a budget, and a grant that breaks the turns shows it served ahead.
  int      grant_ports [$];
  realtime grant_times [$];

  function automatic void collect_grants(int grouped = 1);
    int run = 0;
    grant_ports.delete();
    grant_times.delete();
    foreach (burst_ports[index]) begin
      if (burst_ports[index] != grouped) begin
        if (run % 4 != 0)
          fail($sformatf("a grant of port %0d ended after %0d bursts at %.0f ns, its requests take 4", grouped, run % 4,
                         burst_times[index]));
        run = 0;
        grant_ports.push_back(burst_ports[index]);
        grant_times.push_back(burst_times[index]);
      end else begin
        if (run % 4 == 0) begin
          grant_ports.push_back(grouped);
          grant_times.push_back(burst_times[index]);
        end
        run++;
      end
    end
  endfunction

  function automatic bit out_of_turn(int index);
    return grant_ports[index] == grant_ports[index - 1] || grant_ports[index] == grant_ports[index - 2];
  endfunction

  // Grants out of turn from index first on, in stretches no more than 8 grants apart
  function automatic void find_stretches(int first, ref int firsts [$], ref int lasts [$]);
    int previous = -100;
    firsts.delete();
    lasts.delete();
    for (int index = first; index < grant_ports.size(); index++)
      if (out_of_turn(index)) begin
        if (index - previous > 8) begin
          firsts.push_back(index);
          lasts.push_back(index);
        end
        lasts[lasts.size() - 1] = index;
        previous = index;
      end
  endfunction

  // Longest run of port 1 grants in a stretch. Grants of port 0 carry no burst and do not show,
  // so the turn before a stretch can hold a second grant of port 1 and the run is counted instead.
  function automatic int longest_run(int first, int last);
    int run = 0;
    int longest = 0;
    for (int index = first - 2; index <= last; index++) begin
      run = grant_ports[index] == 1 ? run + 1 : 0;
      longest = run > longest ? run : longest;
    end
    return longest;
  endfunction

  function automatic int others_in(int first, int last);
    int others = 0;
    for (int index = first; index <= last; index++)
      others += grant_ports[index] != 1;
    return others;
  endfunction

  task automatic check_credits();
    logic [63:0] words [4];
    logic [7:0]  strobes [4];
    realtime     written;
    realtime     boundary;
    realtime     period_ns;
    int          after_write;
    int          firsts [$];
    int          lasts [$];
    int          served;
    int          others [2];
    int          others_after;
    realtime     starts [2];

    // CFG2 is 0x0100 and CFG3 0x04081020 so far. Two packets write the period byte by byte, which
    // gives 0x0010 only if every byte without strobe is kept, and clear the budgets of ports 1 to 3.
    drain("traffic before the credit checks", 100_000);
    words = '{64'hFFFF_FFFF_FFFF_A510, 64'hA5A5_A5A5_0000_00A5, 64'h0, 64'h0};
    strobes = '{8'h01, 8'h0E, 8'h00, 8'h00};
    write_config(32'h8000_0010, 2'd0, words, strobes, "the low byte of the credit period");
    words = '{64'hFFFF_FFFF_FFFF_00FF, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'h0};
    strobes = '{8'h02, 8'h00, 8'h00, 8'h00};
    write_config(32'h8000_0010, 2'd0, words, strobes, "the high byte of the credit period");
    #(600 * core_period);

    burst_ports.delete();
    burst_times.delete();
    burst_logging = 1'b1;
    start_streams();
    u_port1.stream_size = 2'd3;
    #4_000;
    collect_grants();
    for (int index = 8; index < grant_ports.size(); index++)
      if (out_of_turn(index))
        fail($sformatf("grants to ports %0d, %0d and %0d in a row at %.0f ns, none of them holds credit",
                       grant_ports[index - 2], grant_ports[index - 1], grant_ports[index], grant_times[index]));

    // CFG2 becomes 0x2110, a period of 8464 core clocks, and port 1 gets a budget of 40 bursts, which
    // is 10 grants. Only byte 1 of each register is strobed. The new values load at the next
    // boundary, at most 16 core clocks after the packet is granted, and again one period later.
    after_write = grant_ports.size();
    words = '{64'hFFFF_FFFF_FFFF_21FF, 64'hFFFF_FFFF_FFFF_28FF, 64'h0, 64'h0};
    strobes = '{8'h02, 8'h02, 8'h00, 8'h00};
    write_config(32'h8000_0010, 2'd0, words, strobes, "a credit period of 8464 core clocks");
    written = $realtime;
    period_ns = 8464 * core_period;
    #(period_ns + 12_000);
    collect_grants();
    find_stretches(after_write, firsts, lasts);
    if (firsts.size() != 2)
      fail($sformatf("port 1 was served ahead of its turn in %0d stretches in %.1f us, a credit period of %.1f us gives 2",
                     firsts.size(), ($realtime - written) / 1000.0, period_ns / 1000.0));
    if (grant_times[firsts[0]] < written - 1_000 || grant_times[firsts[0]] > written + 2_500)
      fail($sformatf("port 1 was first served on its new budget at %.0f ns, the packet was answered at %.0f ns",
                     grant_times[firsts[0]], written));
    if (grant_times[firsts[1]] - grant_times[firsts[0]] < period_ns - 700 ||
        grant_times[firsts[1]] - grant_times[firsts[0]] > period_ns + 700)
      fail($sformatf("credit boundaries %.0f ns apart, expected %.0f ns", grant_times[firsts[1]] - grant_times[firsts[0]],
                     period_ns));

    // Once port 1 has a budget no other port is granted until it is used, except the one that may
    // already sit in the grant register when the budget loads
    foreach (firsts[stretch]) begin
      served = longest_run(firsts[stretch], lasts[stretch]);
      others[stretch] = others_in(firsts[stretch], lasts[stretch]);
      starts[stretch] = grant_times[firsts[stretch]];
      $display("[%0t] credit period 8464: from %.0f ns, %0d grants to port 1 in a row and %0d to the others before the turns resumed",
               $time, grant_times[firsts[stretch]], served, others[stretch]);
      if (served != 10)
        fail($sformatf("port 1 was granted %0d times in a row on a budget of 40 bursts, 10 grants of 4", served));
    end

    // CFG2 0 stands for 65536 core clocks, so a budget of 8 bursts written now loads at the next
    // boundary and then lasts far beyond the end of the run
    boundary = grant_times[firsts[1]] + period_ns;
    words = '{64'h0, 64'h0000_0800, 64'h0, 64'h0};
    strobes = '{8'h03, 8'h02, 8'h00, 8'h00};
    write_config(32'h8000_0010, 2'd0, words, strobes, "a credit period of 65536 core clocks");
    written = $realtime;
    #(boundary + 12_000 - $realtime);
    burst_logging = 1'b0;
    stop_streams();
    u_port1.stream_size = 2'd1;
    collect_grants();

    // The packet's own grant on port 0 shifts the turns once, and its bursts reach the bus up to
    // 16 bursts later, so the search starts 3 us after the response
    after_write = 0;
    while (after_write < grant_ports.size() && grant_times[after_write] < written + 3_000)
      after_write++;
    find_stretches(after_write, firsts, lasts);
    if (firsts.size() != 1)
      fail($sformatf("port 1 was served ahead of its turn in %0d stretches after CFG2 was set to 0, one boundary gives 1",
                     firsts.size()));
    served = longest_run(firsts[0], lasts[0]);
    others_after = others_in(firsts[0], lasts[0]);
    $display("[%0t] credit period 65536: from %.0f ns, %0d grants to port 1 in a row and %0d to the others", $time,
             grant_times[firsts[0]], served, others_after);
    if (served != 2)
      fail($sformatf("port 1 was granted %0d times in a row on a budget of 8 bursts, 2 grants of 4", served));
    if (others_after > 1)
      fail($sformatf("port 1 held a budget of 8 bursts from %.0f ns, but %0d grants went to ports without credit before it was used",
                     grant_times[firsts[0]], others_after));
    drain("the credit checks", 100_000);

    // New budgets wait for the boundary
    if (grant_times[firsts[0]] < boundary - 700 || grant_times[firsts[0]] > boundary + 700)
      fail($sformatf("a budget written at %.0f ns was first used at %.0f ns, the next boundary was due at %.0f ns",
                     written, grant_times[firsts[0]], boundary));

    // Ports that hold credit are served first, so no other port is granted while port 1 holds credit
    foreach (others[stretch])
      if (others[stretch] > 1)
        fail($sformatf("port 1 held a budget of 40 bursts from %.0f ns, but %0d grants went to ports without credit before it was used",
                       starts[stretch], others[stretch]));
  endtask

  // CAS latency changes under streamed reads with a refresh interval of 1 us, timed so that the
  // refresh debt reaches the limit of eight around the barrier. Once PRECHARGE ALL has gone out the
  // barrier runs to its end, so no REF may come between PRECHARGE ALL and MRS, and a forced window
  // right after the barrier shows the debt reached the limit inside it.
  task automatic check_barrier_at_refresh_limit();
    timing_t     cl2 = TIMING_DEFAULT;
    timing_t     cl3 = TIMING_DEFAULT;
    logic [63:0] refresh_fast = {48'b0, 4'd8, 12'd100};
    logic [63:0] refresh_default = {48'b0, 4'd8, 12'd750};
    realtime     idle_refreshes [$];
    realtime     tick;
    realtime     last_refresh;
    realtime     limit;
    realtime     pushed;
    realtime     aim = -2_650.0;
    realtime     miss;
    int          in_row;
    int          hits = 0;
    int          attempts = 0;

    // tRP and tMRD of 15 stretch the barrier after PRECHARGE ALL to 31 clocks
    cl2.cl = 2;
    cl2.rp = 15;
    cl2.mrd = 15;
    cl3.rp = 15;
    cl3.mrd = 15;
    drain("traffic before the refresh limit checks", 100_000);
    configure_timing(TIMING_DEFAULT, refresh_fast, 1'b1, "a refresh interval of 1 us");
    u_phy.u_sdram.restart_contract_refresh(1000.0, 8);

    // The idle controller refreshes at every tick of the refresh timer, which runs on unchanged
    // from here, so the idle REFs give the phase of every later tick
    command_names.delete();
    command_falls.delete();
    command_times.delete();
    command_logging = 1'b1;
    #3_500;
    command_logging = 1'b0;
    foreach (command_names[index])
      if (command_names[index] == "REF")
        idle_refreshes.push_back(command_times[index]);
    if (idle_refreshes.size() < 3 || idle_refreshes[$] - idle_refreshes[$ - 1] < 990.0 ||
        idle_refreshes[$] - idle_refreshes[$ - 1] > 1_010.0) begin
      fail($sformatf("%0d REFs 1 us apart from the idle controller in 3.5 us, the refresh timer phase is unknown",
                     idle_refreshes.size()));
      return;
    end
    tick = idle_refreshes[$];

    // The lead from the push to PRECHARGE ALL varies by a microsecond with the traffic and the
    // credit period, so every attempt re-aims from the miss of the one before until one lands in
    // the barrier
    start_streams();
    while (attempts < 12 || hits == 0 && attempts < 48) begin
      int first;
      int precharge = -1;
      int mode_set = -1;

      // Wait for the end of a forced window. The debt is zero after its last REF and reaches the
      // limit at the eighth tick after it.
      expect_within("a forced refresh window", 20_000);
      while (u_phy.u_sdram.refreshes_in_row < 2)
        #10;
      in_row = 0;
      while (u_phy.u_sdram.refreshes_in_row != 0) begin
        if (u_phy.u_sdram.refreshes_in_row != in_row)
          last_refresh = $realtime;
        in_row = u_phy.u_sdram.refreshes_in_row;
        #10;
      end
      done_waiting();
      limit = tick + $ceil((last_refresh - tick) / 1_000.0) * 1_000.0 + 7_000.0;

      // PRECHARGE ALL is aimed 150 ns ahead of the limit, so the debt reaches it between
      // PRECHARGE ALL and the end of tMRD. A small dither keeps the re-aim from settling on a miss.
      command_names.delete();
      command_falls.delete();
      command_times.delete();
      command_logging = 1'b1;
      if (limit + aim + 70.0 * (attempts % 3 - 1) > $realtime)
        #(limit + aim + 70.0 * (attempts % 3 - 1) - $realtime);
      pushed = $realtime;
      first = command_names.size();
      configure_timing(attempts % 2 == 0 ? cl2 : cl3, refresh_fast, 1'b0,
                       $sformatf("CAS latency %0d pushed %.0f ns ahead of the refresh limit", attempts % 2 == 0 ? 2 : 3,
                                 limit - $realtime));
      #1_000;
      command_logging = 1'b0;
      attempts++;
      for (int index = first; index < command_names.size(); index++) begin
        if (command_names[index] == "PREA" && precharge < 0)
          precharge = index;
        if (command_names[index] == "MRS" && precharge >= 0 && mode_set < 0)
          mode_set = index;
      end
      if (precharge < 0 || mode_set < 0) begin
        fail("a CAS latency change gave no PRECHARGE ALL and MRS");
        break;
      end
      for (int index = precharge + 1; index < mode_set; index++)
        fail($sformatf("%s between the PRECHARGE ALL and the MRS of a configuration barrier", command_names[index]));
      $display("[%0t] PRECHARGE ALL %.0f ns after the push, %.0f ns from the refresh limit", $time,
               command_times[precharge] - pushed, command_times[precharge] - limit);
      if (mode_set + 1 < command_names.size() && command_names[mode_set + 1] == "REF" &&
          command_falls[mode_set + 1] - command_falls[mode_set] <= 20) begin
        hits++;
        $display("[%0t] forced refresh %0d memory clocks after the MRS of the barrier", $time,
                 command_falls[mode_set + 1] - command_falls[mode_set]);
        continue;
      end

      // A barrier that waited for a forced window lost its time to the window as well, so the
      // next push comes a little earlier than needed
      miss = command_times[precharge] - (limit - 150.0);
      aim -= 0.6 * (miss > 1_500.0 ? 1_500.0 : miss < -1_500.0 ? -1_500.0 : miss);
      if (aim < -6_000.0 || aim > -500.0)
        aim = -2_650.0;
    end
    stop_streams();
    $display("[%0t] %0d of %0d CAS latency changes met the refresh limit inside the barrier", $time, hits, attempts);
    if (hits == 0)
      fail("no CAS latency change met the refresh limit inside its barrier");
    drain("the refresh limit checks", 100_000);
    configure_timing(TIMING_DEFAULT, refresh_default, 1'b1, "the default refresh interval");
    u_phy.u_sdram.restart_contract_refresh(7500.0, 8);
  endtask

  // Core reset a few core clocks after the ports reopen from a memory reset, while the
  // configuration replay waits in the command FIFO for the DRAM initialization. The core's own
  // replay then carries the reset values, so the DRAM must come up with CAS latency 3.
  task automatic core_reset_during_replay();
    timing_t cl2 = TIMING_DEFAULT;
    cl2.cl = 2;
    configure_timing(cl2, {48'b0, 4'd8, 12'd750}, 1'b0, "CAS latency 2 ahead of a memory reset");
    run_traffic(3_000);
    `EACH_PORT(auto_traffic = 1'b0)
    u_phy.u_sdram.contract = slower_of(cl2, TIMING_DEFAULT);
    u_phy.u_sdram.contract_exact = 1'b0;
    pulse_memory_reset();
    expect_within("the ports to reopen after the memory reset", 20_000);
    while (!p0_req_ready)
      #0.5;
    done_waiting();
    #(3 * core_period);
    if (u_phy.u_sdram.initialized())
      fail("the DRAM was initialized before the replay could wait for it");
    $display("[%0t] core reset with the configuration replay in the command FIFO", $time);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    dropped_bursts.delete();
    run_traffic(2_000);
    wait_initialized("DRAM initialization after the memory and core resets", 150_000);
    drain("traffic across the replay", 100_000);
    if (u_phy.u_sdram.cas_latency != TIMING_DEFAULT.cl)
      fail($sformatf("the DRAM came up with CAS latency %0d after a core reset during the replay, the reset value is %0d",
                     u_phy.u_sdram.cas_latency, TIMING_DEFAULT.cl));
    u_phy.u_sdram.contract = TIMING_DEFAULT;
    u_phy.u_sdram.contract_exact = 1'b1;
    write_reference_data();
    read_reference_data();
  endtask

  // CFG0 with tWR 0 and every other field at its default, then one 32-byte write on an idle DRAM.
  // A field of 0 acts as 1, so the PRE may come no earlier than WR + 8. One clock of tWR is shorter
  // than the part's 15 ns, so the model's datasheet tWR rule is expected to fire and no other.
  task automatic check_write_recovery_of_zero();
    timing_t     no_recovery = TIMING_DEFAULT;
    logic [31:0] address = 32'h0109_0060;
    longint      write_fall;
    realtime     write_edge;
    realtime     response_time;
    int          done;

    no_recovery.wr = 0;
    drain("traffic before the write with tWR 0", 100_000);
    configure_timing(no_recovery, {48'b0, 4'd8, 12'd750}, 1'b0, "tWR 0");
    #2_000;
    forget_rules();
    stop_on_error = 0;
    done = u_port1.completed_requests;
    u_port1.ready_percent = 100;
    u_port1.push_write(address, 2'd1);
    wait_phy_command(4'b0100, "the WR of the write with tWR 0", 5_000);
    write_fall = phy_watch_fall;
    write_edge = phy_rise_time;
    wait_phy_command(4'b0010, "the PRE after the write with tWR 0", 1_000);
    if (phy_ba != address[6:5] || phy_addr[10])
      fail($sformatf("PRE of bank %0d with A10 %b after the write to bank %0d", phy_ba, phy_addr[10], address[6:5]));
    $display("[%0t] tWR 0: PRE %0d memory clocks after the WR", $time, phy_watch_fall - write_fall);
    if (phy_watch_fall - write_fall < 8)
      fail($sformatf("PRE %0d memory clocks after the WR with tWR 0, which acts as 1, so the PRE is due at WR + 8",
                     phy_watch_fall - write_fall));

    expect_within("the response to the write with tWR 0", 5_000);
    while (!p1_rsp_valid)
      #0.5;
    response_time = $realtime;
    while (u_port1.completed_requests == done)
      #10;
    done_waiting();
    if (response_time < write_edge + 8 * mem_period)
      fail($sformatf("write with tWR 0 answered %.1f ns after its WR, before WR + 8 memory clocks",
                     response_time - write_edge));
    stop_on_error = 1;
    for (int index = 0; index < fired_rules.size(); index++)
      if (fired_rules[index] != "tWR")
        fail($sformatf("model check %s fired on the write with tWR 0", fired_rules[index]));
    forget_rules();
    configure_timing(TIMING_DEFAULT, {48'b0, 4'd8, 12'd750}, 1'b0, "tWR back at its default");
  endtask

  task automatic run_config();
    timing_t cl2 = TIMING_DEFAULT;
    timing_t slow;
    timing_t long_cycle;
    logic [63:0] refresh_default = {48'b0, 4'd8, 12'd750};
    logic [63:0] refresh_short = {48'b0, 4'd4, 12'd400};
    logic [63:0] words [4];
    logic [7:0]  strobes [4];
    longint      mode_sets;
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    `EACH_PORT(ready_percent = 85)
    core_reset_during_replay();
    mode_sets = u_phy.u_sdram.mode_set_count;
    `EACH_PORT(ready_percent = 85)
    queue_on_one_bank(2'd0, 13'h40, "default timing");
    u_port1.auto_traffic = 1'b1;
    u_port2.auto_traffic = 1'b1;
    u_port3.auto_traffic = 1'b1;
    repeat (40)
      u_port0.push_random_request();
    #10_000;

    cl2.cl = 2;
    configure_timing(cl2, refresh_default, 1'b0, "CAS latency 2");
    repeat (40)
      u_port0.push_random_request();
    #10_000;

    // tRC above tRAS + tRP and above the read's RD + 8 + tRP, so ACT waits for tRC
    slow = '{rcd: 3, rp: 3, ras: 6, rc: 15, rrd: 3, wr: 3, rfc: 8, mrd: 3, cl: 2};
    configure_timing(slow, refresh_default, 1'b0, "slower timing");
    queue_on_one_bank(2'd1, 13'h50, "tRC 15");
    u_port1.auto_traffic = 1'b1;
    u_port2.auto_traffic = 1'b1;
    u_port3.auto_traffic = 1'b1;
    #5_000;

    long_cycle = '{rcd: 2, rp: 2, ras: 5, rc: 14, rrd: 2, wr: 2, rfc: 7, mrd: 2, cl: 2};
    configure_timing(long_cycle, refresh_default, 1'b0, "tRC 14");
    queue_on_one_bank(2'd2, 13'h60, "tRC 14");
    u_port1.auto_traffic = 1'b1;
    u_port2.auto_traffic = 1'b1;
    u_port3.auto_traffic = 1'b1;
    repeat (40)
      u_port0.push_random_request();
    #10_000;

    // refresh window and credits in one packet of all four registers, CFG0 left alone
    words = '{64'h0, refresh_short, 64'd256, 64'h0408_1020};
    strobes = '{8'h00, 8'hFF, 8'h03, 8'h0F};
    write_config(32'h8000_0000, 2'd1, words, strobes, "the refresh and credit packet");
    u_phy.u_sdram.restart_contract_refresh(4000.0, 4);
    repeat (40)
      u_port0.push_random_request();
    #15_000;

    configure_timing(TIMING_DEFAULT, refresh_default, 1'b1, "default timing and CAS latency 3");
    u_phy.u_sdram.restart_contract_refresh(7500.0, 8);
    repeat (40)
      u_port0.push_random_request();
    #10_000;
    if (u_phy.u_sdram.mode_set_count != mode_sets + 2)
      fail($sformatf("%0d mode register sets after initialization, the two CAS latency changes need one each",
                     u_phy.u_sdram.mode_set_count - mode_sets));
    check_write_recovery_of_zero();
    check_barrier_at_refresh_limit();
    check_credits();
    finish_run();
  endtask

  // Known data in each port's own area, away from the random traffic
  task automatic write_reference_data();
    for (int number = 0; number < 4; number++) begin
      u_port0.push_write(32'h0002_0000 + 128 * number, 2'd3);
      u_port1.push_write(32'h0102_0000 + 128 * number, 2'd3);
      u_port2.push_write(32'h0202_0000 + 128 * number, 2'd3);
      u_port3.push_write(32'h0302_0000 + 128 * number, 2'd3);
    end
    drain("the reference data", 200_000);
  endtask

  task automatic read_reference_data();
    for (int number = 0; number < 4; number++) begin
      u_port0.push_read(32'h0002_0000 + 128 * number, 2'd3);
      u_port1.push_read(32'h0102_0000 + 128 * number, 2'd3);
      u_port2.push_read(32'h0202_0000 + 128 * number, 2'd3);
      u_port3.push_read(32'h0302_0000 + 128 * number, 2'd3);
    end
    drain("the reference data read back", 300_000);
  endtask

  // Each burst of a write that a core reset dropped is in the DRAM completely or not at all, and a
  // write dropped before its last beat is not there at all. Bytes that two dropped writes share are
  // not judged. Afterwards the expected image takes what the DRAM holds.
  function automatic void check_dropped_bursts();
    int coverage [int unsigned];
    foreach (dropped_bursts[index])
      for (int offset = 0; offset < 32; offset++)
        if (dropped_bursts[index].strobes[offset]) begin
          int unsigned address = dropped_bursts[index].block + offset;
          coverage[address] = coverage.exists(address) ? coverage[address] + 1 : 1;
        end

    foreach (dropped_bursts[index]) begin
      dropped_burst_t burst = dropped_bursts[index];
      int written = 0;
      int kept = 0;
      for (int offset = 0; offset < 32; offset++) begin
        int unsigned address = burst.block + offset;
        logic [7:0] value = dram_read_byte(address);
        if (!burst.strobes[offset])
          continue;
        if (coverage[address] == 1 && !burst.previous[offset][8] && burst.previous[offset][7:0] != burst.written[offset]) begin
          if (value == burst.written[offset])
            written++;
          else if (value == burst.previous[offset][7:0])
            kept++;
          else
            fail($sformatf("byte 0x%h of a write dropped by the core reset holds 0x%h, neither the old 0x%h nor the new 0x%h",
                           address, value, burst.previous[offset][7:0], burst.written[offset]));
        end
        shadow_write(address, value);
      end
      if (written > 0 && kept > 0)
        fail($sformatf("the burst at 0x%h of a write dropped by the core reset was written in part, %0d bytes new and %0d old",
                       burst.block, written, kept));
      if (written > 0 && !burst.may_be_written)
        fail($sformatf("a write dropped by the core reset before its last beat reached the DRAM at 0x%h", burst.block));
    end
    $display("[%0t] %0d bursts of dropped writes checked", $time, dropped_bursts.size());
    dropped_bursts.delete();
  endfunction

  function automatic int completed_total();
    return u_port0.completed_requests + u_port1.completed_requests + u_port2.completed_requests + u_port3.completed_requests;
  endfunction

  task automatic wait_acceptance(int port);
    int accepted = accepted_on(port);
    expect_within($sformatf("a request on port %0d to time a reset from", port), 50_000);
    while (accepted_on(port) == accepted)
      #0.5;
    done_waiting();
  endtask

  // A core reset at the minimum length with accesses offered in the first clock after it
  task automatic core_reset_with_first_access();
    int done [4];
    done = '{u_port0.completed_requests, u_port1.completed_requests, u_port2.completed_requests, u_port3.completed_requests};
    `EACH_PORT(auto_traffic = 1'b0)
    rst_core_n = 1'b0;
    #1;
    u_port0.push_read(32'h0002_0000, 2'd3);
    u_port1.push_write(32'h0102_0000, 2'd2);
    u_port2.push_read(32'h0202_0040, 2'd1);
    u_port3.push_write(32'h0302_0010, 2'd0, 0, 1'b1);
    #(RESET_NS - 1.0);
    rst_core_n = 1'b1;
    expect_within("the first accesses after the core reset", 100_000);
    while (u_port0.completed_requests == done[0] || u_port1.completed_requests == done[1] ||
           u_port2.completed_requests == done[2] || u_port3.completed_requests == done[3])
      #100;
    done_waiting();
    check_dropped_bursts();
  endtask

  // Resets are stepped through each clock of a pointer transfer, from the acceptance of a request
  // through the FIFO push and the pointer's synchronizer, at a new phase of both clocks each time
  function automatic real step_offset(int step);
    return step * (core_period * 1.13 + 0.71) + 0.37;
  endfunction

  // Core resets swept in steps of 0.8 ns across the command FIFO crossing of a 128-byte request on
  // port 1, each followed by a 32-byte request of the same kind on that port. The first burst
  // enters the scheduler 55 to 66 ns after the last beat, and a reset seen in the memory clock
  // before that edge must not let the burst move a pointer of the restarted link. A stale write
  // pointer hangs the port, and a stale read pointer answers the next read from an old slot.
  task automatic core_resets_in_crossing(bit write);
    string kind = write ? "write" : "read";
    for (int step = 0; step < 44; step++) begin
      logic [31:0] address = (write ? 32'h010A_0000 : 32'h010C_0000) + 256 * step;
      real         delay = 35.0 + 0.8 * step;
      realtime     beat_time;
      int          done;

      drain({"port 1 to empty before a core reset in the crossing of a ", kind}, 50_000);
      beat_time = u_port1.last_beat_time;
      if (write)
        u_port1.push_write(address, 2'd3);
      else
        u_port1.push_read(address, 2'd3);
      expect_within({"the last beat of a 128-byte ", kind, " on port 1"}, 20_000);
      while (u_port1.last_beat_time == beat_time)
        #0.5;
      done_waiting();
      #(u_port1.last_beat_time + delay - $realtime);
      $display("[%0t] core reset %.1f ns after the last beat of a 128-byte %s", $time, delay, kind);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;

      done = u_port1.completed_requests;
      if (write)
        u_port1.push_write(address + 128, 2'd1);
      else
        u_port1.push_read(address + 128, 2'd1);
      expect_within($sformatf("the %s on port 1 after a core reset %.1f ns into the crossing", kind, delay), 20_000);
      while (u_port1.completed_requests == done)
        #10;
      done_waiting();
      check_dropped_bursts();
    end
  endtask

  // Core resets in steps of 2 ns across the command FIFO crossing of a CFG0 entry with CL 2, tRP 15
  // and tMRD 15, with the memory root on clk_safe. The scheduler takes the entry about 85 to 105 ns
  // after the packet's last beat, and resets from about 44 to 60 ns after it are seen at that edge. A
  // memory link that left DRN there would run again before the barrier ended, and the barrier's
  // last pop would take the replayed CFG0 without loading it, so the DRAM would keep CL 2 and the
  // scheduler tRP 15.
  task automatic core_resets_in_config_crossing();
    timing_t     cl2 = TIMING_DEFAULT;
    logic [63:0] words [4];
    logic [7:0]  strobes [4];

    cl2.cl = 2;
    cl2.rp = 15;
    cl2.mrd = 15;
    words = '{timing_word(cl2), 64'h0, 64'h0, 64'h0};
    strobes = '{8'hFF, 8'h00, 8'h00, 8'h00};
    drain("traffic before the core resets in the crossing of a configuration entry", 100_000);
    safe_sel_mem = 1'b1;
    expect_within("the memory root on clk_safe", 20_000);
    while (!safe_active_mem)
      #10;
    done_waiting();

    for (int step = 0; step < 26; step++) begin
      logic [31:0] address = 32'h010E_0000 + 32'(step) * 32'h2000;
      real         delay = 30.0 + 2.0 * step;
      realtime     beat_time = u_port0.last_beat_time;
      int          done;

      u_phy.u_sdram.contract = slower_of(TIMING_DEFAULT, cl2);
      u_phy.u_sdram.contract_exact = 1'b0;
      push_config(32'h8000_0000, 2'd0, words, strobes);
      expect_within("the last beat of a packet with CAS latency 2", 20_000);
      while (u_port0.last_beat_time == beat_time)
        #0.5;
      done_waiting();
      #(u_port0.last_beat_time + delay - $realtime);
      $display("[%0t] core reset %.1f ns after the last beat of a packet with CAS latency 2", $time, delay);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;

      // The read is granted after the replay, so it completes only once the replay has been applied
      done = u_port1.completed_requests;
      u_port1.push_read(address, 2'd1);
      expect_within($sformatf("a read after a core reset %.1f ns behind a packet with CAS latency 2", delay), 20_000);
      while (u_port1.completed_requests == done)
        #10;
      done_waiting();
      if (u_phy.u_sdram.cas_latency != TIMING_DEFAULT.cl)
        fail($sformatf("the DRAM holds CAS latency %0d after a core reset %.1f ns behind a packet with CAS latency 2, the reset value is %0d",
                       u_phy.u_sdram.cas_latency, delay, TIMING_DEFAULT.cl));

      // write and read of one burst, the read's ACT due tRP after the PRE
      u_phy.u_sdram.contract = TIMING_DEFAULT;
      u_phy.u_sdram.contract_exact = 1'b1;
      u_phy.u_sdram.follow_queue(1'b1);
      done = u_port1.completed_requests;
      u_port1.push_write(address + 32, 2'd1);
      u_port1.push_read(address + 32, 2'd1);
      expect_within($sformatf("a write and read after a core reset %.1f ns behind a packet with CAS latency 2", delay),
                    20_000);
      while (u_port1.completed_requests < done + 2)
        #10;
      done_waiting();
      u_phy.u_sdram.follow_queue(1'b0);
    end

    safe_sel_mem = 1'b0;
    expect_within("the memory root back on the fast source", 20_000);
    while (safe_active_mem)
      #10;
    done_waiting();
  endtask

  task automatic run_core_reset();
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    `EACH_PORT(ready_percent = 80)
    write_reference_data();
    for (int step = 0; step < 8; step++) begin
      run_traffic(4_000 + random_below(4_000));
      wait_acceptance(step % 4);
      #(step_offset(step));
      $display("[%0t] core reset, %.2f ns after an acceptance on port %0d", $time, step_offset(step), step % 4);
      core_reset_with_first_access();
    end

    // Core resets at each step of the link handshake and of the reopening after the one before.
    // A dropped write is judged once the burst on the bus has finished and before the ports reopen.
    `EACH_PORT(ready_percent = 90)
    for (int step = 0; step < 16; step++) begin
      real pause = 17.3 + 97.1 * step;
      `EACH_PORT(auto_traffic = 1'b1)
      $display("[%0t] core reset %.1f ns after the last one ended", $time, pause);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      if (pause > 300.0) begin
        #300;
        check_dropped_bursts();
        #(pause - 300.0);
      end else begin
        #(pause);
      end
    end
    expect_within("the ports to reopen after the core resets", 20_000);
    while (!p0_req_ready)
      #100;
    done_waiting();
    #300;
    check_dropped_bursts();
    core_resets_in_crossing(1'b1);
    core_resets_in_crossing(1'b0);
    core_resets_in_config_crossing();

    run_traffic(10_000);
    drain("traffic after the core resets", 100_000);
    read_reference_data();
    finish_run();
  endtask

  function automatic int reset_errors_on(int port);
    case (port)
      0: return u_port0.reset_error_beats;
      1: return u_port1.reset_error_beats;
      2: return u_port2.reset_error_beats;
      default: return u_port3.reset_error_beats;
    endcase
  endfunction

  function automatic bit stalled_in_write(bit in_write, int gap_left);
    return in_write && gap_left >= 100;
  endfunction

  // Port 3 holds its responses while QUEUE_DEPTH + 6 writes of 128 bytes are offered, and lets them
  // go 20 us later. Slots free as writes complete, so about (QUEUE_DEPTH + 2) x 4 slots complete
  // behind the held responses, more than 64 from a depth of 14 on. With a memory reset just before
  // the release, every write that was complete in the DRAM must still be answered without error.
  task automatic writes_behind_held_responses(bit memory_reset);
    logic [31:0] base = memory_reset ? 32'h0309_0000 : 32'h0308_0000;
    int          accepted;
    int          done;
    int          taken;
    int          framed = 0;
    int          complete = 0;

    drain("traffic before the writes behind held responses", 100_000);
    accepted = u_port3.accepted_requests;
    done = u_port3.completed_requests;
    u_port3.ready_percent = 100;
    u_port3.hold_response = 1'b1;
    for (int number = 0; number < QUEUE_DEPTH + 6; number++)
      u_port3.push_write(base + 128 * number, 2'd3);
    #20_000;
    taken = u_port3.accepted_requests - accepted;

    if (memory_reset) begin
      pulse_memory_reset();
      foreach (u_port3.outstanding[index]) begin
        framed += u_port3.outstanding[index].framed;
        complete += u_port3.outstanding[index].complete_at_reset;
      end
      $display("[%0t] memory reset with %0d of %0d writes taken on port 3, %0d complete in the DRAM, responses held",
               $time, taken, QUEUE_DEPTH + 6, complete);
      if (complete != framed)
        fail($sformatf("%0d of the %0d writes taken whole on port 3 were complete in the DRAM 20 us after they were offered",
                       complete, framed));
    end else begin
      $display("[%0t] %0d of %0d writes taken on port 3 with its responses held", $time, taken, QUEUE_DEPTH + 6);
    end

    u_port3.hold_response = 1'b0;
    expect_within($sformatf("the responses to %0d writes taken on port 3 while its responses were held", taken), 20_000);
    while (u_port3.completed_requests - done < taken)
      #10;
    done_waiting();
    if (memory_reset)
      wait_initialized("DRAM initialization after the writes behind held responses", 150_000);
    drain("the writes behind held responses", 50_000);
  endtask

  // Memory resets at several points of the core clock, each while a port offers a beat with ready
  // high, so that a ready cleared between edges would show
  task automatic memory_resets_between_core_edges();
    real before_edge [5] = '{1.5, 0.6, 3.1, 4.6, 6.2};
    `EACH_PORT(ready_percent = 100)
    foreach (before_edge[step]) begin
      `EACH_PORT(auto_traffic = 1'b1)
      expect_within("a beat offered while ready is high", 20_000);
      do begin
        @(posedge clk_core_src);
        #(core_period - before_edge[step]);
      end while (!(p0_req_valid && p0_req_ready || p1_req_valid && p1_req_ready || p2_req_valid && p2_req_ready ||
                   p3_req_valid && p3_req_ready));
      done_waiting();
      $display("[%0t] memory reset %.1f ns before a core edge, valid %b%b%b%b, ready %b%b%b%b", $time, before_edge[step],
               p0_req_valid, p1_req_valid, p2_req_valid, p3_req_valid, p0_req_ready, p1_req_ready, p2_req_ready,
               p3_req_ready);
      pulse_memory_reset();
    end
  endtask

  task automatic run_memory_reset();
    int error_beats [4];
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    writes_behind_held_responses(1'b0);
    writes_behind_held_responses(1'b1);
    `EACH_PORT(ready_percent = 80)

    // one reset in each beat of a write burst, the WR clock counted as beat 0
    for (int beat = 0; beat < 8; beat++) begin
      run_traffic(3_000 + random_below(3_000));
      wait_phy_command(4'b0100, "a WR to land a memory reset in", 50_000);
      wait_phy_falls(beat);
      #1.13;
      $display("[%0t] memory reset in beat %0d of a write burst", $time, beat);
      pulse_memory_reset();
      wait_initialized("DRAM initialization after a memory reset", 150_000);
    end

    // one at the largest refresh debt, just after the first REF of a forced window. Reads streamed
    // on every port keep the command FIFO busy, so the controller postpones every refresh it can.
    `EACH_PORT(auto_traffic = 1'b0)
    `EACH_PORT(ready_percent = 100)
    u_port0.stream_address = 32'h0004_0000;
    u_port1.stream_address = 32'h0104_0000;
    u_port2.stream_address = 32'h0204_0000;
    u_port3.stream_address = 32'h0304_0000;
    `EACH_PORT(stream_reads = 1'b1)
    `EACH_PORT(auto_traffic = 1'b1)
    expect_within("a refresh debt of seven", 120_000);
    while (u_phy.u_sdram.refresh_debt < 7)
      #100;
    done_waiting();
    wait_phy_command(4'b0001, "a forced refresh", 20_000);
    wait_phy_falls(1);
    #1.13;
    $display("[%0t] memory reset after the first REF of a forced window", $time);
    pulse_memory_reset();
    `EACH_PORT(stream_reads = 1'b0)
    `EACH_PORT(ready_percent = 80)
    wait_initialized("DRAM initialization after a memory reset", 150_000);

    // a read cut while its response is held on port 0, and a write cut between its beats on each
    // of the other ports. A write's error response must wait for its remaining beats.
    run_traffic(3_000);
    `EACH_PORT(auto_traffic = 1'b0)
    expect_within("every port to empty", 100_000);
    while (!all_drained())
      #100;
    done_waiting();
    for (int port = 0; port < 4; port++)
      error_beats[port] = reset_errors_on(port);
    u_port0.push_read(32'h0002_0000, 2'd3);
    u_port0.hold_next_offer = 1'b1;
    expect_within("the read response to hold", 50_000);
    while (!u_port0.offer_held)
      #10;
    done_waiting();
    u_port1.push_write(32'h0102_0080, 2'd2, 0, 1'b0, 3, 255);
    u_port2.push_write(32'h0202_0080, 2'd3, 0, 1'b0, 6, 255);
    u_port3.push_write(32'h0302_0080, 2'd1, 0, 1'b1, 2, 255);
    expect_within("the writes to stall between their beats", 50_000);
    while (!stalled_in_write(u_port1.frame_state == u_port1.WRITE_DATA, u_port1.gap_left) ||
           !stalled_in_write(u_port2.frame_state == u_port2.WRITE_DATA, u_port2.gap_left) ||
           !stalled_in_write(u_port3.frame_state == u_port3.WRITE_DATA, u_port3.gap_left))
      #10;
    done_waiting();
    $display("[%0t] memory reset with a read response held and writes between beats", $time);
    pulse_memory_reset();
    #2_000;
    u_port0.hold_response = 1'b0;
    u_port0.offer_held = 1'b0;
    wait_initialized("DRAM initialization after a memory reset", 150_000);
    drain("the cut requests", 100_000);
    for (int port = 0; port < 4; port++)
      if (reset_errors_on(port) == error_beats[port])
        fail($sformatf("the request of port %0d cut by the memory reset got no error beat", port));

    // Writes complete in the DRAM but not yet answered, queued behind a held read response on every
    // port. They must be answered without error after the memory reset.
    `EACH_PORT(ready_percent = 100)
    `EACH_PORT(hold_next_offer = 1'b1)
    u_port0.push_read(32'h0002_0000, 2'd1);
    u_port1.push_read(32'h0102_0000, 2'd1);
    u_port2.push_read(32'h0202_0000, 2'd1);
    u_port3.push_read(32'h0302_0000, 2'd1);
    expect_within("a read response to hold on every port", 50_000);
    while (!u_port0.offer_held || !u_port1.offer_held || !u_port2.offer_held || !u_port3.offer_held)
      #10;
    done_waiting();
    for (int number = 0; number < 2; number++) begin
      u_port0.push_write(32'h0002_0400 + 64 * number, 2'd2);
      u_port1.push_write(32'h0102_0400 + 64 * number, 2'd2);
      u_port2.push_write(32'h0202_0400 + 64 * number, 2'd2);
      u_port3.push_write(32'h0302_0400 + 64 * number, 2'd2);
    end
    #3_000;
    $display("[%0t] memory reset with complete writes behind held read responses", $time);
    pulse_memory_reset();
    #2_000;
    `EACH_PORT(hold_response = 1'b0)
    `EACH_PORT(offer_held = 1'b0)

    memory_resets_between_core_edges();

    // Memory resets at each step of the link handshake, from the release of the one before until
    // after the ports have reopened and taken new requests
    `EACH_PORT(ready_percent = 90)
    for (int step = 0; step < 24; step++) begin
      run_traffic(13.7 + 23.3 * step);
      $display("[%0t] memory reset %.1f ns after the last one ended", $time, 13.7 + 23.3 * step);
      pulse_memory_reset();
    end

    // A write without an enabled byte leaves nothing in the DRAM, so the DRAM cannot show it
    // complete. One is cut here by a memory reset while the DRAM is still being initialized.
    `EACH_PORT(auto_traffic = 1'b0)
    expect_within("port 1 to reopen and send its queued beats", 20_000);
    while (!p1_req_ready || u_port1.send_queue.size() != 0 || u_port1.loaded || u_port1.presenting)
      #10;
    done_waiting();
    u_port1.push_write(32'h0102_0800, 2'd0, 0, 1'b0, -1, 0, 8'h00);
    expect_within("the write without enabled bytes to be taken", 5_000);
    while (u_port1.send_queue.size() != 0 || u_port1.loaded || u_port1.presenting)
      #10;
    done_waiting();
    #20;
    $display("[%0t] memory reset with a write without enabled bytes taken", $time);
    pulse_memory_reset();
    wait_initialized("DRAM initialization after the memory resets in the handshake", 150_000);

    run_traffic(5_000);
    drain("traffic after the memory resets", 100_000);
    write_reference_data();
    read_reference_data();
    memory_resets_close();
    finish_run();
  endtask

  // Memory reset, then a core reset of the minimum length a few core clocks after the ports have
  // reopened with the replay pushed, while the memory root switches source. The memory side must
  // see the core reset although its clock is stopped.
  task automatic core_reset_in_memory_switch();
    int in_switch = 0;
    for (int step = 0; step < 4; step++) begin
      string target = "the fast source";
      run_traffic(2_000);
      `EACH_PORT(auto_traffic = 1'b0)
      pulse_memory_reset();
      expect_within("the ports to reopen after the memory reset", 20_000);
      while (!p0_req_ready)
        #0.5;
      done_waiting();
      safe_sel_mem = !safe_sel_mem;
      if (safe_sel_mem)
        target = "clk_safe";
      #(2.3 + 9.0 * step);
      if (safe_active_mem != safe_sel_mem)
        in_switch++;
      $display("[%0t] core reset with the memory root on its way to %s", $time, target);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      dropped_bursts.delete();
      expect_within("the switch of the memory root", 20_000);
      while (safe_active_mem != safe_sel_mem)
        #10;
      done_waiting();
      run_traffic(2_000);
      wait_initialized("DRAM initialization after the memory reset and the switch", 300_000);
    end
    if (in_switch == 0)
      fail("no core reset came while the memory root was switching");
    if (safe_sel_mem) begin
      safe_sel_mem = 1'b0;
      expect_within("the memory root back on the fast source", 20_000);
      while (safe_active_mem)
        #10;
      done_waiting();
    end
  endtask

  // Both resets together, and overlapping with either one first
  task automatic run_both_resets();
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    `EACH_PORT(ready_percent = 75)
    for (int step = 0; step < 6; step++) begin
      real stagger = 13.37 + 4.1 * step;
      run_traffic(3_000 + random_below(5_000));
      wait_acceptance(step % 4);
      #(step_offset(step));
      `EACH_PORT(auto_traffic = 1'b0)
      case (step % 3)
        0: begin
          $display("[%0t] both resets together", $time);
          rst_core_n = 1'b0;
          rst_mem_n = 1'b0;
          #(RESET_NS);
          rst_core_n = 1'b1;
          rst_mem_n = 1'b1;
        end
        1: begin
          $display("[%0t] core reset, memory reset %.2f ns later", $time, stagger);
          rst_core_n = 1'b0;
          #(stagger);
          rst_mem_n = 1'b0;
          #(RESET_NS - stagger);
          rst_core_n = 1'b1;
          #(stagger);
          rst_mem_n = 1'b1;
        end
        default: begin
          $display("[%0t] memory reset, core reset %.2f ns later", $time, stagger);
          rst_mem_n = 1'b0;
          #(stagger);
          rst_core_n = 1'b0;
          #(RESET_NS - stagger);
          rst_mem_n = 1'b1;
          #(stagger);
          rst_core_n = 1'b1;
        end
      endcase
      dropped_bursts.delete();
      wait_initialized("DRAM initialization after both resets", 150_000);
    end
    core_reset_in_memory_switch();
    run_traffic(10_000);
    drain("traffic after the resets", 100_000);
    write_reference_data();
    read_reference_data();
    link_restart_margin();
    finish_run();
  endtask

  task automatic run_safe();
    safe_sel_core = 1'b1;
    safe_sel_mem = 1'b1;
    power_on();
    expect_within("safe_active_core and safe_active_mem after the power-on reset", 10_000);
    while (!safe_active_core || !safe_active_mem)
      #10;
    done_waiting();
    measure_period(1'b0, safe_period);
    measure_period(1'b1, safe_period);
    wait_initialized("DRAM initialization in safe mode", 300_000);
    `EACH_PORT(ready_percent = 80)
    write_reference_data();
    run_traffic(20_000);
    $display("[%0t] core reset in safe mode", $time);
    core_reset_with_first_access();
    run_traffic(20_000);
    drain("traffic after the core reset", 100_000);
    read_reference_data();
    finish_run();
  endtask

  // Switches under traffic. Going to clk_safe, one port holds an offered response beat with
  // rsp_ready low for 60 core clocks after the select rises, so the core must wait for it.
  task automatic switch_roots(bit core, bit memory, bit safe, int hold_port);
    real   started;
    string roots = "memory root";
    string source = "the fast source";
    if (safe)
      source = "clk_safe";
    if (core && memory)
      roots = "core and memory roots";
    else if (core)
      roots = "core root";
    if (safe && core) begin
      case (hold_port)
        0: u_port0.hold_next_offer = 1'b1;
        1: u_port1.hold_next_offer = 1'b1;
        2: u_port2.hold_next_offer = 1'b1;
        default: u_port3.hold_next_offer = 1'b1;
      endcase
      expect_within("a response beat to hold across the switch", 20_000);
      while (!(u_port0.offer_held || u_port1.offer_held || u_port2.offer_held || u_port3.offer_held))
        #10;
      done_waiting();
    end
    started = $realtime;
    if (core)
      safe_sel_core = safe;
    #3.3;
    if (memory)
      safe_sel_mem = safe;
    if (safe && core) begin
      #(60 * core_period);
      `EACH_PORT(hold_response = 1'b0)
      `EACH_PORT(offer_held = 1'b0)
    end
    expect_within($sformatf("the switch of the %s to %s", roots, source), 20_000);
    while (core && safe_active_core != safe || memory && safe_active_mem != safe)
      #10;
    done_waiting();
    $display("[%0t] %s on %s after %.1f ns", $time, roots, source, $realtime - started);
    if (core)
      measure_period(1'b0, safe ? safe_period : core_period);
    if (memory)
      measure_period(1'b1, safe ? safe_period : mem_period);
  endtask

  task automatic run_switch();
    power_on();
    wait_initialized("DRAM initialization", 150_000);
    `EACH_PORT(ready_percent = 85)
    write_reference_data();
    for (int round = 0; round < 2; round++) begin
      run_traffic(10_000);
      switch_roots(1'b1, 1'b1, 1'b1, round + 1);
      run_traffic(10_000);
      switch_roots(1'b1, 1'b1, 1'b0, 0);
    end
    run_traffic(5_000);
    switch_roots(1'b1, 1'b0, 1'b1, 3);
    run_traffic(5_000);
    switch_roots(1'b1, 1'b0, 1'b0, 0);
    run_traffic(5_000);
    switch_roots(1'b0, 1'b1, 1'b1, 0);
    run_traffic(5_000);
    switch_roots(1'b0, 1'b1, 1'b0, 0);
    run_traffic(5_000);
    drain("traffic after the switches", 100_000);
    read_reference_data();
    finish_run();
  endtask

  task automatic run_capture();
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_running = 1'b1;
    u_phy.u_sdram.refresh_check = 1'b0;
    `EACH_PORT(response_timeout_ns = 800_000)
    power_on();
    measure_period(1'b1, scan_period);
    wait_initialized("DRAM initialization on clk_scan", 600_000);
    for (int number = 0; number < 2; number++) begin
      u_port0.push_write(32'h0000_0100 + 64 * number, 2'd2);
      u_port1.push_write(32'h0100_0100 + 64 * number, 2'd2, 0, 1'b1);
      u_port2.push_write(32'h0200_0100 + 32 * number, 2'd1);
      u_port3.push_write(32'h0300_0100 + 16 * number, 2'd0, 0, 1'b1);
    end
    for (int number = 0; number < 2; number++) begin
      u_port0.push_read(32'h0000_0100 + 64 * number, 2'd2);
      u_port1.push_read(32'h0100_0100 + 64 * number, 2'd2);
      u_port2.push_read(32'h0200_0100 + 32 * number, 2'd1);
      u_port3.push_read(32'h0300_0100 + 16 * number, 2'd0);
    end

    // The reset pins act directly here, so each step of the link handshake is one clk_scan clock.
    // Memory resets land in mid-traffic and then one clock further into the handshake each time.
    drain("the first accesses on clk_scan", 200_000);
    `EACH_PORT(ready_percent = 90)
    run_traffic(3_000);
    for (int step = 0; step < 8; step++) begin
      $display("[%0t] memory reset on clk_scan", $time);
      pulse_memory_reset();
      run_traffic(17.3 + scan_period * step);
    end
    wait_initialized("DRAM initialization on clk_scan after the memory resets", 600_000);
    run_traffic(4_000);
    finish_run(200_000);
  endtask

  // Ports by number
  function automatic void hold_port(int port, bit hold);
    case (port)
      0: u_port0.hold_response = hold;
      1: u_port1.hold_response = hold;
      2: u_port2.hold_response = hold;
      default: u_port3.hold_response = hold;
    endcase
  endfunction

  function automatic void log_port_beats(int port, bit on);
    case (port)
      0: begin u_port0.log_beats = on; u_port0.beat_clocks.delete(); end
      1: begin u_port1.log_beats = on; u_port1.beat_clocks.delete(); end
      2: begin u_port2.log_beats = on; u_port2.beat_clocks.delete(); end
      default: begin u_port3.log_beats = on; u_port3.beat_clocks.delete(); end
    endcase
  endfunction

  function automatic int beat_clock(int port, int index);
    case (port)
      0: return index < u_port0.beat_clocks.size() ? int'(u_port0.beat_clocks[index]) : -1;
      1: return index < u_port1.beat_clocks.size() ? int'(u_port1.beat_clocks[index]) : -1;
      2: return index < u_port2.beat_clocks.size() ? int'(u_port2.beat_clocks[index]) : -1;
      default: return index < u_port3.beat_clocks.size() ? int'(u_port3.beat_clocks[index]) : -1;
    endcase
  endfunction

  function automatic void push_read_on(int port, logic [31:0] addr, logic [1:0] size, int gap = 0);
    case (port)
      0: u_port0.push_read(addr, size, gap);
      1: u_port1.push_read(addr, size, gap);
      2: u_port2.push_read(addr, size, gap);
      default: u_port3.push_read(addr, size, gap);
    endcase
  endfunction

  // The two ports of a pair take turns at the pair's read port, so when both want a row in the
  // same clock, the port that did not read last goes first. Both responses are held until each
  // port has its first beats waiting, the later on last_port, and then released in one clock.
  // The two ports are alike, so both want their third row in the same clock.
  task automatic read_pair_turn(int last_port);
    int     first_port = last_port ^ 1;
    longint reads = u_phy.u_sdram.read_count;
    int     first_clock;
    int     last_clock;
    hold_port(first_port, 1'b1);
    hold_port(last_port, 1'b1);
    push_read_on(first_port, 32'(first_port) << 24 | 32'h0006_0000, 2'd3);
    expect_within("the read data of the first port of the pair", 20_000);
    while (u_phy.u_sdram.read_count < reads + 4)
      #10;
    #1_000;
    push_read_on(last_port, 32'(last_port) << 24 | 32'h0006_0000, 2'd3);
    expect_within("the read data of the second port of the pair", 20_000);
    while (u_phy.u_sdram.read_count < reads + 8)
      #10;
    #1_000;
    done_waiting();

    log_port_beats(first_port, 1'b1);
    log_port_beats(last_port, 1'b1);
    hold_port(first_port, 1'b0);
    hold_port(last_port, 1'b0);
    drain("the reads of the pair", 20_000);
    first_clock = beat_clock(first_port, 2);
    last_clock = beat_clock(last_port, 2);
    $display("[%0t] pair turn: port %0d read last, third beats of ports %0d and %0d at clocks %0d and %0d", $time,
             last_port, first_port, last_port, first_clock, last_clock);
    if (first_clock < 0 || last_clock < 0 || first_clock >= last_clock)
      fail($sformatf("port %0d read the pair's buffer last, but port %0d did not go first when both wanted a row (third beats at clocks %0d and %0d)",
                     last_port, first_port, first_clock, last_clock));
    log_port_beats(first_port, 1'b0);
    log_port_beats(last_port, 1'b0);
  endtask

  // A packet that writes only CFG3 is answered once granted
  function automatic void push_budget_packet(logic [31:0] budgets);
    logic [63:0] words [4];
    logic [7:0]  strobes [4];
    words = '{64'h0, {32'h0, budgets}, 64'h0, 64'h0};
    strobes = '{8'h00, 8'h0F, 8'h00, 8'h00};
    push_config(32'h8000_0010, 2'd0, words, strobes);
  endfunction

  task automatic wait_config_response(int responses, string what);
    expect_within({"the response to ", what}, 20_000);
    while (u_port0.config_responses == responses)
      #10;
    done_waiting();
  endtask

  // With no port holding credit, one request is granted every core clock while requests wait.
  // A budget packet on port 0 and reads on the other three ports are framed in the same clock,
  // so at most three grants come ahead of the packet and its response is at most three clocks
  // later than when it is alone. A read alone on one port first moves the round-robin pointer,
  // so that the packet takes every place in the order.
  task automatic check_grant_rate();
    int unsigned alone;
    int unsigned latency;
    int          responses;
    `EACH_PORT(ready_percent = 100)
    responses = u_port0.config_responses;
    push_budget_packet(32'h0);
    wait_config_response(responses, "budgets of zero");
    #(1100 * core_period);

    responses = u_port0.config_responses;
    push_budget_packet(32'h0);
    wait_config_response(responses, "a budget packet alone");
    alone = u_port0.config_latency;
    $display("[%0t] budget packet alone answered %0d clocks after its last beat", $time, alone);
    for (int trial = 0; trial < 8; trial++) begin
      push_read_on(trial % 4, 32'(trial % 4) << 24 | 32'h0007_0000 | 32'(trial) << 5, 2'd1);
      drain("a read to move the round-robin pointer", 20_000);
      responses = u_port0.config_responses;
      push_budget_packet(32'h0);
      push_read_on(1, 32'h0107_0100 | 32'(trial) << 5, 2'd1, 1);
      push_read_on(2, 32'h0207_0100 | 32'(trial) << 5, 2'd1, 1);
      push_read_on(3, 32'h0307_0100 | 32'(trial) << 5, 2'd1, 1);
      wait_config_response(responses, "a budget packet among three reads");
      latency = u_port0.config_latency;
      $display("[%0t] budget packet behind a read on port %0d answered %0d clocks after its last beat", $time,
               trial % 4, latency);
      if (latency > alone + 3)
        fail($sformatf("a budget packet framed with three reads was answered %0d clocks after its last beat, alone %0d, so the arbiter idled while requests waited",
                       latency, alone));
      drain("the reads beside the budget packet", 20_000);
    end
  endtask

  // Port 2 gets a budget of 20 bursts, five grants of 128-byte reads, and ports 1 and 3 stream
  // 32-byte reads without credit. A port holds credit until its counter reaches zero, so after
  // each boundary port 2 is granted five times in a row (six if the turn before was its own).
  task automatic check_budget_of_twenty();
    logic [63:0] words [4];
    logic [7:0]  strobes [4];
    int          run = 0;
    int          full_runs = 0;
    int          longest = 0;
    realtime     period_ns = 2048 * core_period;
    words = '{64'h0800, 64'h0014_0000, 64'h0, 64'h0};
    strobes = '{8'h03, 8'h0F, 8'h00, 8'h00};
    write_config(32'h8000_0010, 2'd0, words, strobes, "a budget of 20 bursts on port 2");
    #(1100 * core_period);

    burst_ports.delete();
    burst_times.delete();
    burst_logging = 1'b1;
    start_streams();
    u_port2.stream_size = 2'd3;
    #(2.5 * period_ns);
    burst_logging = 1'b0;
    stop_streams();
    u_port2.stream_size = 2'd1;
    collect_grants(2);
    foreach (grant_ports[index]) begin
      run = grant_ports[index] == 2 ? run + 1 : 0;
      if (run == 5)
        full_runs++;
      longest = run > longest ? run : longest;
    end
    $display("[%0t] budget of 20 bursts: %0d grants, %0d runs of five grants to port 2, longest %0d", $time,
             grant_ports.size(), full_runs, longest);
    if (full_runs < 2)
      fail($sformatf("port 2 held a budget of 20 bursts for two boundaries in %.1f us, but was granted five times in a row only %0d times (longest run %0d)",
                     2.5 * period_ns / 1000.0, full_runs, longest));
    if (longest > 6)
      fail($sformatf("port 2 was granted %0d times in a row on a budget of 20 bursts", longest));
    drain("the budget streams", 50_000);
  endtask

  task automatic check_arbitration();
    `EACH_PORT(ready_percent = 100)
    read_pair_turn(1);
    read_pair_turn(0);
    read_pair_turn(3);
    read_pair_turn(2);
    check_grant_rate();
    check_budget_of_twenty();
  endtask

  // Two memory resets close together. At the first, every port holds the first beat of a 32-byte
  // read response and has just framed a write that cannot be complete yet, which must fail. A write taken after the ports
  // reopen is complete in the DRAM before the second reset, while the read response is still held,
  // so the interface asks for OK there.
  task automatic memory_resets_close();
    longint writes;
    `EACH_PORT(ready_percent = 100)
    `EACH_PORT(hold_next_offer = 1'b1)
    u_port0.push_read(32'h0002_0000, 2'd1);
    u_port1.push_read(32'h0102_0000, 2'd1);
    u_port2.push_read(32'h0202_0000, 2'd1);
    u_port3.push_read(32'h0302_0000, 2'd1);
    expect_within("a read response to hold on every port", 50_000);
    while (!u_port0.offer_held || !u_port1.offer_held || !u_port2.offer_held || !u_port3.offer_held)
      #10;
    done_waiting();

    u_port0.push_write(32'h0002_0400, 2'd2);
    u_port1.push_write(32'h0102_0400, 2'd2);
    u_port2.push_write(32'h0202_0400, 2'd2);
    u_port3.push_write(32'h0302_0400, 2'd2);
    expect_within("every write to be framed", 50_000);
    while (u_port0.frame_state != u_port0.IDLE || u_port0.send_queue.size() != 0 || u_port0.loaded ||
           u_port1.frame_state != u_port1.IDLE || u_port1.send_queue.size() != 0 || u_port1.loaded ||
           u_port2.frame_state != u_port2.IDLE || u_port2.send_queue.size() != 0 || u_port2.loaded ||
           u_port3.frame_state != u_port3.IDLE || u_port3.send_queue.size() != 0 || u_port3.loaded)
      #0.5;
    done_waiting();
    #(2 * core_period);
    $display("[%0t] first memory reset, writes just framed behind held read responses", $time);
    pulse_memory_reset();

    expect_within("the ports to reopen after the first memory reset", 20_000);
    while (!p0_req_ready || !p1_req_ready || !p2_req_ready || !p3_req_ready)
      #0.5;
    done_waiting();
    u_port0.push_write(32'h0002_0800, 2'd1);
    u_port1.push_write(32'h0102_0800, 2'd1);
    u_port2.push_write(32'h0202_0800, 2'd1);
    u_port3.push_write(32'h0302_0800, 2'd1);
    writes = u_phy.u_sdram.write_count;
    wait_initialized("DRAM initialization after the first memory reset", 150_000);
    expect_within("the writes taken after the first memory reset to reach the DRAM", 20_000);
    while (u_phy.u_sdram.write_count < writes + 4)
      #10;
    #1_000;
    done_waiting();
    $display("[%0t] second memory reset, writes complete in the DRAM behind held read responses and failed writes", $time);
    pulse_memory_reset();
    #2_000;
    `EACH_PORT(hold_response = 1'b0)
    `EACH_PORT(offer_held = 1'b0)
    drain("the responses after the second memory reset", 50_000);
  endtask

  // Read words from the PHY since the last memory reset, so that the last word of a burst is known
  longint phy_read_words = 0;

  always @(posedge clk_phy or negedge rst_mem_n)
    if (!rst_mem_n)
      phy_read_words = 0;
    else if (phy_rvalid)
      phy_read_words++;

  task automatic wait_read_burst_end(string what);
    longint words = phy_read_words;
    expect_within(what, 50_000);
    while (phy_read_words == words || phy_read_words % 8 != 0)
      #0.5;
    done_waiting();
  endtask

  // A memory reset with a write and a read of the same bytes offered on every port while it is
  // low, so that they are taken in the first clock in which the ports reopen
  task automatic pulse_memory_reset_with(logic [31:0] offset);
    rst_mem_n = 1'b0;
    #1;
    u_port0.push_write(32'h0000_0000 | offset, 2'd2, 0, 1'b1);
    u_port0.push_read(32'h0000_0000 | offset, 2'd2);
    u_port1.push_write(32'h0100_0000 | offset, 2'd3);
    u_port1.push_read(32'h0100_0000 | offset, 2'd3);
    u_port2.push_write(32'h0200_0000 | offset, 2'd1, 0, 1'b1);
    u_port2.push_read(32'h0200_0000 | offset, 2'd1);
    u_port3.push_write(32'h0300_0000 | offset, 2'd0);
    u_port3.push_read(32'h0300_0000 | offset, 2'd0);
    #(RESET_NS - 1.0);
    rst_mem_n = 1'b1;
  endtask

  // The memory side clears its slot pointers when it enters CLR and shows RUN at least one memory
  // clock later, and the core takes RUN through a synchronizer as deep as the pointers'. Resets
  // land in each phase of a pointer update, from the last word of a read burst or of a write burst
  // (with tWR) through the SRAM write, the pointer edge and its synchronizer, and requests are
  // offered while the reset is low. A stale pointer at the core would answer them early, with old
  // data or with a write not yet in the DRAM.
  function automatic real margin_offset(int step);
    return (step / 2) * 5.7 + 0.6;
  endfunction

  task automatic link_restart_margin();
    `EACH_PORT(ready_percent = 90)
    for (int step = 0; step < 16; step++) begin
      run_traffic(1_500 + random_below(1_500));
      if (step % 2 == 0) begin
        wait_read_burst_end("the last word of a read burst");
      end else begin
        wait_phy_command(4'b0100, "a WR to time a core reset from", 50_000);
        wait_phy_falls(7 + TIMING_DEFAULT.wr);
      end
      #(margin_offset(step));
      $display("[%0t] core reset %.1f ns after the last %s word of a burst", $time, margin_offset(step),
               step % 2 == 0 ? "read" : "write");
      core_reset_with_first_access();
    end

    for (int step = 0; step < 2; step++) begin
      run_traffic(2_000);
      wait_read_burst_end("the last word of a read burst");
      `EACH_PORT(auto_traffic = 1'b0)
      #(1.7 + 10.0 * step);
      $display("[%0t] memory reset %.1f ns after the last read word of a burst", $time, 1.7 + 10.0 * step);
      pulse_memory_reset_with(32'h0003_0000 + 32'(step) * 128);
      wait_initialized("DRAM initialization after a memory reset", 150_000);
      drain("the first accesses after the memory reset", 50_000);
    end
    read_reference_data();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    u_port0.random_state = 32'h1000_0001 ^ seed * 32'h0001_0003;
    u_port1.random_state = 32'h2000_0002 ^ seed * 32'h0001_0005;
    u_port2.random_state = 32'h3000_0003 ^ seed * 32'h0001_0007;
    u_port3.random_state = 32'h4000_0004 ^ seed * 32'h0001_0009;
    $display("run %s, seed %0d, clk_core_src period %.4f ns", test, seed, core_period);

    case (test)
      "workload":    run_workload();
      "mixed":       run_vectors($sformatf("mixed_s%0d", seed), 70);
      "errors":      run_vectors("errors", 80);
      "config":      run_config();
      "core_reset":  run_core_reset();
      "mem_reset":   run_memory_reset();
      "both_resets": run_both_resets();
      "safe":        run_safe();
      "switch":      run_switch();
      "capture":     run_capture();
      default:       fail({"unknown run ", test});
    endcase
  end

endmodule
