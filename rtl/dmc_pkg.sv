// Shared types and constants of the controller
package dmc_pkg;

  // command FIFO entry kinds
  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // configuration registers
  localparam logic [1:0] CFG_TIMING  = 2'd0;
  localparam logic [1:0] CFG_REFRESH = 2'd1;
  localparam logic [1:0] CFG_PERIOD  = 2'd2;
  localparam logic [1:0] CFG_BUDGET  = 2'd3;

  // memory timing register (CFG0), every field in memory clocks at 100 MHz
  typedef struct packed {
    logic [1:0] cas_latency;
    logic [3:0] t_mrd;
    logic [3:0] t_rfc;
    logic [3:0] t_wr;
    logic [3:0] t_rrd;
    logic [3:0] t_rc;
    logic [3:0] t_ras;
    logic [3:0] t_rp;
    logic [3:0] t_rcd;
  } timing_t;

  // refresh register (CFG1)
  typedef struct packed {
    logic [3:0]  postpone_limit;
    logic [11:0] interval;
  } refresh_t;

  // CAS latency 3, tMRD 2, tRFC 7, tWR 2, tRRD 2, tRC 7, tRAS 5, tRP 2, tRCD 2
  localparam timing_t TIMING_DEFAULT = {2'd3, 4'd2, 4'd7, 4'd2, 4'd2, 4'd7, 4'd5, 4'd2, 4'd2};

  // postpone limit 8, interval 7.5 us
  localparam refresh_t REFRESH_DEFAULT = {4'd8, 12'd750};

  localparam logic [15:0] PERIOD_DEFAULT = 16'd1024;
  localparam logic [7:0]  BUDGET_DEFAULT = 8'd32;

  // Burst fields. A configuration entry carries its register index in cfg_index and its value in
  // the low bits of data (timing_t or refresh_t, zero extended).
  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [5:0]  column;
    logic [31:0] mask;
  } burst_t;

  typedef struct packed {
    logic        cfg_index;
    logic [51:0] data;
  } config_t;

  typedef union packed {
    burst_t  burst;
    config_t setting;
  } payload_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] port;
    logic [4:0] slot;
    payload_t   payload;
  } cmd_entry_t;

endpackage
