// The FIFO holds eight entries in flops, written on the core clock and read on the memory clock,
// and its 4-bit Gray pointers cross through two-flop synchronizers. The pointers have no domain
// reset. Each side clears its own pointer when its link enters CLR, while the peer is known to keep
// off the crossing, and it sees entries or space only while its link runs.
module dmc_cmd_fifo
  import dmc_pkg::*;
(
  // core side
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       link_run_core,
  input  logic       link_clear_core,
  input  logic       cf_push,
  input  cmd_entry_t cf_entry,
  output logic       cf_full,
  output logic [3:0] cf_rd_count,
  output logic [3:0] cf_wr_count,

  // memory side
  input  logic       clk_mem,
  input  logic       rst_mem_n,
  input  logic       link_run_mem,
  input  logic       link_clear_mem,
  output logic       cf_valid,
  output logic       wr_copy_zero_mem,
  output cmd_entry_t cf_head,
  input  logic       cf_pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  cmd_entry_t storage [8];

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;

  // write side
  logic [3:0] rd_gray_core;
  logic       push;

  dmc_sync #(
    .WIDTH (4)
  ) rd_gray_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rd_gray),
    .q     (rd_gray_core)
  );

  logic       full_flag;
  logic [3:0] wr_gray_next;

  assign cf_full      = !link_run_core || full_flag;
  assign cf_rd_count  = link_run_core ? from_gray(rd_gray_core) : 4'd0;
  assign cf_wr_count  = wr_bin;
  assign push         = cf_push && !cf_full;
  assign wr_gray_next = push ? to_gray(wr_bin + 4'd1) : wr_gray;

  // The full flag is registered against the read pointer as it stands, which only moves on, so
  // the flag may stay set one clock longer than needed but never clears early.
  always_ff @(posedge clk_core) begin
    if (link_clear_core) begin
      full_flag <= 1'b0;
    end else begin
      full_flag <= wr_gray_next == {~rd_gray_core[3:2], rd_gray_core[1:0]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_clear_core) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= to_gray(wr_bin + 4'd1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      storage[wr_bin[2:0]] <= cf_entry;
    end
  end

  // read side
  logic [3:0] wr_gray_mem;

  dmc_sync #(
    .WIDTH (4)
  ) wr_gray_sync (
    .clk   (clk_mem),
    .rst_n (rst_mem_n),
    .d     (wr_gray),
    .q     (wr_gray_mem)
  );

  assign cf_valid = link_run_mem && rd_gray != wr_gray_mem;

  // The memory link starts only once its copy of the write pointer shows the core's clear.
  assign wr_copy_zero_mem = wr_gray_mem == 4'd0;
  assign cf_head  = storage[rd_bin[2:0]];

  always_ff @(posedge clk_mem) begin
    if (link_clear_mem) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (cf_pop && cf_valid) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

endmodule
