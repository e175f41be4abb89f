// Configuration registers, packet staging and replay of the memory-side settings
//
// A configuration packet from port 0 is merged beat by beat into a staged copy of the four
// registers and waits there until the arbiter grants it. The grant makes the staged values current,
// and a packet that covers the memory-side registers then sends both of them through the command
// FIFO and is done once the FIFO read pointer has passed them. Only one packet is handled at a
// time, and after every link restart both memory-side registers are sent before the ports open.
module dmc_config
  import dmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run_core,
  input  logic        link_clear_core,

  // packet beats from port 0
  input  logic        cfg_beat_valid,
  input  logic        cfg_beat_first,
  input  logic [1:0]  cfg_beat_index,
  input  logic [63:0] cfg_beat_data,
  input  logic [7:0]  cfg_beat_strb,
  input  logic        cfg_commit,
  input  logic        cfg_abort,
  input  logic        cfg_release,
  output logic        cfg_idle,
  output logic        cfg_ready,
  output logic        cfg_done,
  output logic [1:0]  cfg_entries,

  // pattern generator
  input  logic        cfg_granted,
  input  logic        cfg_sent,
  output timing_t     cfg_timing,
  output refresh_t    cfg_refresh,
  output logic        replay_req,
  output logic        replay_done,

  // command FIFO pointers
  input  logic [3:0]  cf_wr_count,
  input  logic [3:0]  cf_rd_count,

  // core-side settings
  output logic [15:0] cfg_period,
  output logic [31:0] cfg_budget,
  output logic        cfg_apply
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] STAGE = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] SEND  = 3'd3;
  localparam logic [2:0] WAIT  = 3'd4;
  localparam logic [2:0] DONE  = 3'd5;

  logic [2:0]  state;
  timing_t     timing;
  refresh_t    refresh;
  timing_t     staged_timing;
  refresh_t    staged_refresh;
  logic [15:0] staged_period;
  logic [31:0] staged_budget;
  logic        memory_side;
  logic [3:0]  target;
  logic [3:0]  distance;
  logic        passed;

  function automatic logic [63:0] merge(input logic [63:0] old_value, input logic [63:0] data,
                                        input logic [7:0] strobe);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      merge[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
  endfunction

  // Postpone limits outside 1 to 8 are stored as the nearest legal value.
  function automatic logic [3:0] legal_limit(input logic [3:0] limit);
    if (limit == 4'd0) begin
      legal_limit = 4'd1;
    end else if (limit > 4'd8) begin
      legal_limit = 4'd8;
    end else begin
      legal_limit = limit;
    end
  endfunction

  // staged values
  timing_t     base_timing;
  refresh_t    base_refresh;
  logic [15:0] base_period;
  logic [31:0] base_budget;
  logic [33:0] merged_timing;
  logic [15:0] merged_refresh;
  logic [15:0] merged_period;
  logic [31:0] merged_budget;

  assign base_timing = cfg_beat_first ? timing : staged_timing;
  assign base_refresh = cfg_beat_first ? refresh : staged_refresh;
  assign base_period = cfg_beat_first ? cfg_period : staged_period;
  assign base_budget = cfg_beat_first ? cfg_budget : staged_budget;

  assign merged_timing = 34'(merge(64'(base_timing), cfg_beat_data, cfg_beat_strb));
  assign merged_refresh = 16'(merge(64'(base_refresh), cfg_beat_data, cfg_beat_strb));
  assign merged_period = 16'(merge(64'(base_period), cfg_beat_data, cfg_beat_strb));
  assign merged_budget = 32'(merge(64'(base_budget), cfg_beat_data, cfg_beat_strb));

  always_ff @(posedge clk) begin
    if (cfg_beat_valid) begin
      staged_timing <= (cfg_beat_index == CFG_TIMING) ? timing_t'(merged_timing) : base_timing;
      staged_refresh.interval <= (cfg_beat_index == CFG_REFRESH) ? merged_refresh[11:0]
                                                                 : base_refresh.interval;
      staged_refresh.postpone_limit <= (cfg_beat_index == CFG_REFRESH) ? legal_limit(merged_refresh[15:12])
                                                                       : base_refresh.postpone_limit;
      staged_period <= (cfg_beat_index == CFG_PERIOD) ? merged_period : base_period;
      staged_budget <= (cfg_beat_index == CFG_BUDGET) ? merged_budget : base_budget;
    end
    if (cfg_beat_valid && cfg_beat_first) begin
      memory_side <= !cfg_beat_index[1];
    end
  end

  // packet state
  assign distance = target - cf_rd_count;
  assign passed = distance == 4'd0 || distance > 4'd8;

  // A packet that is already done keeps that state through a link clear, so its queued response
  // still reports success.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (link_clear_core && state != DONE) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_beat_valid && cfg_beat_first) begin
            state <= STAGE;
          end
        end
        STAGE: begin
          if (cfg_abort) begin
            state <= IDLE;
          end else if (cfg_commit) begin
            state <= READY;
          end
        end
        READY: begin
          if (cfg_granted) begin
            state <= memory_side ? SEND : DONE;
          end
        end
        SEND: begin
          if (cfg_sent) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (passed) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (cfg_release) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The FIFO writes the last entry at this edge, so the pointer after it is one further.
  always_ff @(posedge clk) begin
    if (state == SEND && cfg_sent) begin
      target <= cf_wr_count + 4'd1;
    end
  end

  assign cfg_idle = state == IDLE;
  assign cfg_ready = state == READY;
  assign cfg_done = state == DONE;
  assign cfg_entries = memory_side ? 2'd2 : 2'd0;

  // current registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= TIMING_DEFAULT;
      refresh <= REFRESH_DEFAULT;
      cfg_period <= PERIOD_DEFAULT;
      cfg_budget <= {4{BUDGET_DEFAULT}};
      cfg_apply <= 1'b0;
    end else begin
      cfg_apply <= state == READY && cfg_granted;
      if (state == READY && cfg_granted) begin
        timing <= staged_timing;
        refresh <= staged_refresh;
        cfg_period <= staged_period;
        cfg_budget <= staged_budget;
      end
    end
  end

  // The first entry of a granted packet leaves in the grant clock, before the current registers load.
  assign cfg_timing = cfg_ready ? staged_timing : timing;
  assign cfg_refresh = cfg_ready ? staged_refresh : refresh;

  // replay after a link restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_done <= 1'b0;
    end else if (link_clear_core) begin
      replay_done <= 1'b0;
    end else if (cfg_sent) begin
      replay_done <= 1'b1;
    end
  end

  assign replay_req = link_run_core && !replay_done;

endmodule
