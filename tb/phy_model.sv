// PHY between the controller and the SDRAM, with a register stage on each direction.
// The controller's outputs are sampled in the middle of each PHY clock, and read data is driven
// there too, so the model never races the design's own clock edges. A memory reset that falls
// between the sample and the next rising edge replaces the sample by the reset values, as the
// register in a real PHY would see them.
module phy_model #(
  parameter real POWERUP_NS = 100000.0
) (
  input  logic        clk,
  input  logic        rst_mem_n,
  input  logic        safe_active_mem,
  input  logic        phy_cke,
  input  logic        phy_cs_n,
  input  logic        phy_ras_n,
  input  logic        phy_cas_n,
  input  logic        phy_we_n,
  input  logic [1:0]  phy_ba,
  input  logic [12:0] phy_addr,
  input  logic [31:0] phy_wdata,
  input  logic [3:0]  phy_wmask,
  input  logic        phy_wvalid,
  output logic [31:0] phy_rdata,
  output logic        phy_rvalid
);
  import dmc_memory_pkg::*;

  localparam int QUIET_CLOCKS = 28;
  localparam logic [3:0] NOP = 4'b0111;

  // command and write data stage
  logic        cke_q = 1'b1;
  logic [3:0]  command_q = NOP;
  logic [1:0]  ba_q = '0;
  logic [12:0] addr_q = '0;
  logic [31:0] wdata_q = '0;
  logic [3:0]  wmask_q = 4'hF;
  logic        wvalid_q = 1'b0;
  bit          cut = 1'b0;

  // read data stage
  logic [31:0] dq_out;
  logic        dq_out_valid;
  logic [31:0] rdata_q = '0;
  logic        rvalid_q = 1'b0;
  longint      drop_until = 0;

  int          quiet_left = 0;
  bit          checking = 1'b1;

  // At power-on the design's flops clear only at their first clock edges after the reset is
  // released. The model ignores the PHY until a reset has been asserted and the PHY then shows
  // the reset values once, since before that every output holds its start value.
  bit          armed = 1'b0;
  bit          reset_seen = 1'b0;

  initial begin
    phy_rdata = '0;
    phy_rvalid = 1'b0;
  end

  sdram_model #(
    .POWERUP_NS (POWERUP_NS)
  ) u_sdram (
    .clk                (clk),
    .controller_reset_n (rst_mem_n),
    .cke                (cut || !armed ? 1'b1 : cke_q),
    .command            (cut || !armed ? NOP : command_q),
    .ba                 (ba_q),
    .addr               (addr_q),
    .dq_in              (wdata_q),
    .dqm                (cut || !armed ? 4'hF : wmask_q),
    .dq_driven          (cut || !armed ? 1'b0 : wvalid_q),
    .dq_out             (dq_out),
    .dq_out_valid       (dq_out_valid)
  );

  // The PHY shares the memory reset, so read data of commands issued before one is dropped
  always @(negedge rst_mem_n) begin
    reset_seen = 1'b1;
    cut = 1'b1;
    drop_until = u_sdram.cycle + 16;
  end

  always @(posedge safe_active_mem or negedge safe_active_mem)
    quiet_left = QUIET_CLOCKS;

  always @(negedge clk) begin
    logic [3:0] command;
    command = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
    if (!armed && reset_seen && rst_mem_n && phy_cke && command == NOP && phy_wmask == 4'hF && !phy_wvalid && phy_addr == 0 && phy_ba == 0)
      armed = 1'b1;

    if (checking && armed && !rst_mem_n) begin
      if (!phy_cke || command != NOP || phy_wmask != 4'hF || phy_wvalid || phy_addr != 0 || phy_ba != 0 || phy_wdata != 0)
        report_error("PHY reset values", $sformatf("in memory reset: cke %b command %b ba %0d addr 0x%h wdata 0x%h wmask %b wvalid %b",
                                                   phy_cke, command, phy_ba, phy_addr, phy_wdata, phy_wmask, phy_wvalid));
    end

    if (quiet_left > 0) begin
      quiet_left--;
      if (checking && armed && ((!command[3] && command != NOP) || phy_wvalid))
        report_error("quiet boundary", $sformatf("command %b or phy_wvalid %b within %0d PHY clocks of a change of safe_active_mem",
                                                 command, phy_wvalid, QUIET_CLOCKS));
    end

    cke_q <= phy_cke;
    command_q <= command;
    ba_q <= phy_ba;
    addr_q <= phy_addr;
    wdata_q <= phy_wdata;
    wmask_q <= phy_wmask;
    wvalid_q <= phy_wvalid;
    cut <= 1'b0;

    phy_rdata <= rdata_q;
    phy_rvalid <= rvalid_q;
  end

  always @(posedge clk) begin
    rdata_q <= dq_out;
    rvalid_q <= dq_out_valid && rst_mem_n && u_sdram.cycle >= drop_until;
  end

endmodule
