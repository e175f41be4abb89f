// Reset of the other domain, caught on this root and synchronized as data
module dmc_reset_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  output logic peer_reset_n
);

  // The catcher clears at once and holds until the first edge after the peer's reset ends, so a
  // reset that comes and goes while our root is stopped is still seen. It clears at any time and
  // its release can miss recovery, so only the synchronizer reads it.
  logic caught_n;

  always_ff @(posedge clk or negedge peer_rst_n) begin
    if (!peer_rst_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // Our own reset sets the synchronizer to "no peer reset", so that after our release the link
  // goes by its copy of the peer's state, which resets to DRN.
  dmc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) caught_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (caught_n),
    .q     (peer_reset_n)
  );

endmodule
