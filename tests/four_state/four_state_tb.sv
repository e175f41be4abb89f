// Four-state run of dmc_top from an uninitialized start through both resets
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 3.571;
  localparam realtime MEM_HALF = 5.0;
  localparam realtime SAFE_HALF = 10.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime SETTLE_TIME = 10 * 2 * SAFE_HALF;
  localparam int CAS_LATENCY = 3;

  integer seed;
  integer first_seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
  end

  function automatic integer random_range(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) value = -value;
    return low + value % (high - low + 1);
  endfunction

  // Sources
  logic clk_core_src = 1'b0;
  logic clk_mem_src = 1'b0;
  logic clk_safe = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #(random_range(0, 7142) / 1000.0);
    forever #(CORE_HALF) clk_core_src = !clk_core_src;
  end

  initial begin
    #(random_range(0, 10000) / 1000.0);
    forever #(MEM_HALF) clk_mem_src = !clk_mem_src;
  end

  initial begin
    #(random_range(0, 20000) / 1000.0);
    forever #(SAFE_HALF) clk_safe = !clk_safe;
  end

  always #(SCAN_HALF) clk_scan = !clk_scan;

  // Pins. Resets and data start unknown, as at power-up and on an idle bus.
  logic        rst_core_n = 1'bx;
  logic        rst_mem_n = 1'bx;
  logic        req_valid [0:3];
  logic [31:0] req_addr [0:3];
  logic        req_write [0:3];
  logic [1:0]  req_size [0:3];
  logic [63:0] req_wdata [0:3];
  logic [7:0]  req_wstrb [0:3];
  logic        req_last [0:3];
  logic        rsp_ready [0:3];
  wire         req_ready [0:3];
  wire         rsp_valid [0:3];
  wire  [63:0] rsp_rdata [0:3];
  wire         rsp_last [0:3];
  wire         rsp_write [0:3];
  wire         rsp_err [0:3];
  wire         safe_active_core;
  wire         safe_active_mem;
  wire  [7:0]  scan_out;
  wire         phy_cke;
  wire         phy_cs_n;
  wire         phy_ras_n;
  wire         phy_cas_n;
  wire         phy_we_n;
  wire  [1:0]  phy_ba;
  wire  [12:0] phy_addr;
  wire  [31:0] phy_wdata;
  wire  [3:0]  phy_wmask;
  wire         phy_wvalid;
  logic [31:0] phy_rdata = 32'hx;
  logic        phy_rvalid = 1'b0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 1'b0;
      req_addr[port] = 32'hx;
      req_write[port] = 1'bx;
      req_size[port] = 2'bx;
      req_wdata[port] = 64'hx;
      req_wstrb[port] = 8'hx;
      req_last[port] = 1'bx;
      rsp_ready[port] = 1'b0;
    end
  end

  dmc_top dut (
    .clk_core_src     (clk_core_src),
    .clk_mem_src      (clk_mem_src),
    .clk_safe         (clk_safe),
    .clk_scan         (clk_scan),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .safe_sel_core    (1'b0),
    .safe_sel_mem     (1'b0),
    .safe_active_core (safe_active_core),
    .safe_active_mem  (safe_active_mem),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .p0_req_valid     (req_valid[0]),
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
    .p1_req_valid     (req_valid[1]),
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
    .p2_req_valid     (req_valid[2]),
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
`ifdef UNDRIVEN_OUTPUT
    .p2_rsp_last      (),
`else
    .p2_rsp_last      (rsp_last[2]),
`endif
    .p2_rsp_write     (rsp_write[2]),
    .p2_rsp_err       (rsp_err[2]),
    .p3_req_valid     (req_valid[3]),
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

  // PHY stand-in: eight words CL + 2 clocks after each RD, data unknown between bursts
  integer rd_edges [0:15];
  integer rd_count = 0;
  integer mem_edge = 0;

  always @(posedge clk_mem_src) begin
    logic returning;

    mem_edge = mem_edge + 1;
    if ({phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} === 4'b0101) begin
      rd_edges[rd_count % 16] = mem_edge;
      rd_count = rd_count + 1;
    end
    returning = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (index < rd_count && mem_edge >= rd_edges[index] + CAS_LATENCY + 1
          && mem_edge < rd_edges[index] + CAS_LATENCY + 9) begin
        returning = 1'b1;
      end
    end
    phy_rvalid <= returning;
    phy_rdata <= returning ? {$random(seed)} : 32'hx;
  end

  // Masters on clk_core_src. The ports are closed whenever the core root runs from clk_safe.
  integer sent [0:3];

  task automatic send(input integer port, input logic write, input logic [1:0] size,
                      input logic [31:0] address);
    integer beats;
    beats = write ? (16 << size) / 8 : 1;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_core_src);
      req_valid[port] <= 1'b1;
      req_addr[port] <= address;
      req_write[port] <= write;
      req_size[port] <= size;
      req_wdata[port] <= write ? {$random(seed), $random(seed)} : 64'hx;
      req_wstrb[port] <= write ? 8'hff : 8'hx;
      req_last[port] <= beat == beats - 1;
      @(posedge clk_core_src);
      while (req_ready[port] !== 1'b1) @(posedge clk_core_src);
      req_valid[port] <= 1'b0;
      req_addr[port] <= 32'hx;
      req_write[port] <= 1'bx;
      req_size[port] <= 2'bx;
      req_wdata[port] <= 64'hx;
      req_wstrb[port] <= 8'hx;
      req_last[port] <= 1'bx;
    end
    sent[port] = sent[port] + 1;
  endtask

  task automatic traffic(input integer port, input integer count);
    logic [1:0] size;
    for (int request = 0; request < count; request++) begin
      size = random_range(0, 3);
      if (random_range(0, 7) == 0) begin
        send(port, random_range(0, 1), size, 32'h0000_0004 + 32'h100 * request);
      end else begin
        send(port, random_range(0, 1), size, (port << 24) | (32'h80 * request));
      end
    end
  endtask

  integer response_beats = 0;
  integer error_beats = 0;

  always @(posedge clk_core_src) begin
    for (int port = 0; port < 4; port++) begin
      if (rsp_valid[port] === 1'b1 && rsp_ready[port]) begin
        response_beats = response_beats + 1;
        if (rsp_err[port] === 1'b1) error_beats = error_beats + 1;
      end
      rsp_ready[port] <= random_range(0, 3) != 0;
    end
  end

  // Control outputs of each domain
  wire [19:0] core_controls = {
    req_ready[0], rsp_valid[0], rsp_last[0], rsp_write[0], rsp_err[0],
    req_ready[1], rsp_valid[1], rsp_last[1], rsp_write[1], rsp_err[1],
    req_ready[2], rsp_valid[2], rsp_last[2], rsp_write[2], rsp_err[2],
    req_ready[3], rsp_valid[3], rsp_last[3], rsp_write[3], rsp_err[3]
  };
  wire [8:0] core_status = {safe_active_core, scan_out};
  wire [10:0] mem_controls = {
    phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_wvalid, phy_wmask, safe_active_mem
  };

  string core_names [0:19];
  string mem_names [0:10];

  initial begin
    for (int port = 0; port < 4; port++) begin
      core_names[19 - 5 * port] = $sformatf("p%0d_req_ready", port);
      core_names[18 - 5 * port] = $sformatf("p%0d_rsp_valid", port);
      core_names[17 - 5 * port] = $sformatf("p%0d_rsp_last", port);
      core_names[16 - 5 * port] = $sformatf("p%0d_rsp_write", port);
      core_names[15 - 5 * port] = $sformatf("p%0d_rsp_err", port);
    end
    mem_names[10] = "phy_cke";
    mem_names[9] = "phy_cs_n";
    mem_names[8] = "phy_ras_n";
    mem_names[7] = "phy_cas_n";
    mem_names[6] = "phy_we_n";
    mem_names[5] = "phy_wvalid";
    for (int lane = 0; lane < 4; lane++) mem_names[1 + lane] = $sformatf("phy_wmask[%0d]", lane);
    mem_names[0] = "safe_active_mem";
  end

  integer errors = 0;
  logic   core_checking = 1'b0;
  logic   mem_checking = 1'b0;
  integer core_events = 0;
  integer mem_events = 0;

  task automatic report(input string name, input logic value);
    errors = errors + 1;
    if (errors <= 20) $display("FAIL XZ at %0.3f ns: %s is %b", $realtime, name, value);
  endtask

  always @(core_controls or core_status or core_checking) begin
    if (core_checking) begin
      core_events = core_events + 1;
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) report(core_names[bit_index], core_controls[bit_index]);
      end
      if ($isunknown(safe_active_core)) report("safe_active_core", safe_active_core);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) report($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
      end
    end
  end

  always @(mem_controls or mem_checking) begin
    if (mem_checking) begin
      mem_events = mem_events + 1;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if ($isunknown(mem_controls[bit_index])) report(mem_names[bit_index], mem_controls[bit_index]);
      end
    end
  end

  // Resets. The checks of a domain start a few clocks after its first release and stay on.
  task automatic release_core();
    rst_core_n = 1'b1;
    fork
      begin
        #(SETTLE_TIME);
        core_checking = 1'b1;
      end
    join_none
  endtask

  task automatic release_mem();
    rst_mem_n = 1'b1;
    fork
      begin
        #(SETTLE_TIME);
        mem_checking = 1'b1;
      end
    join_none
  endtask

  initial begin
    for (int port = 0; port < 4; port++) sent[port] = 0;
    #(random_range(20, 60));
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    #(RESET_LENGTH + random_range(0, 40));
    release_core();
    #(random_range(0, 300));
    release_mem();

    // Requests wait in the ports until the DRAM has been initialized
    fork
      traffic(0, 6);
      traffic(1, 6);
      traffic(2, 6);
      traffic(3, 6);
    join
    wait (rd_count > 8);
    #(random_range(2000, 4000));

    // Memory reset alone in mid-traffic, so that the core answers with errors
    fork
      traffic(0, 4);
      traffic(3, 4);
      begin
        #(random_range(200, 800));
        rst_mem_n = 1'b0;
        #(RESET_LENGTH);
        rst_mem_n = 1'b1;
      end
    join
    #5000;

    // Core reset alone. The interconnect is reset with the core, so its master stops too.
    fork
      begin : core_reset_traffic
        traffic(1, 3);
      end
      begin
        #(random_range(100, 400));
        disable core_reset_traffic;
        req_valid[1] = 1'b0;
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join
    traffic(1, 2);
    #5000;

    if (!core_checking || !mem_checking || core_events == 0 || mem_events == 0) begin
      errors = errors + 1;
      $display("FAIL four_state: a domain was never checked");
    end
    $display("INFO %0d RD commands, requests sent %0d %0d %0d %0d, %0d response beats, %0d with an error",
             rd_count, sent[0], sent[1], sent[2], sent[3], response_beats, error_beats);
    $display("INFO %0d core and %0d memory output changes checked", core_events, mem_events);
    if (errors == 0) begin
      $display("PASS four_state seed=%0d at %0.1f us", first_seed, $realtime / 1000.0);
      $finish;
    end
    $display("FAIL four_state: %0d unknown values on control outputs", errors);
    $fatal(1);
  end

  initial begin
    #400us;
    $display("FAIL four_state: watchdog");
    $fatal(1);
  end

endmodule
