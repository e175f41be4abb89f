// Self-test of the PHY and SDRAM models: a legal sequence passes, and each check fires on its own bad input
`timescale 1ns/1ps

module sdram_model_test;
  import dmc_tb_pkg::*;

  // A 5 ns clock resolves every datasheet time on its own, apart from the rounding at 10 ns
  localparam real PERIOD = 5.0;
  localparam real POWERUP_NS = 2000.0;

  localparam logic [3:0] MRS = 4'b0000;
  localparam logic [3:0] REF = 4'b0001;
  localparam logic [3:0] PRE = 4'b0010;
  localparam logic [3:0] ACT = 4'b0011;
  localparam logic [3:0] WR  = 4'b0100;
  localparam logic [3:0] RD  = 4'b0101;
  localparam logic [3:0] BST = 4'b0110;
  localparam logic [3:0] NOP = 4'b0111;

  logic        clk = 1'b0;
  logic        rst_mem_n = 1'b1;
  logic        safe_active_mem = 1'b0;
  logic        cke = 1'b1;
  logic [3:0]  command = NOP;
  logic [1:0]  ba = '0;
  logic [12:0] addr = '0;
  logic [31:0] wdata = '0;
  logic [3:0]  wmask = 4'hF;
  logic        wvalid = 1'b0;
  logic [31:0] rdata;
  logic        rvalid;

  int passed = 0;
  int failed = 0;

  always #(PERIOD / 2.0) clk = !clk;

  phy_model #(
    .POWERUP_NS (POWERUP_NS)
  ) u_phy (
    .clk             (clk),
    .rst_mem_n       (rst_mem_n),
    .safe_active_mem (safe_active_mem),
    .phy_cke         (cke),
    .phy_cs_n        (command[3]),
    .phy_ras_n       (command[2]),
    .phy_cas_n       (command[1]),
    .phy_we_n        (command[0]),
    .phy_ba          (ba),
    .phy_addr        (addr),
    .phy_wdata       (wdata),
    .phy_wmask       (wmask),
    .phy_wvalid      (wvalid),
    .phy_rdata       (rdata),
    .phy_rvalid      (rvalid)
  );

  // Controller outputs change just after the rising edge, as from a flop
  task automatic step(int count = 1);
    repeat (count)
      @(posedge clk);
    #1;
  endtask

  task automatic issue(logic [3:0] code, logic [1:0] bank = 2'd0, logic [12:0] address = '0, int wait_after = 0);
    command = code;
    ba = bank;
    addr = address;
    step();
    command = NOP;
    ba = '0;
    addr = '0;
    step(wait_after);
  endtask

  task automatic write_burst(logic [1:0] bank, logic [12:0] column, logic [31:0] first_word, logic [3:0] mask = 4'h0,
                             int cut_at = 8);
    command = WR;
    ba = bank;
    addr = column;
    for (int beat = 0; beat < 8; beat++) begin
      wvalid = beat < cut_at;
      wmask = mask;
      wdata = first_word + beat;
      step();
      command = NOP;
      ba = '0;
      addr = '0;
    end
    wvalid = 1'b0;
    wmask = 4'hF;
  endtask

  task automatic start_scenario();
    error_count = 0;
    rule_counts.delete();
    u_phy.u_sdram.restart();
    u_phy.u_sdram.contract = TIMING_DEFAULT;
    u_phy.u_sdram.contract_exact = 1'b0;
    u_phy.u_sdram.refresh_check = 1'b1;
    cke = 1'b1;
    command = NOP;
    ba = '0;
    addr = '0;
    wdata = '0;
    wvalid = 1'b0;
    wmask = 4'hF;
    rst_mem_n = 1'b0;
    step(8);
    rst_mem_n = 1'b1;
  endtask

  task automatic initialize();
    start_scenario();
    step(int'(POWERUP_NS / PERIOD) + 2);
    issue(PRE, 0, 13'h400, 4);
    repeat (9)
      issue(REF, 0, 0, 13);
    issue(MRS, 0, 13'h033, 2);
  endtask

  task automatic expect_rule(string name, string rule);
    step(30);
    if (rule_counts.exists(rule)) begin
      passed++;
      $display("model check %-18s fires on %s", rule, name);
    end else begin
      failed++;
      $display("FAILED: %s did not fire the %s check (%0d other errors, last %s)", name, rule, error_count, last_rule);
    end
  endtask

  task automatic expect_without(string name, string rule);
    step(30);
    if (!rule_counts.exists(rule)) begin
      passed++;
      $display("model check %-18s stays quiet on %s", rule, name);
    end else begin
      failed++;
      $display("FAILED: %s fired the %s check", name, rule);
    end
  endtask

  task automatic expect_clean(string name);
    step(30);
    if (error_count == 0) begin
      passed++;
      $display("model passes %s", name);
    end else begin
      failed++;
      $display("FAILED: %s raised %0d errors, last %s", name, error_count, last_rule);
    end
  endtask

  // Legal traffic and the PHY's read latency of CL + 2 clocks
  task automatic legal_sequence();
    int     latency;
    logic [31:0] word;
    initialize();
    issue(ACT, 1, 13'd77, 3);
    write_burst(1, 13'd16, 32'hA000_0000, 4'b0010);
    step(3);
    issue(PRE, 1, 0, 4);
    issue(ACT, 1, 13'd77, 3);
    command = RD;
    ba = 1;
    addr = 13'd16;
    step();
    command = NOP;
    ba = '0;
    addr = '0;
    latency = 1;
    while (!rvalid && latency < 20) begin
      @(posedge clk);
      latency++;
    end
    word = rdata;
    // word 0 is on phy_rdata in clock RD + CL + 2, so the edge that ends that clock is CL + 3 after the RD's
    if (latency != 3 + 3 || word != {8'hA0, 8'h00, initial_word({13'd77, 6'd2, 2'd1, 3'd0})[15:8], 8'h00}) begin
      failed++;
      $display("FAILED: read word 0 after %0d clocks holds 0x%h", latency, word);
    end
    step(6);
    issue(PRE, 1, 0, 4);
    issue(REF, 0, 0, 13);
    expect_clean("a legal sequence, read data CL + 2 clocks after the RD");
  endtask

  // A memory reset between the sample and the next edge turns the beat into a masked one
  task automatic reset_in_burst();
    int unsigned word_index = {13'd5, 6'd0, 2'd2, 3'd3};
    initialize();
    issue(ACT, 2, 13'd5, 3);
    command = WR;
    ba = 2;
    addr = 0;
    for (int beat = 0; beat < 8; beat++) begin
      wvalid = 1'b1;
      wmask = 4'h0;
      wdata = 32'hC0DE_0000 + beat;
      if (beat == 3) begin
        @(negedge clk);
        #0.5;
        rst_mem_n = 1'b0;
        command = NOP;
        wvalid = 1'b0;
        wmask = 4'hF;
        wdata = '0;
        ba = '0;
        step(8);
        rst_mem_n = 1'b1;
        break;
      end
      step();
      command = NOP;
      ba = '0;
    end
    if (dram_read_word(word_index - 1) != 32'hC0DE_0002 || dram_read_word(word_index) != initial_word(word_index)) begin
      failed++;
      $display("FAILED: beats around the reset hold 0x%h 0x%h", dram_read_word(word_index - 1), dram_read_word(word_index));
    end else begin
      expect_clean("a memory reset inside a write burst");
    end
  endtask

  initial begin
    stop_on_error = 1'b0;
    #3;

    legal_sequence();
    reset_in_burst();

    start_scenario();
    step(20);
    issue(PRE, 0, 13'h400);
    expect_rule("a command inside the power-up wait", "power-up");

    start_scenario();
    step(int'(POWERUP_NS / PERIOD) + 2);
    issue(REF);
    expect_rule("REF before PRECHARGE ALL", "initialization");

    start_scenario();
    step(int'(POWERUP_NS / PERIOD) + 2);
    issue(PRE, 0, 13'h400, 4);
    issue(REF, 0, 0, 13);
    issue(MRS, 0, 13'h033, 2);
    expect_rule("MRS after one refresh", "initialization");

    start_scenario();
    step(int'(POWERUP_NS / PERIOD) + 2);
    issue(PRE, 0, 13'h400, 4);
    issue(ACT, 0, 0);
    expect_rule("ACT before the mode register is set", "initialization");

    initialize();
    issue(ACT, 0, 13'd1);
    issue(RD, 0, 0);
    expect_rule("RD inside tRCD", "tRCD");

    initialize();
    issue(ACT, 0, 13'd1, 2);
    issue(PRE, 0, 0);
    expect_rule("PRE inside tRAS", "tRAS");

    initialize();
    issue(ACT, 0, 13'd1, 9);
    issue(PRE, 0, 0, 1);
    issue(ACT, 0, 13'd2);
    expect_rule("ACT inside tRP", "tRP");

    initialize();
    issue(ACT, 0, 13'd1, 8);
    issue(PRE, 0, 0, 3);
    issue(ACT, 0, 13'd2);
    expect_rule("ACT of one bank inside tRC", "tRC");

    initialize();
    issue(ACT, 0, 13'd1);
    issue(ACT, 1, 13'd1);
    expect_rule("ACT of two banks inside tRRD", "tRRD");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    write_burst(0, 0, 32'h1);
    issue(PRE, 0, 0);
    expect_rule("PRE inside tWR", "tWR");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    command = WR;
    addr = 0;
    wvalid = 1'b1;
    wmask = 4'h0;
    step();
    command = NOP;
    step(3);
    command = PRE;
    step();
    command = NOP;
    wvalid = 1'b0;
    wmask = 4'hF;
    expect_rule("PRE inside the write burst", "write burst");

    initialize();
    issue(ACT, 0, 13'd1, 12);
    issue(RD, 0, 0, 3);
    issue(PRE, 0, 0);
    expect_rule("PRE inside the read burst", "read burst");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    issue(ACT, 1, 13'd1, 4);
    issue(RD, 0, 0, 3);
    issue(RD, 1, 0);
    expect_rule("RD four clocks after RD", "burst");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    issue(ACT, 1, 13'd1, 4);
    issue(RD, 0, 0, 7);
    write_burst(1, 0, 32'h2);
    expect_rule("WR eight clocks after RD at CL 3", "bus turnaround");

    initialize();
    issue(REF, 0, 0, 4);
    issue(ACT, 0, 13'd1);
    expect_rule("ACT inside tRFC", "tRFC");

    initialize();
    step(20);
    issue(MRS, 0, 13'h023);
    issue(ACT, 0, 13'd1);
    expect_rule("ACT right after MRS", "tMRD");

    initialize();
    issue(ACT, 0, 13'd1, 14);
    issue(ACT, 0, 13'd2);
    expect_rule("ACT to an open bank", "bank open");

    initialize();
    issue(RD, 3, 0);
    expect_rule("RD to an idle bank", "bank closed");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    issue(RD, 0, 13'h400);
    expect_rule("RD with auto precharge", "auto precharge");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    issue(RD, 0, 13'd3);
    expect_rule("RD at a column inside a burst", "column address");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    issue(RD, 0, 0, 7);
    issue(RD, 0, 13'd8);
    expect_rule("a second RD in one activation", "closed page");

    initialize();
    issue(MRS, 0, 13'h032);
    expect_rule("MRS with a burst length of 4", "mode register");

    initialize();
    issue(BST);
    expect_rule("BURST TERMINATE", "command");

    initialize();
    step(int'(9.2 * 7800.0 / PERIOD));
    expect_rule("no REF for 9.2 refresh intervals, a debt of nine", "refresh debt");

    initialize();
    wvalid = 1'b1;
    step();
    wvalid = 1'b0;
    expect_rule("phy_wvalid outside a burst", "write data");

    initialize();
    issue(ACT, 0, 13'd1, 4);
    write_burst(0, 0, 32'h3, 4'h0, 5);
    expect_rule("an unmasked beat without phy_wvalid", "write data");

    initialize();
    cke = 1'b0;
    step();
    cke = 1'b1;
    expect_rule("CKE low", "CKE");

    start_scenario();
    rst_mem_n = 1'b0;
    step(2);
    command = ACT;
    step(2);
    command = NOP;
    rst_mem_n = 1'b1;
    expect_rule("a command during the memory reset", "PHY reset values");

    initialize();
    safe_active_mem = 1'b1;
    step(5);
    issue(ACT, 0, 13'd1);
    safe_active_mem = 1'b0;
    step(30);
    expect_rule("ACT in the quiet clocks after a clock switch", "quiet boundary");

    initialize();
    issue(ACT, 0, 13'd1);
    step(int'(120_500.0 / PERIOD));
    issue(PRE, 0, 0);
    expect_rule("a row open past 120 us", "tRAS max");

    initialize();
    u_phy.u_sdram.contract.rcd = 5;
    issue(ACT, 0, 13'd1, 3);
    issue(RD, 0, 0);
    expect_rule("RD inside the configured tRCD", "configured tRCD");

    initialize();
    u_phy.u_sdram.contract.wr = 4;
    issue(ACT, 0, 13'd1, 4);
    write_burst(0, 0, 32'h4);
    step(2);
    issue(PRE, 0, 0);
    expect_rule("PRE inside the configured tWR", "configured tWR");

    // A tWR of 0 acts as 1, so a PRE in the clock after the last write beat is neither early nor late
    initialize();
    u_phy.u_sdram.contract.wr = 0;
    u_phy.u_sdram.contract_exact = 1'b1;
    issue(ACT, 0, 13'd1, 4);
    write_burst(0, 0, 32'h4);
    issue(PRE, 0, 0);
    expect_without("PRE one clock after the last write beat at a configured tWR of 0", "late precharge");
    expect_without("PRE one clock after the last write beat at a configured tWR of 0", "configured tWR");

    initialize();
    u_phy.u_sdram.contract_exact = 1'b1;
    issue(ACT, 2, 13'd9, 3);
    issue(RD, 2, 0, 14);
    issue(PRE, 2, 0);
    expect_rule("PRE 15 clocks after RD with the bus idle", "late precharge");

    initialize();
    u_phy.u_sdram.restart_contract_refresh(1000.0, 2);
    step(int'(5200.0 / PERIOD));
    expect_rule("no REF for five configured intervals of 1 us at a limit of 2", "configured refresh");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
