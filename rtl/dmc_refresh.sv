// Refresh timer and refresh debt
module dmc_refresh
  import dmc_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     safe_now_mem,
  input  refresh_t refresh_cfg,
  input  logic     init_busy,
  input  logic     ref_issue,
  output logic     ref_due,
  output logic     ref_force
);

  // The timer counts time in 10 ns units, so a clk_safe period counts two.
  logic [11:0] timer;
  logic [12:0] elapsed;
  logic        tick;

  assign elapsed = {1'b0, timer} + (safe_now_mem ? 13'd2 : 13'd1);
  assign tick    = elapsed >= {1'b0, refresh_cfg.interval};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 12'd0;
    end else if (init_busy) begin
      timer <= 12'd0;
    end else if (tick) begin
      timer <= 12'(elapsed - {1'b0, refresh_cfg.interval});
    end else begin
      timer <= elapsed[11:0];
    end
  end

  // debt
  logic [3:0] debt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debt <= 4'd0;
    end else if (init_busy) begin
      debt <= 4'd0;
    end else if (tick && !ref_issue && debt != 4'hF) begin
      debt <= debt + 4'd1;
    end else if (ref_issue && !tick && debt != 4'd0) begin
      debt <= debt - 4'd1;
    end
  end

  // A limit of 0 is taken as 1 and one above 8 as 8.
  logic [3:0] limit;

  always_comb begin
    if (refresh_cfg.postpone_limit == 4'd0) begin
      limit = 4'd1;
    end else if (refresh_cfg.postpone_limit > 4'd8) begin
      limit = 4'd8;
    end else begin
      limit = refresh_cfg.postpone_limit;
    end
  end

  assign ref_due   = debt != 4'd0;
  assign ref_force = debt >= limit;

endmodule
