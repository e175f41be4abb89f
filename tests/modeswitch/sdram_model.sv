// PHY and SDR SDRAM stand-in with the command, timing and refresh checks the switch can break
`timescale 1ns/1ps

module sdram_model #(
  parameter real OUTPUT_DELAY = 5.0
) (
  input  logic        clk,
  input  logic        rst_mem_n,
  input  logic        enable,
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

  import modeswitch_pkg::*;

  // Datasheet figures in ns, so that they hold at any clock
  localparam realtime T_RCD = 20.0;
  localparam realtime T_RP = 20.0;
  localparam realtime T_RAS = 45.0;
  localparam realtime T_RC = 67.5;
  localparam realtime T_RRD = 15.0;
  localparam realtime T_WR = 15.0;
  localparam realtime T_RFC = 66.0;
  localparam realtime T_REFI = 7800.0;
  localparam realtime T_INIT = 100000.0;

  // A netlist run shortens the controller's power-up wait and sets this to match
  realtime init_wait = T_INIT;
  localparam int MRD_CLOCKS = 2;
  localparam int INIT_REFRESHES = 9;
  localparam int POSTPONE_LIMIT = 8;

  localparam logic [3:0] CMD_MRS = 4'b0000;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_WR = 4'b0100;
  localparam logic [3:0] CMD_RD = 4'b0101;
  localparam logic [3:0] CMD_NOP = 4'b0111;

  // Storage covers rows with bits 10:2 clear and columns below 128, which is all the masters use
  logic [31:0] memory [0:8191];

  function automatic integer word_index(input logic [1:0] bank, input logic [12:0] row,
                                        input logic [8:0] column);
    if (row[10:2] != 0 || column[8:7] != 0) return -1;
    return {row[12:11], row[1:0], column[6:3], bank, column[2:0]};
  endfunction

  initial begin
    logic [25:0] address;
    for (int index = 0; index < 8192; index++) begin
      address = {index[12:11], 9'd0, index[10:9], 2'd0, index[8:5], index[4:3], index[2:0], 2'b00};
      memory[index] = {fresh_byte(address + 3), fresh_byte(address + 2), fresh_byte(address + 1),
                       fresh_byte(address)};
    end
  end

  // Bank, bus and refresh state
  logic        bank_open [0:3];
  logic [12:0] bank_row [0:3];
  logic        bank_wrote [0:3];
  realtime     act_time [0:3];
  realtime     pre_time [0:3];
  realtime     write_end [0:3];
  integer      read_edge [0:3];
  realtime     last_act = -1.0e9;
  realtime     last_ref = -1.0e9;
  realtime     release_time = -1.0;
  realtime     refresh_start = 0.0;
  integer      mrs_edge = -100;
  integer      cas_latency = 3;
  logic        initialized = 1'b0;
  logic        refresh_late = 1'b0;
  integer      init_refreshes = 0;
  integer      refreshes = 0;
  integer      edge_count = 0;
  integer      bus_free_edge = 0;
  integer      read_end_edge = -100;
  integer      write_words = 0;
  integer      write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;
  logic        pipe_valid [0:63];
  logic [31:0] pipe_data [0:63];
  logic [3:0]  sampled_command = CMD_NOP;
  logic        sampled_wvalid = 1'b0;
  integer      reads = 0;
  integer      writes = 0;
  integer      total_refreshes = 0;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 1'b0;
      bank_wrote[bank] = 1'b0;
      act_time[bank] = -1.0e9;
      pre_time[bank] = -1.0e9;
      write_end[bank] = -1.0e9;
      read_edge[bank] = -100;
    end
    for (int slot = 0; slot < 64; slot++) pipe_valid[slot] = 1'b0;
    phy_rvalid = 1'b0;
    phy_rdata = 32'd0;
  end

  always @(posedge rst_mem_n) release_time = $realtime;

  always @(negedge rst_mem_n) begin
    initialized = 1'b0;
    init_refreshes = 0;
  end

  // Precharge of one bank
  task automatic precharge(input integer bank, input realtime now);
    if (!bank_open[bank]) return;
    if (now - act_time[bank] < T_RAS) fail("DRAM", $sformatf("PRE of bank %0d within tRAS", bank));
    if (bank_wrote[bank] && write_words > 0 && write_bank == bank) begin
      fail("DRAM", $sformatf("PRE of bank %0d during its write burst", bank));
    end
    if (bank_wrote[bank] && now - write_end[bank] < T_WR) begin
      fail("DRAM", $sformatf("PRE of bank %0d within tWR", bank));
    end
    if (!bank_wrote[bank] && edge_count - read_edge[bank] < 8) begin
      fail("DRAM", $sformatf("PRE of bank %0d within 8 clocks of its RD", bank));
    end
    bank_open[bank] = 1'b0;
    pre_time[bank] = now;
  endtask

  task automatic column_command(input logic write, input realtime now);
    integer bank;
    integer index;
    logic [8:0] column;

    bank = phy_ba;
    column = phy_addr[8:0];
    if (!initialized) fail("INIT", "RD or WR before the mode register was set");
    if (!bank_open[bank]) fail("DRAM", $sformatf("RD or WR to closed bank %0d", bank));
    if (now - act_time[bank] < T_RCD) fail("DRAM", $sformatf("RD or WR to bank %0d within tRCD", bank));
    if (column[2:0] != 0 || phy_addr[12:9] != 0) begin
      fail("DRAM", $sformatf("RD or WR address 0x%h is not a burst start without auto precharge",
                             phy_addr));
    end

    if (write) begin
      if (edge_count < bus_free_edge || edge_count < read_end_edge + 2) begin
        fail("DRAM", "WR data collides with earlier data on the bus");
      end
      bus_free_edge = edge_count + 8;
      write_words = 8;
      write_bank = bank;
      write_row = bank_row[bank];
      write_column = column;
      bank_wrote[bank] = 1'b1;
      writes = writes + 1;
    end else begin
      if (edge_count + cas_latency < bus_free_edge) begin
        fail("DRAM", "RD data collides with earlier data on the bus");
      end
      bus_free_edge = edge_count + cas_latency + 8;
      read_end_edge = edge_count + cas_latency + 7;
      read_edge[bank] = edge_count;
      bank_wrote[bank] = 1'b0;
      reads = reads + 1;

      // The PHY adds two register stages to the CAS latency
      for (int word = 0; word < 8; word++) begin
        index = word_index(bank[1:0], bank_row[bank], column + word);
        if (index < 0) begin
          fail("DRAM", $sformatf("RD outside the tested rows (row 0x%h)", bank_row[bank]));
          index = 0;
        end
        pipe_valid[(edge_count + cas_latency + 1 + word) % 64] = 1'b1;
        pipe_data[(edge_count + cas_latency + 1 + word) % 64] = memory[index];
      end
    end
  endtask

  always @(posedge clk) begin
    realtime    now;
    logic [3:0] command;
    integer     index;
    integer     owed;

    now = $realtime;
    edge_count = edge_count + 1;
    command = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
    sampled_command = command;
    sampled_wvalid = phy_wvalid;
    if (phy_cs_n) command = CMD_NOP;

    // Read data leaves the PHY 5 ns after its clock edge, the input delay of the PHY interface
    phy_rvalid <= #(OUTPUT_DELAY) pipe_valid[edge_count % 64];
    phy_rdata <= #(OUTPUT_DELAY) pipe_valid[edge_count % 64] ? pipe_data[edge_count % 64] : 32'd0;
    pipe_valid[edge_count % 64] = 1'b0;

    if (enable) begin
      if (phy_cke !== 1'b1) fail("DRAM", "CKE not high");
      if ($isunknown(command)) fail("DRAM", "unknown command");

      if (command != CMD_NOP) begin
        if (release_time < 0.0 || now - release_time < init_wait) begin
          fail("INIT", "command other than NOP within 100 us of the memory reset release");
        end
        if (now - last_ref < T_RFC) fail("DRAM", "command within tRFC of a REF");
        if (edge_count - mrs_edge < MRD_CLOCKS) fail("DRAM", "command within tMRD of the MRS");
      end

      case (command)
        CMD_NOP: begin
        end
        CMD_ACT: begin
          if (!initialized) fail("INIT", "ACT before the mode register was set");
          if (bank_open[phy_ba]) fail("DRAM", $sformatf("ACT to open bank %0d", phy_ba));
          if (now - pre_time[phy_ba] < T_RP) fail("DRAM", $sformatf("ACT to bank %0d within tRP", phy_ba));
          if (now - act_time[phy_ba] < T_RC) fail("DRAM", $sformatf("ACT to bank %0d within tRC", phy_ba));
          if (now - last_act < T_RRD) fail("DRAM", "ACT within tRRD");
          bank_open[phy_ba] = 1'b1;
          bank_row[phy_ba] = phy_addr;
          act_time[phy_ba] = now;
          last_act = now;
        end
        CMD_RD: begin
          column_command(1'b0, now);
        end
        CMD_WR: begin
          column_command(1'b1, now);
        end
        CMD_PRE: begin
          if (phy_addr[10]) begin
            for (int bank = 0; bank < 4; bank++) begin
              precharge(bank, now);
              pre_time[bank] = now;
            end
          end else begin
            precharge(phy_ba, now);
          end
        end
        CMD_REF: begin
          for (int bank = 0; bank < 4; bank++) begin
            if (bank_open[bank]) fail("DRAM", $sformatf("REF with bank %0d open", bank));
            if (now - pre_time[bank] < T_RP) fail("DRAM", "REF within tRP of a precharge");
          end
          last_ref = now;
          total_refreshes = total_refreshes + 1;
          if (initialized) refreshes = refreshes + 1;
          else init_refreshes = init_refreshes + 1;
        end
        CMD_MRS: begin
          for (int bank = 0; bank < 4; bank++) begin
            if (bank_open[bank]) fail("DRAM", $sformatf("MRS with bank %0d open", bank));
            if (now - pre_time[bank] < T_RP) fail("DRAM", "MRS within tRP of a precharge");
          end
          if (phy_addr[3:0] != 4'b0011 || phy_addr[12:7] != 0 || phy_ba != 0
              || (phy_addr[6:4] != 2 && phy_addr[6:4] != 3)) begin
            fail("DRAM", $sformatf("MRS value 0x%h is not BL8 sequential with CL 2 or 3", phy_addr));
          end
          cas_latency = phy_addr[6:4];
          mrs_edge = edge_count;
          if (!initialized) begin
            if (init_refreshes < INIT_REFRESHES) begin
              fail("INIT", $sformatf("MRS after only %0d refreshes", init_refreshes));
            end
            initialized = 1'b1;
            refresh_start = now;
            refreshes = 0;
            $display("INFO %0.3f ns: DRAM initialized, CL %0d", now, cas_latency);
          end
        end
        default: begin
          fail("DRAM", $sformatf("unknown command %b", command));
        end
      endcase

      // Write words, word 0 with the WR command
      if (write_words > 0) begin
        if (phy_wvalid !== 1'b1) fail("DRAM", "write word missing from its burst");
        index = word_index(write_bank[1:0], write_row, write_column + 8 - write_words);
        if (index < 0) begin
          fail("DRAM", $sformatf("WR outside the tested rows (row 0x%h)", write_row));
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (!phy_wmask[lane]) memory[index][8 * lane +: 8] = phy_wdata[8 * lane +: 8];
          end
        end
        write_words = write_words - 1;
        if (write_words == 0) write_end[write_bank] = now;
      end else if (phy_wvalid !== 1'b0) begin
        fail("DRAM", "phy_wvalid outside a write burst");
      end

      // At most eight refreshes postponed, counted from the end of initialization
      if (initialized && !refresh_late) begin
        owed = $rtoi((now - refresh_start) / T_REFI);
        if (owed - refreshes > POSTPONE_LIMIT) begin
          fail("REFRESH", $sformatf("%0d refreshes owed after %0.1f us", owed - refreshes,
                                    (now - refresh_start) / 1000.0));
          refresh_late = 1'b1;
        end
      end
    end
  end

endmodule
