// Each side runs this state machine and shows its state to the other through a two-flop
// synchronizer. A side clears its own crossing state on the edge that enters CLR, and only RUN may
// use the crossing, so a running peer never sees a pointer jump. The codes are RST 00, CLR 01,
// RUN 11 and DRN 10, and every transition flips one bit, so a copy never shows a state that the
// peer did not have.
module dmc_link #(
  parameter bit START_ON_PEER_RUN = 1'b0,
  parameter int RUN_COPIES        = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] peer_state,
  input  logic       peer_reset_n,
  input  logic       stopped,
  input  logic       start_ok,
  output logic [1:0] link_state,
  output logic       link_run,
  output logic       link_clear,
  output logic [RUN_COPIES-1:0] link_run_copy
);

  localparam logic [1:0] LINK_RST = 2'b00;
  localparam logic [1:0] LINK_CLR = 2'b01;
  localparam logic [1:0] LINK_RUN = 2'b11;
  localparam logic [1:0] LINK_DRN = 2'b10;

  // The copy resets to DRN, so a side never leaves reset before it has seen its peer at all.
  logic [1:0] peer_copy;
  logic [1:0] peer;

  dmc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (LINK_DRN)
  ) peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_state),
    .q     (peer_copy)
  );

  // A short reset of the peer can come and go while our root is stopped for a switch, so the peer's
  // reset, caught and synchronized on our root, counts as RST too.
  assign peer = peer_reset_n ? peer_copy : LINK_RST;

  logic       peer_ready;
  logic [1:0] state_next;

  assign peer_ready = START_ON_PEER_RUN ? peer == LINK_RUN : peer[0];

  always_comb begin
    state_next = link_state;
    case (link_state)
      LINK_RST: begin
        if (!peer[1]) begin
          state_next = LINK_CLR;
        end
      end
      LINK_CLR: begin
        if (peer_ready && start_ok) begin
          state_next = LINK_RUN;
        end
      end
      LINK_RUN: begin
        if (!peer[0]) begin
          state_next = LINK_DRN;
        end
      end
      default: begin
        if (stopped) begin
          state_next = LINK_RST;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= LINK_RST;
    end else begin
      link_state <= state_next;
    end
  end

  assign link_run   = link_state == LINK_RUN;
  assign link_clear = state_next == LINK_CLR && link_state != LINK_CLR;

  // Registered copies of link_run, one for each group of its many loads, so that each can be placed
  // near its group. They are kept apart in synthesis, which would otherwise merge them.
  for (genvar copy = 0; copy < RUN_COPIES; copy++) begin : g_run_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_run_copy[copy] <= 1'b0;
      end else begin
        link_run_copy[copy] <= state_next == LINK_RUN;
      end
    end
  end

endmodule
