// Per-port credit budgets, reloaded every credit period
module dmc_credit
  import dmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_period,
  input  logic [31:0] cfg_budget,
  input  logic        cfg_apply,

  input  logic [3:0]  grant_take,
  input  logic [2:0]  grant_bursts,

  output logic [3:0]  has_credit,
  output logic [3:0]  has_credit_next
);

  logic [15:0] period_count;
  logic        reload;

  // A new setting waits in the configuration registers and is only read here at the boundary, so
  // the running period ends at its old length and the new budgets start with the next one.
  assign reload = period_count == 16'd0;

  // period counter, a period of 0 counts 65536 clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= PERIOD_DEFAULT - 16'd1;
    end else if (reload) begin
      period_count <= cfg_period - 16'd1;
    end else begin
      period_count <= period_count - 16'd1;
    end
  end

  // credit counters
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0] credit;
    logic [7:0] base;
    logic       covered;
    logic [7:0] left_after;
    logic [7:0] credit_next;

    // Both outcomes are formed from flops alone and the take, which settles late in the clock,
    // only selects between them, since has_credit_next feeds the arbiter's register in the same
    // clock.
    assign base = reload ? cfg_budget[8*p +: 8] : credit;
    assign covered = base > {5'd0, grant_bursts};
    assign left_after = covered ? base - {5'd0, grant_bursts} : 8'd0;
    assign credit_next = grant_take[p] ? left_after : base;
    assign has_credit_next[p] = grant_take[p] ? covered : base != 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit <= BUDGET_DEFAULT;
        has_credit[p] <= 1'b1;
      end else begin
        credit <= credit_next;
        has_credit[p] <= has_credit_next[p];
      end
    end
  end

endmodule
