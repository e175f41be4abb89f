// Each side runs this state machine and shows its state to the other through a two-flop
// synchronizer. A side clears its own crossing state on the edge that enters CLR, and only RUN may
// use the crossing, so a running peer never sees a pointer jump. The codes are RST 00, CLR 01,
// RUN 11 and DRN 10, and every transition below tests one bit of the peer's state.
module dmc_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] peer_state,
  input  logic       stopped,
  output logic [1:0] link_state,
  output logic       link_run,
  output logic       link_clear
);

  localparam logic [1:0] LINK_RST = 2'b00;
  localparam logic [1:0] LINK_CLR = 2'b01;
  localparam logic [1:0] LINK_RUN = 2'b11;
  localparam logic [1:0] LINK_DRN = 2'b10;

  // The synchronized copy resets to RUN, which RST ignores, so a stale value right after our own
  // reset can never let us clear while the peer still runs.
  logic [1:0] peer;

  dmc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (LINK_RUN)
  ) peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_state),
    .q     (peer)
  );

  logic [1:0] state_next;

  always_comb begin
    state_next = link_state;
    case (link_state)
      LINK_RST: begin
        if (!peer[1]) begin
          state_next = LINK_CLR;
        end
      end
      LINK_CLR: begin
        if (peer[0]) begin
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
          state_next = LINK_CLR;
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

endmodule
