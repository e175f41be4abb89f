// Scheduler and data buffering of the DRAM controller
module dmc_top #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk_core_src,
  input  logic        clk_mem_src,
  input  logic        clk_safe,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        safe_sel_core,
  input  logic        safe_sel_mem,
  output logic        safe_active_core,
  output logic        safe_active_mem,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        p0_req_valid,
  output logic        p0_req_ready,
  input  logic [31:0] p0_req_addr,
  input  logic        p0_req_write,
  input  logic [1:0]  p0_req_size,
  input  logic [63:0] p0_req_wdata,
  input  logic [7:0]  p0_req_wstrb,
  input  logic        p0_req_last,
  output logic        p0_rsp_valid,
  input  logic        p0_rsp_ready,
  output logic [63:0] p0_rsp_rdata,
  output logic        p0_rsp_last,
  output logic        p0_rsp_write,
  output logic        p0_rsp_err,
  input  logic        p1_req_valid,
  output logic        p1_req_ready,
  input  logic [31:0] p1_req_addr,
  input  logic        p1_req_write,
  input  logic [1:0]  p1_req_size,
  input  logic [63:0] p1_req_wdata,
  input  logic [7:0]  p1_req_wstrb,
  input  logic        p1_req_last,
  output logic        p1_rsp_valid,
  input  logic        p1_rsp_ready,
  output logic [63:0] p1_rsp_rdata,
  output logic        p1_rsp_last,
  output logic        p1_rsp_write,
  output logic        p1_rsp_err,
  input  logic        p2_req_valid,
  output logic        p2_req_ready,
  input  logic [31:0] p2_req_addr,
  input  logic        p2_req_write,
  input  logic [1:0]  p2_req_size,
  input  logic [63:0] p2_req_wdata,
  input  logic [7:0]  p2_req_wstrb,
  input  logic        p2_req_last,
  output logic        p2_rsp_valid,
  input  logic        p2_rsp_ready,
  output logic [63:0] p2_rsp_rdata,
  output logic        p2_rsp_last,
  output logic        p2_rsp_write,
  output logic        p2_rsp_err,
  input  logic        p3_req_valid,
  output logic        p3_req_ready,
  input  logic [31:0] p3_req_addr,
  input  logic        p3_req_write,
  input  logic [1:0]  p3_req_size,
  input  logic [63:0] p3_req_wdata,
  input  logic [7:0]  p3_req_wstrb,
  input  logic        p3_req_last,
  output logic        p3_rsp_valid,
  input  logic        p3_rsp_ready,
  output logic [63:0] p3_rsp_rdata,
  output logic        p3_rsp_last,
  output logic        p3_rsp_write,
  output logic        p3_rsp_err,
  output logic        phy_cke,
  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [31:0] phy_wdata,
  output logic [3:0]  phy_wmask,
  output logic        phy_wvalid,
  input  logic [31:0] phy_rdata,
  input  logic        phy_rvalid
);

  import dmc_pkg::*;

  // clock roots and resets
  logic clk_core;
  logic clk_mem;
  logic rst_core_sync_n;
  logic rst_mem_sync_n;
  logic hold_core;
  logic hold_mem;
  logic quiet_ack_core;
  logic quiet_ack_mem;
  logic safe_now_core;
  logic safe_now_mem;

  dmc_clock_mux u_core_clock (
    .clk_fast    (clk_core_src),
    .clk_safe    (clk_safe),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n),
    .rst_root_n  (rst_core_sync_n),
    .safe_sel    (safe_sel_core),
    .clk_root    (clk_core),
    .safe_active (safe_active_core),
    .hold        (hold_core),
    .quiet_ack   (quiet_ack_core),
    .safe_now    (safe_now_core)
  );

  dmc_clock_mux u_mem_clock (
    .clk_fast    (clk_mem_src),
    .clk_safe    (clk_safe),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .rst_n       (rst_mem_n),
    .rst_root_n  (rst_mem_sync_n),
    .safe_sel    (safe_sel_mem),
    .clk_root    (clk_mem),
    .safe_active (safe_active_mem),
    .hold        (hold_mem),
    .quiet_ack   (quiet_ack_mem),
    .safe_now    (safe_now_mem)
  );

  dmc_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // Each domain takes the other's reset as synchronized data. Only the catcher in front of the
  // synchronizer sees the pin itself, so no other flop of a running domain sees it between two
  // edges. The ports close on it too, a clock before the link leaves RUN.
  logic mem_reset_core_n;

  dmc_reset_catch u_mem_reset_core (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .peer_rst_n   (rst_mem_n),
    .peer_reset_n (mem_reset_core_n)
  );

  dmc_reset_sync u_mem_reset (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_mem_sync_n)
  );

  // crossing handshake
  logic [1:0] core_link_state;
  logic [1:0] mem_link_state;
  logic [5:0] core_run_copy;
  logic       link_clear_core;
  logic       link_run_mem;
  logic       link_clear_mem;
  logic       bus_idle;

  // The core starts after the memory side, which waits for its copy of the FIFO write pointer
  // to read zero, so nothing is pushed before the memory side has seen the core's clear.
  logic core_reset_mem_n;
  logic wr_copy_zero_mem;

  dmc_reset_catch u_core_reset_mem (
    .clk          (clk_mem),
    .rst_n        (rst_mem_sync_n),
    .peer_rst_n   (rst_core_n),
    .peer_reset_n (core_reset_mem_n)
  );

  // The core's run flag comes in six registered copies: one for each port, one for the arbiter,
  // generator and configuration, and one for the crossing.
  dmc_link #(
    .START_ON_PEER_RUN (1'b1),
    .RUN_COPIES        (6)
  ) u_core_link (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .peer_state    (mem_link_state),
    .peer_reset_n  (mem_reset_core_n),
    .stopped       (1'b1),
    .start_ok      (1'b1),
    .link_state    (core_link_state),
    .link_run      (),
    .link_clear    (link_clear_core),
    .link_run_copy (core_run_copy)
  );

  dmc_link #(
    .START_ON_PEER_RUN (1'b0)
  ) u_mem_link (
    .clk           (clk_mem),
    .rst_n         (rst_mem_sync_n),
    .peer_state    (core_link_state),
    .peer_reset_n  (core_reset_mem_n),
    .stopped       (bus_idle),
    .start_ok      (wr_copy_zero_mem),
    .link_state    (mem_link_state),
    .link_run      (link_run_mem),
    .link_clear    (link_clear_mem),
    .link_run_copy ()
  );

  // request ports
  logic [3:0]        port_quiet_done;
  logic              replay_done;

  logic [3:0]        wb_wr_valid;
  logic [3:0][6:0]   wb_wr_row;
  logic [3:0][63:0]  wb_wr_data;
  logic [3:0]        wb_wr_ready;
  logic [3:0][5:0]   wb_done_ptr;

  logic [3:0]        rb_rd_valid;
  logic [3:0][6:0]   rb_rd_row;
  logic [3:0]        rb_rd_ready;
  logic [3:0]        rb_rdata_valid;
  logic [3:0][63:0]  rb_rdata;
  logic [3:0][5:0]   rb_fill_ptr;

  logic [3:0]        offer_valid;
  logic [3:0]        offer_more_next;
  logic [3:0][1:0]   offer_kind;
  logic [3:0][2:0]   offer_bursts;
  logic [3:0][1:0]   offer_bank;
  logic [3:0][12:0]  offer_row;
  logic [3:0][5:0]   offer_column;
  logic [3:0][4:0]   offer_slot;
  logic [3:0]        grant_take;

  logic [3:0]        mask_follow;
  logic [4:0]        mask_slot;
  logic [3:0][31:0]  mask_data;

  logic              cfg_beat_valid;
  logic              cfg_beat_first;
  logic [1:0]        cfg_beat_index;
  logic [63:0]       cfg_beat_data;
  logic [7:0]        cfg_beat_strb;
  logic              cfg_commit;
  logic              cfg_abort;
  logic              cfg_release;
  logic              cfg_idle;
  logic              cfg_ready;
  logic              cfg_done;
  logic [1:0]        cfg_entries;

  assign quiet_ack_core = &port_quiet_done;


  dmc_port #(
    .PORT        (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_port0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .req_valid       (p0_req_valid),
    .req_ready       (p0_req_ready),
    .req_addr        (p0_req_addr),
    .req_write       (p0_req_write),
    .req_size        (p0_req_size),
    .req_wdata       (p0_req_wdata),
    .req_wstrb       (p0_req_wstrb),
    .req_last        (p0_req_last),
    .rsp_valid       (p0_rsp_valid),
    .rsp_ready       (p0_rsp_ready),
    .rsp_rdata       (p0_rsp_rdata),
    .rsp_last        (p0_rsp_last),
    .rsp_write       (p0_rsp_write),
    .rsp_err         (p0_rsp_err),
    .hold_core       (hold_core),
    .quiet_done      (port_quiet_done[0]),
    .link_run_core   (core_run_copy[0]),
    .link_clear_core (link_clear_core),
    .mem_reset_core_n (mem_reset_core_n),
    .replay_done     (replay_done),
    .wb_wr_valid     (wb_wr_valid[0]),
    .wb_wr_row       (wb_wr_row[0]),
    .wb_wr_data      (wb_wr_data[0]),
    .wb_wr_ready     (wb_wr_ready[0]),
    .wb_done_ptr     (wb_done_ptr[0]),
    .rb_rd_valid     (rb_rd_valid[0]),
    .rb_rd_row       (rb_rd_row[0]),
    .rb_rd_ready     (rb_rd_ready[0]),
    .rb_rdata_valid  (rb_rdata_valid[0]),
    .rb_rdata        (rb_rdata[0]),
    .rb_fill_ptr     (rb_fill_ptr[0]),
    .offer_valid     (offer_valid[0]),
    .offer_kind      (offer_kind[0]),
    .offer_bursts    (offer_bursts[0]),
    .offer_bank      (offer_bank[0]),
    .offer_row       (offer_row[0]),
    .offer_column    (offer_column[0]),
    .offer_slot      (offer_slot[0]),
    .offer_more_next (offer_more_next[0]),
    .grant_take      (grant_take[0]),
    .mask_follow     (mask_follow[0]),
    .mask_slot       (mask_slot),
    .mask_data       (mask_data[0]),
    .cfg_beat_valid  (cfg_beat_valid),
    .cfg_beat_first  (cfg_beat_first),
    .cfg_beat_index  (cfg_beat_index),
    .cfg_beat_data   (cfg_beat_data),
    .cfg_beat_strb   (cfg_beat_strb),
    .cfg_commit      (cfg_commit),
    .cfg_abort       (cfg_abort),
    .cfg_release     (cfg_release),
    .cfg_idle        (cfg_idle),
    .cfg_ready       (cfg_ready),
    .cfg_done        (cfg_done),
    .cfg_entries     (cfg_entries)
  );

  dmc_port #(
    .PORT        (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_port1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .req_valid       (p1_req_valid),
    .req_ready       (p1_req_ready),
    .req_addr        (p1_req_addr),
    .req_write       (p1_req_write),
    .req_size        (p1_req_size),
    .req_wdata       (p1_req_wdata),
    .req_wstrb       (p1_req_wstrb),
    .req_last        (p1_req_last),
    .rsp_valid       (p1_rsp_valid),
    .rsp_ready       (p1_rsp_ready),
    .rsp_rdata       (p1_rsp_rdata),
    .rsp_last        (p1_rsp_last),
    .rsp_write       (p1_rsp_write),
    .rsp_err         (p1_rsp_err),
    .hold_core       (hold_core),
    .quiet_done      (port_quiet_done[1]),
    .link_run_core   (core_run_copy[1]),
    .link_clear_core (link_clear_core),
    .mem_reset_core_n (mem_reset_core_n),
    .replay_done     (replay_done),
    .wb_wr_valid     (wb_wr_valid[1]),
    .wb_wr_row       (wb_wr_row[1]),
    .wb_wr_data      (wb_wr_data[1]),
    .wb_wr_ready     (wb_wr_ready[1]),
    .wb_done_ptr     (wb_done_ptr[1]),
    .rb_rd_valid     (rb_rd_valid[1]),
    .rb_rd_row       (rb_rd_row[1]),
    .rb_rd_ready     (rb_rd_ready[1]),
    .rb_rdata_valid  (rb_rdata_valid[1]),
    .rb_rdata        (rb_rdata[1]),
    .rb_fill_ptr     (rb_fill_ptr[1]),
    .offer_valid     (offer_valid[1]),
    .offer_kind      (offer_kind[1]),
    .offer_bursts    (offer_bursts[1]),
    .offer_bank      (offer_bank[1]),
    .offer_row       (offer_row[1]),
    .offer_column    (offer_column[1]),
    .offer_slot      (offer_slot[1]),
    .offer_more_next (offer_more_next[1]),
    .grant_take      (grant_take[1]),
    .mask_follow     (mask_follow[1]),
    .mask_slot       (mask_slot),
    .mask_data       (mask_data[1]),
    .cfg_beat_valid  (),
    .cfg_beat_first  (),
    .cfg_beat_index  (),
    .cfg_beat_data   (),
    .cfg_beat_strb   (),
    .cfg_commit      (),
    .cfg_abort       (),
    .cfg_release     (),
    .cfg_idle        (1'b0),
    .cfg_ready       (1'b0),
    .cfg_done        (1'b0),
    .cfg_entries     (2'd0)
  );

  dmc_port #(
    .PORT        (2),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_port2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .req_valid       (p2_req_valid),
    .req_ready       (p2_req_ready),
    .req_addr        (p2_req_addr),
    .req_write       (p2_req_write),
    .req_size        (p2_req_size),
    .req_wdata       (p2_req_wdata),
    .req_wstrb       (p2_req_wstrb),
    .req_last        (p2_req_last),
    .rsp_valid       (p2_rsp_valid),
    .rsp_ready       (p2_rsp_ready),
    .rsp_rdata       (p2_rsp_rdata),
    .rsp_last        (p2_rsp_last),
    .rsp_write       (p2_rsp_write),
    .rsp_err         (p2_rsp_err),
    .hold_core       (hold_core),
    .quiet_done      (port_quiet_done[2]),
    .link_run_core   (core_run_copy[2]),
    .link_clear_core (link_clear_core),
    .mem_reset_core_n (mem_reset_core_n),
    .replay_done     (replay_done),
    .wb_wr_valid     (wb_wr_valid[2]),
    .wb_wr_row       (wb_wr_row[2]),
    .wb_wr_data      (wb_wr_data[2]),
    .wb_wr_ready     (wb_wr_ready[2]),
    .wb_done_ptr     (wb_done_ptr[2]),
    .rb_rd_valid     (rb_rd_valid[2]),
    .rb_rd_row       (rb_rd_row[2]),
    .rb_rd_ready     (rb_rd_ready[2]),
    .rb_rdata_valid  (rb_rdata_valid[2]),
    .rb_rdata        (rb_rdata[2]),
    .rb_fill_ptr     (rb_fill_ptr[2]),
    .offer_valid     (offer_valid[2]),
    .offer_kind      (offer_kind[2]),
    .offer_bursts    (offer_bursts[2]),
    .offer_bank      (offer_bank[2]),
    .offer_row       (offer_row[2]),
    .offer_column    (offer_column[2]),
    .offer_slot      (offer_slot[2]),
    .offer_more_next (offer_more_next[2]),
    .grant_take      (grant_take[2]),
    .mask_follow     (mask_follow[2]),
    .mask_slot       (mask_slot),
    .mask_data       (mask_data[2]),
    .cfg_beat_valid  (),
    .cfg_beat_first  (),
    .cfg_beat_index  (),
    .cfg_beat_data   (),
    .cfg_beat_strb   (),
    .cfg_commit      (),
    .cfg_abort       (),
    .cfg_release     (),
    .cfg_idle        (1'b0),
    .cfg_ready       (1'b0),
    .cfg_done        (1'b0),
    .cfg_entries     (2'd0)
  );

  dmc_port #(
    .PORT        (3),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_port3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .req_valid       (p3_req_valid),
    .req_ready       (p3_req_ready),
    .req_addr        (p3_req_addr),
    .req_write       (p3_req_write),
    .req_size        (p3_req_size),
    .req_wdata       (p3_req_wdata),
    .req_wstrb       (p3_req_wstrb),
    .req_last        (p3_req_last),
    .rsp_valid       (p3_rsp_valid),
    .rsp_ready       (p3_rsp_ready),
    .rsp_rdata       (p3_rsp_rdata),
    .rsp_last        (p3_rsp_last),
    .rsp_write       (p3_rsp_write),
    .rsp_err         (p3_rsp_err),
    .hold_core       (hold_core),
    .quiet_done      (port_quiet_done[3]),
    .link_run_core   (core_run_copy[3]),
    .link_clear_core (link_clear_core),
    .mem_reset_core_n (mem_reset_core_n),
    .replay_done     (replay_done),
    .wb_wr_valid     (wb_wr_valid[3]),
    .wb_wr_row       (wb_wr_row[3]),
    .wb_wr_data      (wb_wr_data[3]),
    .wb_wr_ready     (wb_wr_ready[3]),
    .wb_done_ptr     (wb_done_ptr[3]),
    .rb_rd_valid     (rb_rd_valid[3]),
    .rb_rd_row       (rb_rd_row[3]),
    .rb_rd_ready     (rb_rd_ready[3]),
    .rb_rdata_valid  (rb_rdata_valid[3]),
    .rb_rdata        (rb_rdata[3]),
    .rb_fill_ptr     (rb_fill_ptr[3]),
    .offer_valid     (offer_valid[3]),
    .offer_kind      (offer_kind[3]),
    .offer_bursts    (offer_bursts[3]),
    .offer_bank      (offer_bank[3]),
    .offer_row       (offer_row[3]),
    .offer_column    (offer_column[3]),
    .offer_slot      (offer_slot[3]),
    .offer_more_next (offer_more_next[3]),
    .grant_take      (grant_take[3]),
    .mask_follow     (mask_follow[3]),
    .mask_slot       (mask_slot),
    .mask_data       (mask_data[3]),
    .cfg_beat_valid  (),
    .cfg_beat_first  (),
    .cfg_beat_index  (),
    .cfg_beat_data   (),
    .cfg_beat_strb   (),
    .cfg_commit      (),
    .cfg_abort       (),
    .cfg_release     (),
    .cfg_idle        (1'b0),
    .cfg_ready       (1'b0),
    .cfg_done        (1'b0),
    .cfg_entries     (2'd0)
  );

  // arbitration, credits and burst generation
  logic              grant_valid;
  logic [1:0]        grant_port;
  logic [1:0]        grant_kind;
  logic [2:0]        grant_bursts;
  logic [1:0]        grant_bank;
  logic [12:0]       grant_row;
  logic [5:0]        grant_column;
  logic [4:0]        grant_slot;
  logic              grant_ready;
  logic [3:0]        has_credit;
  logic [3:0]        has_credit_next;
  logic [15:0]       cfg_period;
  logic [31:0]       cfg_budget;
  logic              cfg_apply;
  timing_t           cfg_timing;
  refresh_t          cfg_refresh;
  logic              replay_req;
  logic              cfg_granted;
  logic              cfg_sent;
  logic              cf_push;
  cmd_entry_t        cf_entry;
  logic              cf_full;
  logic [3:0]        cf_rd_count;
  logic [3:0]        cf_wr_count;

  dmc_arbiter u_arbiter (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .link_run_core (core_run_copy[4]),
    .offer_valid   (offer_valid),
    .offer_kind    (offer_kind),
    .offer_bursts  (offer_bursts),
    .offer_bank    (offer_bank),
    .offer_row     (offer_row),
    .offer_column  (offer_column),
    .offer_slot    (offer_slot),
    .offer_more_next (offer_more_next),
    .has_credit    (has_credit),
    .has_credit_next (has_credit_next),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .grant_kind    (grant_kind),
    .grant_bursts  (grant_bursts),
    .grant_bank    (grant_bank),
    .grant_row     (grant_row),
    .grant_column  (grant_column),
    .grant_slot    (grant_slot),
    .grant_ready   (grant_ready),
    .grant_take    (grant_take)
  );

  dmc_credit u_credit (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .cfg_period   (cfg_period),
    .cfg_budget   (cfg_budget),
    .cfg_apply    (cfg_apply),
    .grant_take   (grant_take),
    .grant_bursts (grant_bursts),
    .has_credit   (has_credit),
    .has_credit_next (has_credit_next)
  );

  dmc_cpg u_cpg (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .link_run_core   (core_run_copy[4]),
    .link_clear_core (link_clear_core),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_kind      (grant_kind),
    .grant_bursts    (grant_bursts),
    .grant_bank      (grant_bank),
    .grant_row       (grant_row),
    .grant_column    (grant_column),
    .grant_slot      (grant_slot),
    .grant_ready     (grant_ready),
    .mask_follow     (mask_follow),
    .mask_slot       (mask_slot),
    .mask_data       (mask_data),
    .cfg_timing      (cfg_timing),
    .cfg_refresh     (cfg_refresh),
    .replay_req      (replay_req),
    .cfg_granted     (cfg_granted),
    .cfg_sent        (cfg_sent),
    .cf_push         (cf_push),
    .cf_entry        (cf_entry),
    .cf_full         (cf_full)
  );

  dmc_config u_config (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .link_run_core   (core_run_copy[4]),
    .link_clear_core (link_clear_core),
    .cfg_beat_valid  (cfg_beat_valid),
    .cfg_beat_first  (cfg_beat_first),
    .cfg_beat_index  (cfg_beat_index),
    .cfg_beat_data   (cfg_beat_data),
    .cfg_beat_strb   (cfg_beat_strb),
    .cfg_commit      (cfg_commit),
    .cfg_abort       (cfg_abort),
    .cfg_release     (cfg_release),
    .cfg_idle        (cfg_idle),
    .cfg_ready       (cfg_ready),
    .cfg_done        (cfg_done),
    .cfg_entries     (cfg_entries),
    .cfg_granted     (cfg_granted),
    .cfg_sent        (cfg_sent),
    .cfg_timing      (cfg_timing),
    .cfg_refresh     (cfg_refresh),
    .replay_req      (replay_req),
    .replay_done     (replay_done),
    .cf_wr_count     (cf_wr_count),
    .cf_rd_count     (cf_rd_count),
    .cfg_period      (cfg_period),
    .cfg_budget      (cfg_budget),
    .cfg_apply       (cfg_apply)
  );

  // command FIFO
  logic              cf_valid;
  cmd_entry_t        cf_head;
  logic              cf_pop;

  dmc_cmd_fifo u_cmd_fifo (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .link_run_core   (core_run_copy[5]),
    .link_clear_core (link_clear_core),
    .cf_push         (cf_push),
    .cf_entry        (cf_entry),
    .cf_full         (cf_full),
    .cf_rd_count     (cf_rd_count),
    .cf_wr_count     (cf_wr_count),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_sync_n),
    .link_run_mem    (link_run_mem),
    .link_clear_mem  (link_clear_mem),
    .cf_valid        (cf_valid),
    .wr_copy_zero_mem (wr_copy_zero_mem),
    .cf_head         (cf_head),
    .cf_pop          (cf_pop)
  );

  // scheduler, refresh and PHY registers
  refresh_t          refresh_cfg;
  logic              init_busy;
  logic              ref_issue;
  logic              ref_due;
  logic              ref_force;
  logic              wq_push;
  logic [1:0]        wq_port;
  logic [4:0]        wq_slot;
  logic [31:0]       wq_mask;
  logic              wdata_ready;
  logic              wr_issue;
  logic              wr_busy;
  logic              wr_done;
  logic [1:0]        wr_done_port;
  logic              rd_issue;
  logic [1:0]        rd_issue_port;
  logic [4:0]        rd_issue_slot;
  logic              rd_space;
  logic              rd_busy;
  logic [3:0]        cmd;
  logic [1:0]        cmd_bank;
  logic [12:0]       cmd_addr;
  logic              wd_valid;
  logic [31:0]       wd_data;
  logic [3:0]        wd_mask;
  logic              rword_valid;
  logic [31:0]       rword_data;

  dmc_sched u_sched (
    .clk           (clk_mem),
    .rst_n         (rst_mem_sync_n),
    .cf_valid      (cf_valid),
    .cf_head       (cf_head),
    .cf_pop        (cf_pop),
    .hold_mem      (hold_mem),
    .quiet_ack_mem (quiet_ack_mem),
    .bus_idle      (bus_idle),
    .refresh_cfg   (refresh_cfg),
    .init_busy     (init_busy),
    .ref_issue     (ref_issue),
    .ref_due       (ref_due),
    .ref_force     (ref_force),
    .wq_push       (wq_push),
    .wq_port       (wq_port),
    .wq_slot       (wq_slot),
    .wq_mask       (wq_mask),
    .wdata_ready   (wdata_ready),
    .wr_issue      (wr_issue),
    .wr_busy       (wr_busy),
    .wr_done       (wr_done),
    .wr_done_port  (wr_done_port),
    .rd_issue      (rd_issue),
    .rd_issue_port (rd_issue_port),
    .rd_issue_slot (rd_issue_slot),
    .rd_space      (rd_space),
    .rd_busy       (rd_busy),
    .cmd           (cmd),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr)
  );

  dmc_refresh u_refresh (
    .clk          (clk_mem),
    .rst_n        (rst_mem_sync_n),
    .safe_now_mem (safe_now_mem),
    .refresh_cfg  (refresh_cfg),
    .init_busy    (init_busy),
    .ref_issue    (ref_issue),
    .ref_due      (ref_due),
    .ref_force    (ref_force)
  );

  dmc_phy_if u_phy_if (
    .clk         (clk_mem),
    .rst_n       (rst_mem_sync_n),
    .cmd         (cmd),
    .cmd_bank    (cmd_bank),
    .cmd_addr    (cmd_addr),
    .wd_valid    (wd_valid),
    .wd_data     (wd_data),
    .wd_mask     (wd_mask),
    .rword_valid (rword_valid),
    .rword_data  (rword_data),
    .phy_cke     (phy_cke),
    .phy_cs_n    (phy_cs_n),
    .phy_ras_n   (phy_ras_n),
    .phy_cas_n   (phy_cas_n),
    .phy_we_n    (phy_we_n),
    .phy_ba      (phy_ba),
    .phy_addr    (phy_addr),
    .phy_wdata   (phy_wdata),
    .phy_wmask   (phy_wmask),
    .phy_wvalid  (phy_wvalid),
    .phy_rdata   (phy_rdata),
    .phy_rvalid  (phy_rvalid)
  );

  // write and read buffers
  logic [3:0]        wb_a_en;
  logic [3:0]        wb_a_we;
  logic [3:0][7:0]   wb_a_addr;
  logic [3:0][31:0]  wb_a_wdata;
  logic [3:0][31:0]  wb_a_rdata;
  logic [3:0]        wb_b_en;
  logic [3:0]        wb_b_we;
  logic [3:0][7:0]   wb_b_addr;
  logic [3:0][31:0]  wb_b_wdata;
  logic [3:0][31:0]  wb_b_rdata;
  logic [3:0]        rb_a_en;
  logic [3:0]        rb_a_we;
  logic [3:0][7:0]   rb_a_addr;
  logic [3:0][31:0]  rb_a_wdata;
  logic [3:0][31:0]  rb_a_rdata;
  logic [3:0]        rb_b_en;
  logic [3:0]        rb_b_we;
  logic [3:0][7:0]   rb_b_addr;
  logic [3:0][31:0]  rb_b_wdata;
  logic [3:0][31:0]  rb_b_rdata;

  dmc_wbuf u_wbuf (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .link_run_core  (core_run_copy[5]),
    .wb_wr_valid    (wb_wr_valid),
    .wb_wr_row      (wb_wr_row),
    .wb_wr_data     (wb_wr_data),
    .wb_wr_ready    (wb_wr_ready),
    .wb_done_ptr    (wb_done_ptr),
    .wb_a_en        (wb_a_en),
    .wb_a_we        (wb_a_we),
    .wb_a_addr      (wb_a_addr),
    .wb_a_wdata     (wb_a_wdata),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_sync_n),
    .link_clear_mem (link_clear_mem),
    .wq_push        (wq_push),
    .wq_port        (wq_port),
    .wq_slot        (wq_slot),
    .wq_mask        (wq_mask),
    .wdata_ready    (wdata_ready),
    .wr_issue       (wr_issue),
    .wr_busy        (wr_busy),
    .wr_done        (wr_done),
    .wr_done_port   (wr_done_port),
    .wd_valid       (wd_valid),
    .wd_data        (wd_data),
    .wd_mask        (wd_mask),
    .wb_b_en        (wb_b_en),
    .wb_b_we        (wb_b_we),
    .wb_b_addr      (wb_b_addr),
    .wb_b_wdata     (wb_b_wdata),
    .wb_b_rdata     (wb_b_rdata)
  );

  dmc_rbuf u_rbuf (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .link_run_core  (core_run_copy[5]),
    .rb_rd_valid    (rb_rd_valid),
    .rb_rd_row      (rb_rd_row),
    .rb_rd_ready    (rb_rd_ready),
    .rb_rdata_valid (rb_rdata_valid),
    .rb_rdata       (rb_rdata),
    .rb_fill_ptr    (rb_fill_ptr),
    .rb_b_en        (rb_b_en),
    .rb_b_we        (rb_b_we),
    .rb_b_addr      (rb_b_addr),
    .rb_b_wdata     (rb_b_wdata),
    .rb_b_rdata     (rb_b_rdata),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_sync_n),
    .link_clear_mem (link_clear_mem),
    .rd_issue       (rd_issue),
    .rd_issue_port  (rd_issue_port),
    .rd_issue_slot  (rd_issue_slot),
    .rd_space       (rd_space),
    .rd_busy        (rd_busy),
    .rword_valid    (rword_valid),
    .rword_data     (rword_data),
    .rb_a_en        (rb_a_en),
    .rb_a_we        (rb_a_we),
    .rb_a_addr      (rb_a_addr),
    .rb_a_wdata     (rb_a_wdata)
  );

  // SRAMs: write buffers take core writes on port A, read buffers take memory writes on port A

  dmc_sram wb0 (
    .a_clk   (clk_core),
    .a_en    (wb_a_en[0]),
    .a_we    (wb_a_we[0]),
    .a_addr  (wb_a_addr[0]),
    .a_wdata (wb_a_wdata[0]),
    .a_rdata (wb_a_rdata[0]),
    .b_clk   (clk_mem),
    .b_en    (wb_b_en[0]),
    .b_we    (wb_b_we[0]),
    .b_addr  (wb_b_addr[0]),
    .b_wdata (wb_b_wdata[0]),
    .b_rdata (wb_b_rdata[0])
  );

  dmc_sram wb1 (
    .a_clk   (clk_core),
    .a_en    (wb_a_en[1]),
    .a_we    (wb_a_we[1]),
    .a_addr  (wb_a_addr[1]),
    .a_wdata (wb_a_wdata[1]),
    .a_rdata (wb_a_rdata[1]),
    .b_clk   (clk_mem),
    .b_en    (wb_b_en[1]),
    .b_we    (wb_b_we[1]),
    .b_addr  (wb_b_addr[1]),
    .b_wdata (wb_b_wdata[1]),
    .b_rdata (wb_b_rdata[1])
  );

  dmc_sram wb2 (
    .a_clk   (clk_core),
    .a_en    (wb_a_en[2]),
    .a_we    (wb_a_we[2]),
    .a_addr  (wb_a_addr[2]),
    .a_wdata (wb_a_wdata[2]),
    .a_rdata (wb_a_rdata[2]),
    .b_clk   (clk_mem),
    .b_en    (wb_b_en[2]),
    .b_we    (wb_b_we[2]),
    .b_addr  (wb_b_addr[2]),
    .b_wdata (wb_b_wdata[2]),
    .b_rdata (wb_b_rdata[2])
  );

  dmc_sram wb3 (
    .a_clk   (clk_core),
    .a_en    (wb_a_en[3]),
    .a_we    (wb_a_we[3]),
    .a_addr  (wb_a_addr[3]),
    .a_wdata (wb_a_wdata[3]),
    .a_rdata (wb_a_rdata[3]),
    .b_clk   (clk_mem),
    .b_en    (wb_b_en[3]),
    .b_we    (wb_b_we[3]),
    .b_addr  (wb_b_addr[3]),
    .b_wdata (wb_b_wdata[3]),
    .b_rdata (wb_b_rdata[3])
  );

  dmc_sram rb0 (
    .a_clk   (clk_mem),
    .a_en    (rb_a_en[0]),
    .a_we    (rb_a_we[0]),
    .a_addr  (rb_a_addr[0]),
    .a_wdata (rb_a_wdata[0]),
    .a_rdata (rb_a_rdata[0]),
    .b_clk   (clk_core),
    .b_en    (rb_b_en[0]),
    .b_we    (rb_b_we[0]),
    .b_addr  (rb_b_addr[0]),
    .b_wdata (rb_b_wdata[0]),
    .b_rdata (rb_b_rdata[0])
  );

  dmc_sram rb1 (
    .a_clk   (clk_mem),
    .a_en    (rb_a_en[1]),
    .a_we    (rb_a_we[1]),
    .a_addr  (rb_a_addr[1]),
    .a_wdata (rb_a_wdata[1]),
    .a_rdata (rb_a_rdata[1]),
    .b_clk   (clk_core),
    .b_en    (rb_b_en[1]),
    .b_we    (rb_b_we[1]),
    .b_addr  (rb_b_addr[1]),
    .b_wdata (rb_b_wdata[1]),
    .b_rdata (rb_b_rdata[1])
  );

  dmc_sram rb2 (
    .a_clk   (clk_mem),
    .a_en    (rb_a_en[2]),
    .a_we    (rb_a_we[2]),
    .a_addr  (rb_a_addr[2]),
    .a_wdata (rb_a_wdata[2]),
    .a_rdata (rb_a_rdata[2]),
    .b_clk   (clk_core),
    .b_en    (rb_b_en[2]),
    .b_we    (rb_b_we[2]),
    .b_addr  (rb_b_addr[2]),
    .b_wdata (rb_b_wdata[2]),
    .b_rdata (rb_b_rdata[2])
  );

  dmc_sram rb3 (
    .a_clk   (clk_mem),
    .a_en    (rb_a_en[3]),
    .a_we    (rb_a_we[3]),
    .a_addr  (rb_a_addr[3]),
    .a_wdata (rb_a_wdata[3]),
    .a_rdata (rb_a_rdata[3]),
    .b_clk   (clk_core),
    .b_en    (rb_b_en[3]),
    .b_we    (rb_b_we[3]),
    .b_addr  (rb_b_addr[3]),
    .b_wdata (rb_b_wdata[3]),
    .b_rdata (rb_b_rdata[3])
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
