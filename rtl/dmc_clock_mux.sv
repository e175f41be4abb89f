// Glitch-free root clock mux of one domain, with its switch handshake and the scan bypass
//
// Each source has a gate and a two-flop enable chain, reset by a synchronizer on that source. A
// chain takes its request only while the other side's gate latch is closed, so one gate always
// shuts before the other opens and every root pulse is a whole pulse of one source. A state
// machine on the root quiets the domain's boundary, flips the request, waits for the new source and
// keeps the boundary quiet for 32 root clocks after every reset and switch. Every reset restarts
// the root on clk_safe, which is how we recover a domain whose fast source has stopped.
module dmc_clock_mux (
  input  logic clk_fast,
  input  logic clk_safe,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_root_n,
  input  logic safe_sel,
  output logic clk_root,
  output logic safe_active,
  output logic hold,
  input  logic quiet_ack,
  output logic safe_now
);

  localparam int SETTLE_CLOCKS = 32;
  localparam int SETTLE_BITS = $clog2(SETTLE_CLOCKS);
  localparam logic [SETTLE_BITS-1:0] SETTLE_LAST = SETTLE_BITS'(SETTLE_CLOCKS - 1);

  typedef enum logic [2:0] {
    START,
    SETTLE,
    OPEN,
    DRAIN,
    SWITCH
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   safe_request;
  logic                   select_now;
  logic                   fast_status;
  logic                   safe_status;
  logic                   status_match;
  logic                   fast_rst_n;
  logic                   fast_enable;
  logic                   fast_latched;
  logic                   fast_gclk;
  logic                   safe_rst_n;
  logic                   safe_enable;
  logic                   safe_latched;
  logic                   safe_gclk;
  logic                   clk_mixed;
  logic                   reset_held;
  logic                   gate_clear_n;

  // Gate latch clear. The latches are cleared only once rst_n has been low for two clk_safe edges,
  // because clearing them at once would cut a running clock pulse short. A latch whose source runs
  // has closed by then, so the clear only acts on a source that has stopped high.
  dmc_reset_sync gate_clear_sync (
    .clk        (clk_safe),
    .rst_n      (!rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (reset_held)
  );

  assign gate_clear_n = !reset_held;

  // Fast side
  dmc_reset_sync fast_reset (
    .clk        (clk_fast),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (fast_rst_n)
  );

  dmc_sync fast_chain (
    .clk   (clk_fast),
    .rst_n (fast_rst_n),
    .d     (!safe_request && !safe_latched),
    .q     (fast_enable)
  );

  dmc_clock_gate_clear fast_gate (
    .clk            (clk_fast),
    .enable         (fast_enable),
    .rst_n          (gate_clear_n),
    .gclk           (fast_gclk),
    .enable_latched (fast_latched)
  );

  // Safe side
  dmc_reset_sync safe_reset (
    .clk        (clk_safe),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (safe_rst_n)
  );

  dmc_sync safe_chain (
    .clk   (clk_safe),
    .rst_n (safe_rst_n),
    .d     (safe_request && !fast_latched),
    .q     (safe_enable)
  );

  dmc_clock_gate_clear safe_gate (
    .clk            (clk_safe),
    .enable         (safe_enable),
    .rst_n          (gate_clear_n),
    .gclk           (safe_gclk),
    .enable_latched (safe_latched)
  );

  assign safe_active = safe_enable;

  // Root and test bypass. Kit cells are instantiated so that synthesis keeps the clock path as drawn.
  sg13g2_or2_1 root_or (
    .A (fast_gclk),
    .B (safe_gclk),
    .X (clk_mixed)
  );

  sg13g2_mux2_1 root_mux (
    .A0 (clk_mixed),
    .A1 (clk_scan),
    .S  (test_mode),
    .X  (clk_root)
  );

  // Select and status in the root domain
  dmc_sync select_sync (
    .clk   (clk_root),
    .rst_n (rst_root_n),
    .d     (safe_sel),
    .q     (select_now)
  );

  dmc_sync #(
    .WIDTH (2)
  ) status_sync (
    .clk   (clk_root),
    .rst_n (rst_root_n),
    .d     ({fast_enable, safe_enable}),
    .q     ({fast_status, safe_status})
  );

  assign status_match = (safe_status == safe_request) && (fast_status != safe_request);
  assign safe_now = safe_status;

  // Switch handshake
  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (status_match) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settle_count == SETTLE_LAST && select_now != safe_request) begin
          state_next = DRAIN;
        end else if (settle_count == SETTLE_LAST) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (select_now != safe_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet_ack) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        if (status_match) begin
          state_next = SETTLE;
        end
      end
      default: begin
        state_next = START;
      end
    endcase
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      state <= START;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      settle_count <= '0;
    end else if (state == SETTLE) begin
      settle_count <= settle_count + 1'b1;
    end else begin
      settle_count <= '0;
    end
  end

  // The request resets to the safe side, so that a reset recovers a domain whose fast source has
  // stopped. If the select has gone back while the boundary drained, the request stays.
  always_ff @(posedge clk_root or negedge rst_root_n) begin
    if (!rst_root_n) begin
      safe_request <= 1'b1;
    end else if (state == DRAIN && quiet_ack) begin
      safe_request <= select_now;
    end
  end

  assign hold = state != OPEN;

endmodule
