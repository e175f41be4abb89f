// Bursts leave the command FIFO strictly in order and wait in a table that holds one burst per
// bank. Each memory clock the issue loop checks the bank and bus timing counters and issues at most
// one command, which is the oldest burst's CAS, else the oldest legal precharge, else the activate
// of the oldest burst still closed. Refresh, configuration and initialization commands go out only
// when the table is empty and every bank is precharged.
module dmc_sched
  import dmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // command FIFO
  input  logic        cf_valid,
  input  cmd_entry_t  cf_head,
  output logic        cf_pop,

  // boundary quiet and link
  input  logic        hold_mem,
  output logic        quiet_ack_mem,
  output logic        bus_idle,

  // refresh
  output refresh_t    refresh_cfg,
  output logic        init_busy,
  output logic        ref_issue,
  input  logic        ref_due,
  input  logic        ref_force,

  // write buffer
  output logic        wq_push,
  output logic [1:0]  wq_port,
  output logic [4:0]  wq_slot,
  output logic [31:0] wq_mask,
  input  logic        wdata_ready,
  output logic        wr_issue,
  input  logic        wr_busy,
  output logic        wr_done,
  output logic [1:0]  wr_done_port,

  // read buffer
  output logic        rd_issue,
  output logic [1:0]  rd_issue_port,
  output logic [4:0]  rd_issue_slot,
  input  logic        rd_space,
  input  logic        rd_busy,

  // command to the PHY registers
  output logic [3:0]  cmd,
  output logic [1:0]  cmd_bank,
  output logic [12:0] cmd_addr
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_RD  = 4'b0101;
  localparam logic [3:0] CMD_WR  = 4'b0100;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_MRS = 4'b0000;

  // 100 us of 100 MHz clocks, and nine refreshes, both counted down to zero
  localparam logic [13:0] POWER_CLOCKS   = 14'd9999;
  localparam logic [13:0] INIT_REFRESHES = 14'd8;

  typedef enum logic [2:0] {
    SEQ_POWER,
    SEQ_PALL,
    SEQ_REF,
    SEQ_MRS,
    SEQ_FINISH,
    SEQ_RUN
  } seq_t;

  function automatic logic [3:0] minus_one(input logic [3:0] value);
    return (value == 4'd0) ? 4'd0 : value - 4'd1;
  endfunction

  // One-hot of the oldest requester. older[i][j] is set when bank i's burst entered before bank j's.
  function automatic logic [3:0] oldest(input logic [3:0] request, input logic [15:0] older);
    logic [3:0] pick;
    for (int i = 0; i < 4; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && request[j] && older[4*j+i]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // configuration
  timing_t  timing;
  refresh_t refresh;

  // burst table
  logic [3:0]        wait_act;
  logic [3:0]        wait_cas;
  logic [3:0]        wait_pre;
  logic [3:0]        is_write;
  logic [3:0][1:0]   port_of;
  logic [3:0][4:0]   slot_of;
  logic [3:0][12:0]  row_of;
  logic [3:0][5:0]   column_of;
  logic [15:0]       older;

  // A counter holds the clocks still to wait, so zero means legal. A command loads it with its
  // limit minus one.
  logic [3:0][3:0]   rcd_wait;
  logic [3:0][3:0]   ras_wait;
  logic [3:0][3:0]   rc_wait;
  logic [3:0][3:0]   rp_wait;
  logic [3:0][4:0]   cpre_wait;

  // bus counters
  logic [3:0]        rrd_wait;
  logic [3:0]        rd_wait;
  logic [3:0]        wr_wait;
  logic [3:0]        cmd_wait;

  // sequencer
  seq_t              seq;
  logic [13:0]       init_count;
  logic              refreshing;

  // head of the command FIFO
  logic       head_write;
  logic       head_burst;
  logic       head_config;
  logic [1:0] head_bank;
  timing_t    head_timing;
  refresh_t   head_refresh;
  logic       enter;

  assign head_write  = cf_head.kind == KIND_WRITE;
  assign head_config = cf_valid && cf_head.kind == KIND_CONFIG;
  assign head_burst  = cf_valid && cf_head.kind != KIND_CONFIG;
  assign head_bank   = cf_head.payload.burst.bank;

  assign head_timing  = timing_t'(cf_head.payload.setting.data[$bits(timing_t)-1:0]);
  assign head_refresh = refresh_t'(cf_head.payload.setting.data[$bits(refresh_t)-1:0]);

  // bank state
  logic [3:0] busy;
  logic [3:0] bank_ready;
  logic       table_empty;
  logic       settled;

  assign busy        = wait_act | wait_cas | wait_pre;
  assign table_empty = busy == 4'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ready[b] = rc_wait[b] == 4'd0 && rp_wait[b] == 4'd0;
    end
  end

  // nothing in flight, every data word moved and every bank precharged for tRP
  assign settled = table_empty && &bank_ready && cmd_wait == 4'd0 && !rd_busy && !wr_busy;

  // issue loop
  logic [3:0] act_candidate;
  logic [3:0] cas_candidate;
  logic [3:0] act_legal;
  logic [3:0] cas_legal;
  logic [3:0] pre_request;
  logic [3:0] pre_legal;
  logic       issue_act;
  logic       issue_cas;
  logic       issue_pre;
  logic [3:0] act_bank;
  logic [3:0] cas_bank;
  logic [3:0] pre_bank;
  logic [3:0] pick_bank;

  always_comb begin
    act_candidate = oldest(wait_act, older);
    cas_candidate = oldest(wait_act | wait_cas, older);
    for (int b = 0; b < 4; b++) begin
      act_legal[b] = act_candidate[b] && bank_ready[b] && rrd_wait == 4'd0 && cmd_wait == 4'd0;
      cas_legal[b] = cas_candidate[b] && wait_cas[b] && rcd_wait[b] == 4'd0
                  && (is_write[b] ? wr_wait == 4'd0 && wdata_ready : rd_wait == 4'd0 && rd_space);
      pre_request[b] = wait_pre[b] && ras_wait[b] == 4'd0 && cpre_wait[b] == 5'd0;
    end
    pre_legal = oldest(pre_request, older);
  end

  assign issue_cas = |cas_legal;
  assign issue_pre = !issue_cas && |pre_legal;
  assign issue_act = !issue_cas && !issue_pre && |act_legal;

  assign cas_bank  = issue_cas ? cas_legal : 4'd0;
  assign pre_bank  = issue_pre ? pre_legal : 4'd0;
  assign act_bank  = issue_act ? act_legal : 4'd0;
  assign pick_bank = cas_bank | pre_bank | act_bank;

  // fields of the picked burst
  logic        pick_write;
  logic [1:0]  pick_port;
  logic [4:0]  pick_slot;
  logic [1:0]  pick_index;
  logic [12:0] pick_row;
  logic [5:0]  pick_column;

  always_comb begin
    pick_write  = 1'b0;
    pick_port   = 2'd0;
    pick_slot   = 5'd0;
    pick_row    = 13'd0;
    pick_column = 6'd0;
    pick_index  = 2'd0;
    for (int b = 0; b < 4; b++) begin
      pick_write  = pick_write  | (pick_bank[b] & is_write[b]);
      pick_port   = pick_port   | ({2{pick_bank[b]}} & port_of[b]);
      pick_slot   = pick_slot   | ({5{pick_bank[b]}} & slot_of[b]);
      pick_row    = pick_row    | ({13{pick_bank[b]}} & row_of[b]);
      pick_column = pick_column | ({6{pick_bank[b]}} & column_of[b]);
      pick_index  = pick_index  | ({2{pick_bank[b]}} & 2'(b));
    end
  end

  // sequencer commands
  logic seq_pall;
  logic seq_ref;
  logic seq_mrs;
  logic run_ref;
  logic config_go;
  logic config_cas_change;
  logic finish_pop;
  logic init_start;

  assign init_start = seq == SEQ_POWER && init_count == 14'd0 && !hold_mem;
  assign seq_pall = seq == SEQ_PALL && cmd_wait == 4'd0 && table_empty && &bank_ready;
  assign seq_ref  = seq == SEQ_REF && cmd_wait == 4'd0;
  assign seq_mrs  = seq == SEQ_MRS && cmd_wait == 4'd0;

  assign run_ref = seq == SEQ_RUN && ref_due && settled && !hold_mem
                && (refreshing || ref_force || !cf_valid);

  assign config_go = seq == SEQ_RUN && head_config && settled && !hold_mem
                  && !refreshing && !ref_force;
  assign config_cas_change = cf_head.payload.setting.cfg_index == CFG_TIMING[0]
                          && head_timing.cas_latency != timing.cas_latency;
  assign finish_pop = seq == SEQ_FINISH && cmd_wait == 4'd0 && !init_busy && head_config;

  // table entry
  assign enter = head_burst && seq == SEQ_RUN && !hold_mem && !refreshing && !ref_force
              && !busy[head_bank];

  assign cf_pop = enter || (config_go && !config_cas_change) || finish_pop;

  assign wq_push = enter && head_write;
  assign wq_port = cf_head.port;
  assign wq_slot = cf_head.slot;
  assign wq_mask = cf_head.payload.burst.mask;

  // burst table and age order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_act <= 4'd0;
      wait_cas <= 4'd0;
      wait_pre <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (enter && head_bank == 2'(b)) begin
          wait_act[b] <= 1'b1;
        end else if (act_bank[b]) begin
          wait_act[b] <= 1'b0;
        end
        if (act_bank[b]) begin
          wait_cas[b] <= 1'b1;
        end else if (cas_bank[b]) begin
          wait_cas[b] <= 1'b0;
        end
        if (cas_bank[b]) begin
          wait_pre[b] <= 1'b1;
        end else if (pre_bank[b]) begin
          wait_pre[b] <= 1'b0;
        end
      end
    end
  end

  // Burst fields and age bits need no reset, because the wait flags qualify every use.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (enter && head_bank == 2'(b)) begin
        is_write[b]  <= head_write;
        port_of[b]   <= cf_head.port;
        slot_of[b]   <= cf_head.slot;
        row_of[b]    <= cf_head.payload.burst.row;
        column_of[b] <= cf_head.payload.burst.column;
        for (int j = 0; j < 4; j++) begin
          if (j != b) begin
            older[4*b+j] <= 1'b0;
            older[4*j+b] <= 1'b1;
          end
        end
      end
    end
  end

  // bank counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcd_wait  <= '0;
      ras_wait  <= '0;
      rc_wait   <= '0;
      rp_wait   <= '0;
      cpre_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (act_bank[b]) begin
          rcd_wait[b] <= minus_one(timing.t_rcd);
          ras_wait[b] <= minus_one(timing.t_ras);
          rc_wait[b]  <= minus_one(timing.t_rc);
        end else begin
          rcd_wait[b] <= minus_one(rcd_wait[b]);
          ras_wait[b] <= minus_one(ras_wait[b]);
          rc_wait[b]  <= minus_one(rc_wait[b]);
        end

        if (pre_bank[b] || seq_pall) begin
          rp_wait[b] <= minus_one(timing.t_rp);
        end else begin
          rp_wait[b] <= minus_one(rp_wait[b]);
        end

        // A read may close at RD + 8, a write only tWR after its last word at WR + 7.
        if (cas_bank[b]) begin
          cpre_wait[b] <= is_write[b] ? 5'd7 + 5'(minus_one(timing.t_wr)) : 5'd7;
        end else if (cpre_wait[b] != 5'd0) begin
          cpre_wait[b] <= cpre_wait[b] - 5'd1;
        end
      end
    end
  end

  // bus counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrd_wait <= 4'd0;
      rd_wait  <= 4'd0;
      wr_wait  <= 4'd0;
    end else begin
      if (issue_act) begin
        rrd_wait <= minus_one(timing.t_rrd);
      end else begin
        rrd_wait <= minus_one(rrd_wait);
      end

      // A write after a read waits for the last read word at RD + CL + 7, plus one idle clock.
      if (issue_cas) begin
        rd_wait <= 4'd7;
        wr_wait <= pick_write ? 4'd7 : 4'd8 + 4'(timing.cas_latency);
      end else begin
        rd_wait <= minus_one(rd_wait);
        wr_wait <= minus_one(wr_wait);
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq        <= SEQ_POWER;
      init_count <= POWER_CLOCKS;
      init_busy  <= 1'b1;
      cmd_wait   <= 4'd0;
      refreshing <= 1'b0;
      timing     <= TIMING_DEFAULT;
      refresh    <= REFRESH_DEFAULT;
    end else begin
      cmd_wait <= minus_one(cmd_wait);

      if (seq == SEQ_RUN && ref_force) begin
        refreshing <= 1'b1;
      end else if (!ref_due) begin
        refreshing <= 1'b0;
      end

      case (seq)
        SEQ_POWER: begin
          if (init_count != 14'd0) begin
            init_count <= init_count - 14'd1;
          end else if (init_start) begin
            cmd_wait <= minus_one(timing.t_rfc);
            seq      <= SEQ_PALL;
          end
        end

        SEQ_PALL: begin
          if (seq_pall) begin
            cmd_wait   <= minus_one(timing.t_rp);
            init_count <= INIT_REFRESHES;
            seq        <= seq_t'(init_busy ? SEQ_REF : SEQ_MRS);
          end
        end

        SEQ_REF: begin
          if (seq_ref) begin
            cmd_wait <= minus_one(timing.t_rfc);
            if (init_count == 14'd0) begin
              seq <= SEQ_MRS;
            end else begin
              init_count <= init_count - 14'd1;
            end
          end
        end

        SEQ_MRS: begin
          if (seq_mrs) begin
            cmd_wait <= minus_one(timing.t_mrd);
            seq      <= SEQ_FINISH;
          end
        end

        SEQ_FINISH: begin
          if (cmd_wait == 4'd0) begin
            init_busy <= 1'b0;
            seq       <= SEQ_RUN;
          end
        end

        default: begin
          if (run_ref) begin
            cmd_wait <= minus_one(timing.t_rfc);
          end
          if (config_go) begin
            if (cf_head.payload.setting.cfg_index == CFG_REFRESH[0]) begin
              refresh <= head_refresh;
            end else begin
              timing <= head_timing;
            end
            if (config_cas_change) begin
              seq <= SEQ_PALL;
            end
          end
        end
      endcase
    end
  end

  assign refresh_cfg = refresh;

  // next command
  logic [3:0]  cmd_next;
  logic [12:0] addr_next;

  always_comb begin
    cmd_next  = CMD_NOP;
    addr_next = 13'd0;
    if (issue_cas) begin
      cmd_next  = pick_write ? CMD_WR : CMD_RD;
      addr_next = {4'd0, pick_column, 3'd0};
    end else if (issue_pre) begin
      cmd_next  = CMD_PRE;
    end else if (issue_act) begin
      cmd_next  = CMD_ACT;
      addr_next = pick_row;
    end else if (seq_pall) begin
      cmd_next  = CMD_PRE;
      addr_next = 13'h0400;
    end else if (seq_ref || run_ref) begin
      cmd_next  = CMD_REF;
    end else if (seq_mrs) begin
      cmd_next  = CMD_MRS;
      addr_next = {6'd0, 1'b0, timing.cas_latency, 1'b0, 3'b011};
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd           <= CMD_NOP;
      cmd_bank      <= 2'd0;
      cmd_addr      <= 13'd0;
      rd_issue      <= 1'b0;
      wr_issue      <= 1'b0;
      rd_issue_port <= 2'd0;
      rd_issue_slot <= 5'd0;
      wr_done       <= 1'b0;
      wr_done_port  <= 2'd0;
      ref_issue     <= 1'b0;
    end else begin
      cmd           <= cmd_next;
      cmd_bank      <= pick_index;
      cmd_addr      <= addr_next;
      rd_issue      <= issue_cas && !pick_write;
      wr_issue      <= issue_cas && pick_write;
      rd_issue_port <= pick_port;
      rd_issue_slot <= pick_slot;
      wr_done       <= issue_pre && pick_write;
      wr_done_port  <= pick_port;
      ref_issue     <= seq_ref || run_ref;
    end
  end

  // quiet and idle
  logic idle_now;
  logic starting;

  assign idle_now = table_empty && !rd_busy && !wr_busy && cmd == CMD_NOP
                 && (seq == SEQ_RUN || seq == SEQ_POWER);

  // The memory link acts on bus_idle one clock after it is registered, so the flag also counts a
  // burst, configuration entry, refresh or initialization taken at this edge. Once the link has
  // left RUN the FIFO shows no entry, and only refreshes and the initialization can start, which
  // move no pointer.
  assign starting = enter || config_go || run_ref || init_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_idle      <= 1'b0;
      quiet_ack_mem <= 1'b0;
    end else begin
      bus_idle      <= idle_now && !starting;
      quiet_ack_mem <= hold_mem && idle_now;
    end
  end

endmodule
