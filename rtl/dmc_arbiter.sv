// Round-robin arbiter over the ports' head requests, credit holders first
module dmc_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_run_core,

  // head requests of the ports
  input  logic [3:0]       offer_valid,
  input  logic [3:0][1:0]  offer_kind,
  input  logic [3:0][2:0]  offer_bursts,
  input  logic [3:0][1:0]  offer_bank,
  input  logic [3:0][12:0] offer_row,
  input  logic [3:0][5:0]  offer_column,
  input  logic [3:0][4:0]  offer_slot,
  input  logic [3:0]       offer_more_next,
  input  logic [3:0]       has_credit,
  input  logic [3:0]       has_credit_next,

  // grant register, holding the granted request
  output logic             grant_valid,
  output logic [1:0]       grant_port,
  output logic [1:0]       grant_kind,
  output logic [2:0]       grant_bursts,
  output logic [1:0]       grant_bank,
  output logic [12:0]      grant_row,
  output logic [5:0]       grant_column,
  output logic [4:0]       grant_slot,
  input  logic             grant_ready,
  output logic [3:0]       grant_take
);

  logic [1:0] search_start;
  logic [3:0] candidate;
  logic [3:0] credited;
  logic [3:0] pool;
  logic       found;
  logic [1:0] pick;
  logic       load;
  logic       hold_class;
  logic       holding;
  logic       reserve;

  assign grant_take = (grant_valid && grant_ready) ? 4'b0001 << grant_port : 4'b0000;

  // A port whose offer is taken at this edge still shows it for one clock, so it is left out. The
  // port in the grant register is left out whether or not it is taken now, since the pick is only
  // loaded when it is, and grant_ready settles late in the clock.
  assign candidate = offer_valid & ~(grant_valid ? 4'b0001 << grant_port : 4'b0000);
  assign credited = candidate & has_credit;

  // A credited port's next request is offered two clocks after its grant is taken. If it has one,
  // only other credited ports may be picked until then, or a lone credited port would lose every
  // second pick to ports without credit. Whether the granted port holds credit and another request
  // is registered from the credit counters' and the port's next state, so it is exact in every
  // clock and still off the pick path.
  assign hold_class = reserve || grant_valid && holding;
  assign pool = (credited != 4'b0000) ? credited : hold_class ? 4'b0000 : candidate;

  // first port in pool from search_start
  always_comb begin
    found = 1'b0;
    pick = search_start;
    for (int step = 0; step < 4; step++) begin
      if (!found && pool[2'(search_start + step)]) begin
        found = 1'b1;
        pick = 2'(search_start + step);
      end
    end
  end

  assign load = !grant_valid || grant_ready;

  // grant register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_port <= 2'd0;
      search_start <= 2'd0;
      holding <= 1'b0;
      reserve <= 1'b0;
    end else if (!link_run_core) begin
      grant_valid <= 1'b0;
      holding <= 1'b0;
      reserve <= 1'b0;
    end else if (load) begin
      grant_valid <= found;
      holding <= found && has_credit_next[pick] && offer_more_next[pick];
      reserve <= grant_valid && holding;
      if (found) begin
        grant_port <= pick;
        search_start <= pick + 2'd1;
      end
    end else begin
      holding <= has_credit_next[grant_port] && offer_more_next[grant_port];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      grant_kind <= offer_kind[pick];
      grant_bursts <= offer_bursts[pick];
      grant_bank <= offer_bank[pick];
      grant_row <= offer_row[pick];
      grant_column <= offer_column[pick];
      grant_slot <= offer_slot[pick];
    end
  end

endmodule
