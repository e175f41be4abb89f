// Full-rate to safe and back, twice on each domain, under traffic on all four ports
`timescale 1ns/1ps

`ifndef CORE_ROOT
`define CORE_ROOT dut.clk_core
`endif
`ifndef MEM_ROOT
`define MEM_ROOT dut.clk_mem
`endif
`ifndef FAST_DELAY
`define FAST_DELAY 0.0
`endif
`ifndef SAFE_DELAY
`define SAFE_DELAY 0.0
`endif

module modeswitch_tb;

  import modeswitch_pkg::*;
  import dmc_memory_pkg::stop_on_error;
  import dmc_memory_pkg::error_count;
  import dmc_memory_pkg::last_rule;
  import dmc_memory_pkg::dram_write_word;

  localparam realtime CORE_HALF = 3.571;
  localparam realtime MEM_HALF = 5.0;
  localparam realtime SAFE_HALF = 10.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SWITCH_TIMEOUT = 20000.0;
  localparam realtime DRAIN_TIMEOUT = 100000.0;

  integer seed;
  integer first_seed;
  integer switches;
  integer gap;
  logic   short_init;
  string  fault;
  logic   fault_early_interconnect;
  logic   fault_early_phy;
  logic   fault_withdrawn_beat;
  logic   fault_dropped_request;

  // Faults for the self-test of the checks: the chip muxes follow the select instead of our
  // status, a held response beat disappears for one clock, or a read request that its master
  // counts as accepted never reaches the block. A root mux without its interlock is a build of
  // its own.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("switches=%d", switches)) switches = 4;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("gap_ns=%d", gap)) gap = 0;
    short_init = $test$plusargs("short_init");
    first_seed = seed;
    fault_early_interconnect = fault == "early_interconnect";
    fault_early_phy = fault == "early_phy";
    fault_withdrawn_beat = fault == "withdrawn_beat";
    fault_dropped_request = fault == "dropped_request";
  end

`ifdef NETLIST
`include "netlist_init.svh"

  // Cell and wire delays of the netlist, from an SDF of one corner
  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $display("INFO netlist timing from %0s", sdf);
      $sdf_annotate(sdf, dut);
    end else begin
      $display("INFO netlist without timing, zero delay");
    end
  end
`endif

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // Sources at random phases
  logic clk_core_src = 1'b0;
  logic clk_mem_src = 1'b0;
  logic clk_safe = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #(1.0 + random_range(0, 7142) / 1000.0);
    forever #(CORE_HALF) clk_core_src = !clk_core_src;
  end

  initial begin
    #(1.0 + random_range(0, 10000) / 1000.0);
    forever #(MEM_HALF) clk_mem_src = !clk_mem_src;
  end

  initial begin
    #(1.0 + random_range(0, 20000) / 1000.0);
    forever #(SAFE_HALF) clk_safe = !clk_safe;
  end

  always #(SCAN_HALF) clk_scan = !clk_scan;

  // Resets and selects
  logic rst_core_n = 1'b1;
  logic rst_mem_n = 1'b1;
  logic safe_sel_core = 1'b0;
  logic safe_sel_mem = 1'b0;
  logic safe_active_core;
  logic safe_active_mem;
  logic [7:0] scan_out;

  // Chip clock muxes, each following our status output
  logic clk_interconnect;
  logic clk_phy;

  chip_clock_mux interconnect_mux (
    .fast        (clk_core_src),
    .safe        (clk_safe),
    .scan        (clk_scan),
    .test_mode   (1'b0),
    .select_safe (fault_early_interconnect ? safe_sel_core : safe_active_core),
    .clk         (clk_interconnect)
  );

  chip_clock_mux phy_mux (
    .fast        (clk_mem_src),
    .safe        (clk_safe),
    .scan        (clk_scan),
    .test_mode   (1'b0),
    .select_safe (fault_early_phy ? safe_sel_mem : safe_active_mem),
    .clk         (clk_phy)
  );

  // Port masters on the interconnect clock
  logic        traffic = 1'b0;
  logic        sweep = 1'b0;
  logic        stall_response [0:3];
  logic        req_valid [0:3];
  logic        req_ready [0:3];
  logic [31:0] req_addr [0:3];
  logic        req_write [0:3];
  logic [1:0]  req_size [0:3];
  logic [63:0] req_wdata [0:3];
  logic [7:0]  req_wstrb [0:3];
  logic        req_last [0:3];
  logic        rsp_valid [0:3];
  logic        rsp_valid_seen [0:3];
  logic        req_valid_seen [0:3];
  logic        hide_response = 1'b0;
  logic        drop_request = 1'b0;
  logic        rsp_ready [0:3];
  logic [63:0] rsp_rdata [0:3];
  logic        rsp_last [0:3];
  logic        rsp_write [0:3];
  logic        rsp_err [0:3];
  integer      accepted [0:3];
  integer      completed [0:3];
  logic        sweep_done [0:3];

  initial begin
    for (int port = 0; port < 4; port++) stall_response[port] = 1'b0;
  end

  always @* begin
    for (int port = 0; port < 4; port++) begin
      rsp_valid_seen[port] = rsp_valid[port] && !(hide_response && port == 2);
      req_valid_seen[port] = req_valid[port] && !(drop_request && port == 1);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : ports
    port_master #(
      .PORT (port)
    ) master (
      .clk            (clk_interconnect),
      .rst_n          (rst_core_n),
      .enable         (traffic),
      .sweep          (sweep),
      .stall_response (stall_response[port]),
      .req_valid      (req_valid[port]),
      .req_ready      (req_ready[port]),
      .req_addr       (req_addr[port]),
      .req_write      (req_write[port]),
      .req_size       (req_size[port]),
      .req_wdata      (req_wdata[port]),
      .req_wstrb      (req_wstrb[port]),
      .req_last       (req_last[port]),
      .rsp_valid      (rsp_valid_seen[port]),
      .rsp_ready      (rsp_ready[port]),
      .rsp_rdata      (rsp_rdata[port]),
      .rsp_last       (rsp_last[port]),
      .rsp_write      (rsp_write[port]),
      .rsp_err        (rsp_err[port]),
      .accepted       (accepted[port]),
      .completed      (completed[port]),
      .sweep_done     (sweep_done[port])
    );
  end

  // PHY and DRAM on the PHY clock
  logic        phy_cke;
  logic        phy_cs_n;
  logic        phy_ras_n;
  logic        phy_cas_n;
  logic        phy_we_n;
  logic [1:0]  phy_ba;
  logic [12:0] phy_addr;
  logic [31:0] phy_wdata;
  logic [3:0]  phy_wmask;
  logic        phy_wvalid;
  logic [31:0] phy_rdata;
  logic        phy_rvalid;
  logic        checking = 1'b0;

  phy_model phy (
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

  // A failed model check is counted as an error of the test, and the run goes on
  initial stop_on_error = 1'b0;

  // The masters take a byte that no write has reached to hold fresh_byte's pattern, so their
  // regions of the DRAM image are loaded with it
  initial begin
    logic [31:0] address;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 2048; index++) begin
        address = 32'd0;
        address[25:24] = port;
        address[14:13] = index[10:9];
        address[10:7] = index[8:5];
        address[6:2] = index[4:0];
        dram_write_word(address[25:2], {fresh_byte(address + 3), fresh_byte(address + 2),
                        fresh_byte(address + 1), fresh_byte(address)}, 4'h0);
      end
    end
  end

  // Unknown values at the PHY, which the bench model, written for two-state Verilator, does not
  // look for. Icarus misjudges $isunknown of a concatenation, so the pins are gathered first.
  always @(negedge clk_phy) begin
    logic [5:0] pins;
    pins = {phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_wvalid};
    if (checking && $isunknown(pins)) begin
      fail("DRAM", $sformatf("unknown value at the PHY: cke %b command %b wvalid %b", phy_cke,
                             {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n}, phy_wvalid));
    end
  end

  // Design under test
  dmc_top dut (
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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .p0_req_valid     (req_valid_seen[0]),
    .p0_req_ready     (req_ready[0]),
    .p0_req_addr      (req_addr[0]),
    .p0_req_write     (req_write[0]),
    .p0_req_size      (req_size[0]),
    .p0_req_wdata     (req_wdata[0]),
    .p0_req_wstrb     (req_wstrb[0]),
    .p0_req_last      (req_last[0]),
    .p0_rsp_valid     (rsp_valid[0]),
    .p0_rsp_ready     (rsp_ready[0]),
    .p0_rsp_rdata     (rsp_rdata[0]),
    .p0_rsp_last      (rsp_last[0]),
    .p0_rsp_write     (rsp_write[0]),
    .p0_rsp_err       (rsp_err[0]),
    .p1_req_valid     (req_valid_seen[1]),
    .p1_req_ready     (req_ready[1]),
    .p1_req_addr      (req_addr[1]),
    .p1_req_write     (req_write[1]),
    .p1_req_size      (req_size[1]),
    .p1_req_wdata     (req_wdata[1]),
    .p1_req_wstrb     (req_wstrb[1]),
    .p1_req_last      (req_last[1]),
    .p1_rsp_valid     (rsp_valid[1]),
    .p1_rsp_ready     (rsp_ready[1]),
    .p1_rsp_rdata     (rsp_rdata[1]),
    .p1_rsp_last      (rsp_last[1]),
    .p1_rsp_write     (rsp_write[1]),
    .p1_rsp_err       (rsp_err[1]),
    .p2_req_valid     (req_valid_seen[2]),
    .p2_req_ready     (req_ready[2]),
    .p2_req_addr      (req_addr[2]),
    .p2_req_write     (req_write[2]),
    .p2_req_size      (req_size[2]),
    .p2_req_wdata     (req_wdata[2]),
    .p2_req_wstrb     (req_wstrb[2]),
    .p2_req_last      (req_last[2]),
    .p2_rsp_valid     (rsp_valid[2]),
    .p2_rsp_ready     (rsp_ready[2]),
    .p2_rsp_rdata     (rsp_rdata[2]),
    .p2_rsp_last      (rsp_last[2]),
    .p2_rsp_write     (rsp_write[2]),
    .p2_rsp_err       (rsp_err[2]),
    .p3_req_valid     (req_valid_seen[3]),
    .p3_req_ready     (req_ready[3]),
    .p3_req_addr      (req_addr[3]),
    .p3_req_write     (req_write[3]),
    .p3_req_size      (req_size[3]),
    .p3_req_wdata     (req_wdata[3]),
    .p3_req_wstrb     (req_wstrb[3]),
    .p3_req_last      (req_last[3]),
    .p3_rsp_valid     (rsp_valid[3]),
    .p3_rsp_ready     (rsp_ready[3]),
    .p3_rsp_rdata     (rsp_rdata[3]),
    .p3_rsp_last      (rsp_last[3]),
    .p3_rsp_write     (rsp_write[3]),
    .p3_rsp_err       (rsp_err[3]),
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

  // Pulses at both of our roots
  root_monitor #(
    .NAME  ("core"),
    .LIMIT (CORE_HALF - 0.0005),
    .FAST_DELAY (`FAST_DELAY),
    .SAFE_DELAY (`SAFE_DELAY)
  ) core_monitor (
    .root   (`CORE_ROOT),
    .fast   (clk_core_src),
    .safe   (clk_safe),
    .enable (checking)
  );

  root_monitor #(
    .NAME  ("memory"),
    .LIMIT (MEM_HALF - 0.0005),
    .FAST_DELAY (`FAST_DELAY),
    .SAFE_DELAY (`SAFE_DELAY)
  ) mem_monitor (
    .root   (`MEM_ROOT),
    .fast   (clk_mem_src),
    .safe   (clk_safe),
    .enable (checking)
  );

  // Boundary lockstep. An edge that only one side sees, our root or the chip's clock, must find
  // the boundary quiet. Edges are compared by the source edge behind them, and each is judged 1 ps
  // after the following falling edge, when both sides' latest rising edges are known. Port
  // handshakes are taken as they stand at the edge. PHY commands are taken where the PHY samples
  // them, half a clock after our edge.
  realtime interconnect_rise = -1.0;
  realtime phy_rise = -1.0;
  logic    interconnect_saw [0:3];
  logic    root_saw [0:3];
  logic    mem_saw_rvalid = 1'b0;
  integer  core_unlocked_edges = 0;
  integer  mem_unlocked_edges = 0;

  always @(posedge clk_interconnect) begin
    interconnect_rise = $realtime;
    for (int port = 0; port < 4; port++) interconnect_saw[port] = req_ready[port] || rsp_valid[port];
  end

  always @(posedge `CORE_ROOT) begin
    for (int port = 0; port < 4; port++) root_saw[port] = req_ready[port] || rsp_valid[port];
  end

  always @(posedge clk_phy) phy_rise = $realtime;

  always @(posedge `MEM_ROOT) mem_saw_rvalid = phy_rvalid;

  always @(negedge `CORE_ROOT) begin
    #0.001;
    if (checking && core_monitor.source_rise != interconnect_rise) begin
      core_unlocked_edges = core_unlocked_edges + 1;
      for (int port = 0; port < 4; port++) begin
        if (root_saw[port] !== 1'b0) begin
          fail("LOCK", $sformatf("port %0d open on a core root edge the interconnect clock did not share",
                                 port));
        end
      end
    end
  end

  always @(negedge clk_interconnect) begin
    #0.001;
    if (checking && interconnect_rise != core_monitor.source_rise) begin
      for (int port = 0; port < 4; port++) begin
        if (interconnect_saw[port] !== 1'b0) begin
          fail("LOCK", $sformatf("port %0d open on an interconnect edge the core root did not share",
                                 port));
        end
      end
    end
  end

  always @(negedge `MEM_ROOT) begin
    #0.001;
    if (checking && mem_monitor.source_rise != phy_rise) begin
      mem_unlocked_edges = mem_unlocked_edges + 1;
      if ({phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} !== 4'b0111 || phy_wvalid !== 1'b0) begin
        fail("LOCK", "PHY command or write word on a memory root edge the PHY clock did not share");
      end
      if (mem_saw_rvalid !== 1'b0) begin
        fail("LOCK", "read word taken on a memory root edge the PHY clock did not share");
      end
    end
  end

  always @(negedge clk_phy) begin
    #0.001;
    if (checking && phy_rise != mem_monitor.source_rise) begin
      if (phy.command_q !== 4'b0111 || phy.wvalid_q !== 1'b0) begin
        fail("LOCK", "PHY took a command or write word on an edge the memory root did not share");
      end
      if (phy_rvalid !== 1'b0) begin
        fail("LOCK", "PHY returned a read word on an edge the memory root did not share");
      end
    end
  end

  // Narrowest pulses of each switch, from the select change until 1 us after the status followed
  localparam realtime WINDOW_TAIL = 1000.0;

  integer  core_switch_count = 0;
  integer  mem_switch_count = 0;
  integer  held_beats = 0;
  integer  switch_start [0:3];
  integer  core_root_switches;
  integer  mem_root_switches;
  realtime core_high [0:7];
  realtime core_low [0:7];
  realtime mem_high [0:7];
  realtime mem_low [0:7];
  logic    core_to_safe [0:7];
  logic    mem_to_safe [0:7];

  function automatic string domain_name(input logic core);
    if (core) return "core";
    return "memory";
  endfunction

  function automatic string source_name(input logic core, input logic safe);
    if (safe) return "clk_safe";
    if (core) return "clk_core_src";
    return "clk_mem_src";
  endfunction

  // Every port must have requests outstanding when a select changes
  task automatic check_traffic(input logic core);
    for (int port = 0; port < 4; port++) begin
      if (accepted[port] == completed[port]) begin
        fail("TRAFFIC", $sformatf("port %0d idle at a %0s select change", port, domain_name(core)));
      end
    end
  endtask

  task automatic wait_status(input logic core, input logic value);
    realtime start;
    logic    status;
    start = $realtime;
    status = core ? safe_active_core : safe_active_mem;
    while (status !== value && $realtime - start < SWITCH_TIMEOUT) begin
      #10;
      status = core ? safe_active_core : safe_active_mem;
    end
    if (status !== value) begin
      fail("SWITCH", $sformatf("%0s status did not follow the select within %0.0f ns",
                               domain_name(core), SWITCH_TIMEOUT));
    end else begin
      $display("INFO %0.3f ns: %0s status %0d after %0.0f ns", $realtime, domain_name(core), value,
               $realtime - start);
    end
  endtask

  // Switch of the core, with a response beat offered and held at the moment the select changes
  task automatic switch_core(input logic value);
    integer  port;
    realtime start;
    integer  source;

    check_traffic(1'b1);
    port = random_range(0, 3);
    stall_response[port] = 1'b1;
    start = $realtime;
    @(posedge clk_interconnect);
    while (!(rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b0) && $realtime - start < SWITCH_TIMEOUT) begin
      @(posedge clk_interconnect);
    end
    if (!(rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b0)) begin
      fail("TRAFFIC", $sformatf("port %0d offered no response beat to hold", port));
    end else begin
      held_beats = held_beats + 1;
    end

    @(negedge clk_interconnect);
    source = core_monitor.source;
    core_monitor.restart_window();
    safe_sel_core = value;
    $display("INFO %0.3f ns: core select %0d with a beat held on port %0d", $realtime, value, port);
    #(random_range(200, 800));
    if (core_monitor.source != source || safe_active_core === value) begin
      fail("HELD", "core switched while a response beat was still offered");
    end
    stall_response[port] = 1'b0;
    wait_status(1'b1, value);
    #(WINDOW_TAIL);
    core_high[core_switch_count] = core_monitor.window_high;
    core_low[core_switch_count] = core_monitor.window_low;
    core_to_safe[core_switch_count] = value;
    core_switch_count = core_switch_count + 1;
  endtask

  task automatic switch_mem(input logic value);
    check_traffic(1'b0);
    #(random_range(0, 20000) / 1000.0);
    mem_monitor.restart_window();
    safe_sel_mem = value;
    $display("INFO %0.3f ns: memory select %0d", $realtime, value);
    wait_status(1'b0, value);
    #(WINDOW_TAIL);
    mem_high[mem_switch_count] = mem_monitor.window_high;
    mem_low[mem_switch_count] = mem_monitor.window_low;
    mem_to_safe[mem_switch_count] = value;
    mem_switch_count = mem_switch_count + 1;
  endtask

  // Faults on the port wires
  task automatic withdraw_beat();
    @(negedge clk_interconnect);
    while (ports[2].master.held !== 1'b1) @(negedge clk_interconnect);
    hide_response = 1'b1;
    @(negedge clk_interconnect);
    hide_response = 1'b0;
    $display("INFO %0.3f ns: fault, a held response beat of port 2 withdrawn for one clock", $realtime);
  endtask

  task automatic drop_read_request();
    logic taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk_interconnect);
      if (req_valid[1] === 1'b1 && req_write[1] === 1'b0) begin
        drop_request = 1'b1;
        @(posedge clk_interconnect);
        taken = req_ready[1] === 1'b1;
        @(negedge clk_interconnect);
        drop_request = 1'b0;
      end
    end
    $display("INFO %0.3f ns: fault, a read request of port 1 kept from the block", $realtime);
  endtask

  // Test sequence
  // Both resets are asserted at power-up, with an edge so that every flop sees it. The checks start
  // once the reset has cleared the gate latches, which takes two clk_safe edges.
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    #60;
    checking = 1'b1;
    #(40 + random_range(0, 200));
    rst_core_n = 1'b1;
    #(random_range(0, 200));
    rst_mem_n = 1'b1;
    traffic = 1'b1;

`ifdef NETLIST
    // The netlist simulates about 0.01 us a second, so a short run loads the power-up counter
    // with 32 once the memory root runs from clk_mem_src, and the DRAM model's power-up wait is
    // taken as over.
    if (short_init) begin
      wait (mem_monitor.source == 1);
      #100;
      phy.u_sdram.powerup_start_ns = -1.0e9;
      load_init_count(14'd32, 100.0);
      $display("INFO %0.3f ns: power-up counter loaded with 32", $realtime);
    end
`endif
    while (!phy.u_sdram.initialized()) @(posedge clk_phy);
    #(gap > 0 ? random_range(gap, 2 * gap) : random_range(3000, 6000));
    if (fault_withdrawn_beat) withdraw_beat();
    if (fault_dropped_request) drop_read_request();
    for (int port = 0; port < 4; port++) switch_start[port] = completed[port];
    core_root_switches = core_monitor.switches;
    mem_root_switches = mem_monitor.switches;

    fork
      begin
        for (int step = 0; step < switches; step++) begin
          if (gap > 0) #(random_range(gap, 2 * gap));
          else #(random_range(6000, 16000));
          switch_core(!safe_sel_core);
        end
      end
      begin
        for (int step = 0; step < switches; step++) begin
          if (gap > 0) #(random_range(gap, 2 * gap));
          else #(random_range(8000, 18000));
          switch_mem(!safe_sel_mem);
        end
      end
    join
    for (int port = 0; port < 4; port++) begin
      $display("INFO port %0d: %0d requests answered while the switches ran", port,
               completed[port] - switch_start[port]);
      if (completed[port] == switch_start[port]) begin
        fail("TRAFFIC", $sformatf("port %0d answered nothing while the switches ran", port));
      end
    end
    #(gap > 0 ? random_range(gap, 2 * gap) : random_range(3000, 6000));

    // Stop traffic and read every port's region back
    traffic = 1'b0;
    sweep = 1'b1;
    begin : drain
      realtime start;
      start = $realtime;
      while (!(sweep_done[0] && sweep_done[1] && sweep_done[2] && sweep_done[3])
             && $realtime - start < DRAIN_TIMEOUT) begin
        #100;
      end
    end
    #2000;
    finish();
  end

  initial begin
    #1ms;
    fail("WATCHDOG", "test did not finish");
    finish();
  end

  task automatic print_pulses();
    $display("PULSES narrowest root pulses per switch (ns), limit %0.3f core and %0.3f memory",
             CORE_HALF, MEM_HALF);
    $display("PULSES %-6s  %-7s  %-12s  %7s  %7s", "switch", "root", "to", "high", "low");
    for (int step = 0; step < core_switch_count; step++) begin
      $display("PULSES %-6d  %-7s  %-12s  %7.3f  %7.3f", step + 1, "core", source_name(1'b1, core_to_safe[step]),
               core_high[step], core_low[step]);
    end
    for (int step = 0; step < mem_switch_count; step++) begin
      $display("PULSES %-6d  %-7s  %-12s  %7.3f  %7.3f", step + 1, "memory", source_name(1'b0, mem_to_safe[step]),
               mem_high[step], mem_low[step]);
    end
    $display("PULSES %-6s  %-7s  %-12s  %7.3f  %7.3f", "run", "core", "", core_monitor.shortest_high,
             core_monitor.shortest_low);
    $display("PULSES %-6s  %-7s  %-12s  %7.3f  %7.3f", "run", "memory", "", mem_monitor.shortest_high,
             mem_monitor.shortest_low);
  endtask

  task automatic finish();
    if (error_count != 0) begin
      fail("DRAM", $sformatf("%0d SDRAM or PHY model checks failed, the last on %0s", error_count, last_rule));
    end
    for (int port = 0; port < 4; port++) begin
      $display("INFO port %0d: %0d requests accepted, %0d answered", port, accepted[port], completed[port]);
      if (accepted[port] != completed[port] || !sweep_done[port]) begin
        fail("LOST", $sformatf("port %0d has %0d requests unanswered", port, accepted[port] - completed[port]));
      end
    end
    $display("INFO DRAM: %0d reads, %0d writes, %0d refreshes", phy.u_sdram.read_count, phy.u_sdram.write_count,
             phy.u_sdram.refresh_count);
    $display("INFO unlocked root edges: %0d core, %0d memory; response beats held at a select: %0d",
             core_unlocked_edges, mem_unlocked_edges, held_beats);
    print_pulses();
    core_root_switches = core_monitor.switches - core_root_switches;
    mem_root_switches = mem_monitor.switches - mem_root_switches;
    if (core_switch_count != switches || mem_switch_count != switches || held_beats != switches
        || core_root_switches != switches || mem_root_switches != switches) begin
      fail("COVERAGE", $sformatf("switches planned %0d, run %0d core and %0d memory, seen at the roots %0d and %0d",
                                 switches, core_switch_count, mem_switch_count, core_root_switches,
                                 mem_root_switches));
    end
    if (errors == 0) begin
      $display("PASS modeswitch seed=%0d at %0.1f us", first_seed, $realtime / 1000.0);
      $finish;
    end
    $display("FAIL modeswitch seed=%0d: %0d errors", first_seed, errors);
    $fatal(1);
  endtask

endmodule
