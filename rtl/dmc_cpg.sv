// Command-pattern generator: one command FIFO entry per burst of the granted request
//
// A granted request is split into one, two or four bursts on consecutive banks and buffer slots,
// one FIFO entry per clock. When the generator is idle the first entry is built straight from the
// grant, and a new grant is taken in the clock that emits the last entry of the previous one.
// Configuration sequences (a granted packet or the replay after a link restart) send the timing
// register and then the refresh register.
module dmc_cpg
  import dmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_run_core,
  input  logic             link_clear_core,

  // granted request
  input  logic             grant_valid,
  input  logic [1:0]       grant_port,
  input  logic [1:0]       grant_kind,
  input  logic [2:0]       grant_bursts,
  input  logic [1:0]       grant_bank,
  input  logic [12:0]      grant_row,
  input  logic [5:0]       grant_column,
  input  logic [4:0]       grant_slot,
  output logic             grant_ready,

  // write masks, addressed one clock ahead and read back one clock after the burst
  output logic [3:0]       mask_follow,
  output logic [4:0]       mask_slot,
  input  logic [3:0][31:0] mask_data,

  // configuration entries
  input  timing_t          cfg_timing,
  input  refresh_t         cfg_refresh,
  input  logic             replay_req,
  output logic             cfg_granted,
  output logic             cfg_sent,

  // command FIFO
  output logic             cf_push,
  output cmd_entry_t       cf_entry,
  input  logic             cf_full
);

  // sequence state, the burst after the one in the output register
  logic [2:0]  pending;
  logic [2:0]  pending_next;
  logic        busy;
  logic        final_burst;
  logic [1:0]  current_port;
  logic [1:0]  current_kind;
  logic [1:0]  current_bank;
  logic [12:0] current_row;
  logic [5:0]  current_column;
  logic [4:0]  current_slot;
  logic        current_second;

  logic        push_pending;
  logic        push_last_setting;
  logic        push_done;
  logic        output_free;
  logic        emit;
  logic        accept;
  logic        bypass;
  logic        start_replay;

  assign push_done = push_pending && link_run_core && !cf_full;
  assign output_free = !push_pending || push_done;
  assign emit = busy && output_free && link_run_core;

  assign grant_ready = link_run_core && !replay_req && (busy ? final_burst && emit : output_free);
  assign accept = grant_valid && grant_ready;
  assign bypass = accept && !busy && grant_bursts != 3'd0;
  assign start_replay = replay_req && link_run_core && !busy && !push_pending;

  assign cfg_granted = accept && grant_kind == KIND_CONFIG;
  assign cfg_sent = push_done && push_last_setting;

  // burst source, the sequence or the grant itself
  logic [1:0]  source_port;
  logic [1:0]  source_kind;
  logic [1:0]  source_bank;
  logic [12:0] source_row;
  logic [5:0]  source_column;
  logic [4:0]  source_slot;
  logic        source_second;

  assign source_port = busy ? current_port : grant_port;
  assign source_kind = busy ? current_kind : grant_kind;
  assign source_bank = busy ? current_bank : grant_bank;
  assign source_row = busy ? current_row : grant_row;
  assign source_column = busy ? current_column : grant_column;
  assign source_slot = busy ? current_slot : grant_slot;
  assign source_second = busy && current_second;

  // Owner of the source burst's write mask, or none for a read
  logic [3:0]  follow_write;
  logic [3:0]  mask_source;

  assign mask_source = busy ? follow_write : (grant_kind == KIND_WRITE) ? 4'b0001 << grant_port : 4'b0000;

  // entry of the source burst
  cmd_entry_t next_entry;

  always_comb begin
    next_entry.kind = source_kind;
    next_entry.port = source_port;
    next_entry.slot = source_slot;
    if (source_kind == KIND_CONFIG) begin
      next_entry.payload.setting.cfg_index = source_second ? CFG_REFRESH[0] : CFG_TIMING[0];
      next_entry.payload.setting.data = source_second ? 52'(cfg_refresh) : 52'(cfg_timing);
    end else begin
      next_entry.payload.burst.bank = source_bank;
      next_entry.payload.burst.row = source_row;
      next_entry.payload.burst.column = source_column;
      next_entry.payload.burst.mask = '1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else if (link_clear_core) begin
      push_pending <= 1'b0;
    end else if (emit || bypass) begin
      push_pending <= 1'b1;
    end else if (push_done) begin
      push_pending <= 1'b0;
    end
  end

  // Late mask
  // A port registers the mask of the burst in the clock that emits it, so the mask reaches the
  // output entry one clock later. The FIFO takes it straight from the ports in that clock, and the
  // entry keeps it for a push that has to wait.
  logic        mask_late;
  logic [3:0]  late_source;
  logic [31:0] late_mask;
  cmd_entry_t  entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_late <= 1'b0;
    end else begin
      mask_late <= (emit || bypass) && source_kind != KIND_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    if (emit || bypass) begin
      late_source <= mask_source;
    end
  end

  always_comb begin
    late_mask = (late_source == 4'b0000) ? '1 : '0;
    for (int p = 0; p < 4; p++) begin
      late_mask = late_mask | (mask_data[p] & {32{late_source[p]}});
    end
  end

  always_comb begin
    cf_entry = entry;
    if (mask_late) begin
      cf_entry.payload.burst.mask = late_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (emit || bypass) begin
      entry <= next_entry;
      push_last_setting <= source_kind == KIND_CONFIG && source_second;
    end else if (mask_late) begin
      entry.payload.burst.mask <= late_mask;
    end
  end

  assign cf_push = push_pending && link_run_core;

  // next sequence state
  logic [1:0]  port_next;
  logic [1:0]  kind_next;
  logic [1:0]  bank_next;
  logic [12:0] row_next;
  logic [5:0]  column_next;
  logic [4:0]  slot_next;
  logic        second_next;

  always_comb begin
    pending_next = pending;
    port_next = current_port;
    kind_next = current_kind;
    bank_next = current_bank;
    row_next = current_row;
    column_next = current_column;
    slot_next = current_slot;
    second_next = current_second;
    if (accept && busy) begin
      pending_next = grant_bursts;
      port_next = grant_port;
      kind_next = grant_kind;
      bank_next = grant_bank;
      row_next = grant_row;
      column_next = grant_column;
      slot_next = grant_slot;
      second_next = 1'b0;
    end else if (emit || bypass) begin
      pending_next = (busy ? pending : grant_bursts) - 3'd1;
      port_next = source_port;
      kind_next = source_kind;
      bank_next = source_bank + 2'd1;
      row_next = source_row;
      column_next = source_column;
      slot_next = source_slot + 5'd1;
      second_next = 1'b1;
    end else if (start_replay) begin
      pending_next = 3'd2;
      port_next = 2'd0;
      kind_next = KIND_CONFIG;
      slot_next = 5'd0;
      second_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
      busy <= 1'b0;
      final_burst <= 1'b0;
    end else if (link_clear_core) begin
      pending <= 3'd0;
      busy <= 1'b0;
      final_burst <= 1'b0;
    end else begin
      pending <= pending_next;
      busy <= pending_next != 3'd0;
      final_burst <= pending_next == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    current_port <= port_next;
    current_kind <= kind_next;
    current_bank <= bank_next;
    current_row <= row_next;
    current_column <= column_next;
    current_slot <= slot_next;
    current_second <= second_next;
  end

  // The port that owns the next write burst loads that slot as its mask address, so the mask is
  // read from a flop-addressed store in the clock that emits the burst.
  for (genvar p = 0; p < 4; p++) begin : g_follow
    assign mask_follow[p] = pending_next != 3'd0 && kind_next == KIND_WRITE && port_next == 2'(p);
  end

  assign mask_slot = slot_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_write <= 4'b0000;
    end else begin
      follow_write <= mask_follow;
    end
  end

endmodule
