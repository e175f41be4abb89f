// Memory timing, failure reporting and the DRAM image, in a form that Icarus also compiles
package dmc_memory_pkg;

  // memory timing as the controller is configured, in memory clocks
  typedef struct packed {
    int rcd;
    int rp;
    int ras;
    int rc;
    int rrd;
    int wr;
    int rfc;
    int mrd;
    int cl;
  } timing_t;

  // rcd, rp, ras, rc, rrd, wr, rfc, mrd, cl
  localparam timing_t TIMING_DEFAULT = '{2, 2, 5, 7, 2, 2, 7, 2, 3};

  // Failure reporting
  bit    stop_on_error = 1;
  int    error_count = 0;
  string last_rule = "";

  // rules that fired, and how often
  string fired_rules [$];
  int    fired_counts [$];

  // $finish ends the run only at the end of the time step, so the verdict line checks this flag
  bit    failed = 1'b0;

  function automatic void fail(string message);
    $display("[%0t] BENCH FAIL: %s", $time, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int rule_count(string rule);
    foreach (fired_rules[index])
      if (fired_rules[index] == rule)
        return fired_counts[index];
    return 0;
  endfunction

  function automatic void forget_rules();
    fired_rules.delete();
    fired_counts.delete();
  endfunction

  function automatic void count_rule(string rule);
    foreach (fired_rules[index])
      if (fired_rules[index] == rule) begin
        fired_counts[index]++;
        return;
      end
    fired_rules.push_back(rule);
    fired_counts.push_back(1);
  endfunction

  function automatic void report_error(string rule, string message);
    error_count++;
    last_rule = rule;
    count_rule(rule);
    if (stop_on_error)
      fail({rule, ": ", message});
    else
      $display("[%0t] model check %s: %s", $time, rule, message);
  endfunction

  // DRAM contents, one 32-bit word per address bit [25:2]. A word never written reads as
  // initial_word, so the testbench and the reference model agree without storing anything.
  // Written words are kept in pages of 256, placed in image_words in the order of their first
  // write, and page_place holds each page's place plus one.
  localparam int PAGE_WORDS = 256;

  int unsigned page_place [65536];
  logic [31:0] image_words [];
  bit          image_written [];
  int unsigned image_pages = 0;
  int unsigned words_written = 0;

  function automatic logic [31:0] initial_word(int unsigned word_index);
    logic [31:0] value = word_index * 32'h9E37_79B1 + 32'h5A5A_5A5A;
    return value;
  endfunction

  // Place of a word in image_words, or -1 while its page holds no write
  function automatic longint word_place(int unsigned word_index);
    if (word_index >= 1 << 24)
      fail($sformatf("DRAM word index 0x%h beyond the 64 MB of the part", word_index));
    if (page_place[word_index / PAGE_WORDS] == 0)
      return -1;
    return longint'(page_place[word_index / PAGE_WORDS] - 1) * PAGE_WORDS + word_index % PAGE_WORDS;
  endfunction

  function automatic logic [31:0] dram_read_word(int unsigned word_index);
    longint place = word_place(word_index);
    if (place >= 0 && image_written[place])
      return image_words[place];
    return initial_word(word_index);
  endfunction

  // Time of the last write word that reached the DRAM. The model sets it, since Icarus takes no
  // time from inside a package function.
  realtime dram_write_ns = 0;

  function automatic void dram_write_word(int unsigned word_index, logic [31:0] data, logic [3:0] mask);
    logic [31:0] word = dram_read_word(word_index);
    longint place;
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane])
        word[8*lane +: 8] = data[8*lane +: 8];

    // new page, with room doubled when the image is full
    if (page_place[word_index / PAGE_WORDS] == 0) begin
      if (image_pages * PAGE_WORDS == image_words.size()) begin
        image_words = new[image_words.size() * 2 + PAGE_WORDS](image_words);
        image_written = new[image_written.size() * 2 + PAGE_WORDS](image_written);
      end
      image_pages++;
      page_place[word_index / PAGE_WORDS] = image_pages;
    end

    place = word_place(word_index);
    if (!image_written[place])
      words_written++;
    image_words[place] = word;
    image_written[place] = 1'b1;
  endfunction

  // Lowest written word above the given index, or -1 when there is none
  function automatic longint next_written_word(longint after);
    for (longint page = (after + 1) / PAGE_WORDS; page < 65536; page++)
      if (page_place[page] != 0)
        for (longint word_index = page * PAGE_WORDS; word_index < (page + 1) * PAGE_WORDS; word_index++)
          if (word_index > after && image_written[word_place(word_index)])
            return word_index;
    return -1;
  endfunction

endpackage

// SDR SDRAM, four banks of 8192 rows by 512 columns of 32 bits, BL8, with datasheet timing checks.
// Commands are taken at the rising edge. Times are checked in ns against a PC100-class part, bus
// and burst rules in clocks, and the controller's own configured timing in clocks as a second set.
// The controller's memory reset is an input only to follow the specification's re-initialisation.
module sdram_model #(
  parameter real POWERUP_NS = 100000.0
) (
  input  logic        clk,
  input  logic        controller_reset_n,
  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [31:0] dq_in,
  input  logic [3:0]  dqm,
  input  logic        dq_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_valid
);
  import dmc_memory_pkg::*;

  // datasheet values
  localparam real T_RCD = 20.0;
  localparam real T_RP = 20.0;
  localparam real T_RAS = 45.0;
  localparam real T_RAS_MAX = 120000.0;
  localparam real T_RC = 67.5;
  localparam real T_RRD = 15.0;
  localparam real T_WR = 15.0;
  localparam real T_RFC = 66.0;
  localparam int  T_MRD_CLOCKS = 2;
  localparam real T_REFI = 7800.0;
  localparam int  REFRESH_POSTPONE = 8;
  localparam int  BURST = 8;
  localparam real SLACK = 0.001;
  localparam real LONG_AGO = -1.0e9;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_MRS = 4'b0000;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_WR  = 4'b0100;
  localparam logic [3:0] CMD_RD  = 4'b0101;
  localparam logic [3:0] CMD_BST = 4'b0110;
  localparam logic [3:0] CMD_NOP = 4'b0111;

  typedef enum logic [1:0] {POWERUP, INIT_REFRESH, READY} init_state_t;

  // Controller contract, set by the testbench as it configures the design
  timing_t contract = TIMING_DEFAULT;
  bit      refresh_check = 1'b1;
  int      init_refreshes_required = 9;
  real     contract_interval_ns = 7500.0;
  int      contract_postpone = 8;
  bit      contract_exact = 1'b1;

  // Set while the testbench queues bursts for one bank, so every burst after the first waits in
  // the controller for its ACT
  bit      queue_exact = 1'b0;
  longint  queue_start = 0;
  bit      queued [4];

  // Device state
  init_state_t init_state = POWERUP;
  real     powerup_start_ns = 1.0e18;
  int      init_refreshes = 0;
  int      cas_latency = 0;
  longint  cycle = 0;

  bit          bank_open [4];
  logic [12:0] bank_row [4];
  bit          bank_accessed [4];
  real         act_ns [4];
  real         pre_ns [4];
  longint      act_cycle [4];
  longint      pre_cycle [4];
  longint      read_cycle [4];
  bit          bank_written [4];
  real         write_end_ns [4];
  longint      write_end_cycle [4];
  real         last_act_ns = LONG_AGO;
  longint      last_act_cycle = -1000;
  real         last_ref_ns = LONG_AGO;
  longint      last_ref_cycle = -1000;
  longint      mrs_cycle = -1000;

  longint      bus_cycle = -1000;
  bit          bus_read = 1'b0;
  int          bus_cas_latency = 3;

  bit          write_active = 1'b0;
  longint      write_start = 0;
  int          write_bank = 0;
  logic [12:0] write_row = '0;
  logic [8:0]  write_column = '0;

  bit          debt_counting = 1'b0;
  real         refresh_origin_ns = 0.0;
  longint      refresh_intervals = 0;
  int          refresh_debt = 0;
  int          refresh_debt_peak = 0;
  bit          debt_reported = 1'b0;
  real         contract_origin_ns = 0.0;
  longint      contract_intervals = 0;
  int          contract_debt = 0;
  bit          contract_reported = 1'b0;

  // Read words wait in a ring for the clock that drives them, at most CL + 7 clocks ahead. Each
  // slot also holds that clock, so a word that is left over, as from a RD before the MRS, is
  // never driven later.
  logic [31:0] read_words [64];
  longint      read_due [64];
  logic [3:0]  history [64];

  // Counters for the testbench
  longint      read_count = 0;
  longint      write_count = 0;
  longint      activate_count = 0;
  longint      refresh_count = 0;
  longint      mode_set_count = 0;
  int          refreshes_in_row = 0;
  int          longest_refresh_run = 0;

  initial begin
    dq_out = '0;
    dq_out_valid = 1'b0;
    restart();
  end

  task automatic restart();
    init_state = POWERUP;
    powerup_start_ns = 1.0e18;
    init_refreshes = 0;
    cas_latency = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_accessed[bank] = 1'b0;
      act_ns[bank] = LONG_AGO;
      pre_ns[bank] = LONG_AGO;
      act_cycle[bank] = -1000;
      pre_cycle[bank] = -1000;
      read_cycle[bank] = -1000;
      bank_written[bank] = 1'b0;
      write_end_ns[bank] = LONG_AGO;
      write_end_cycle[bank] = -1000;
    end
    last_act_ns = LONG_AGO;
    last_act_cycle = -1000;
    last_ref_ns = LONG_AGO;
    last_ref_cycle = -1000;
    mrs_cycle = -1000;
    bus_cycle = -1000;
    write_active = 1'b0;
    debt_counting = 1'b0;
    refresh_debt = 0;
    refresh_debt_peak = 0;
    debt_reported = 1'b0;
    restart_contract_refresh(7500.0, 8);
    for (int clock = 0; clock < 64; clock++) begin
      read_due[clock] = -1;
      history[clock] = CMD_NOP;
    end
  endtask

  function automatic bit initialized();
    return init_state == READY;
  endfunction

  function automatic string command_name(logic [3:0] code);
    case (code)
      CMD_MRS: return "MRS";
      CMD_REF: return "REF";
      CMD_PRE: return "PRE";
      CMD_ACT: return "ACT";
      CMD_WR:  return "WR";
      CMD_RD:  return "RD";
      CMD_BST: return "BST";
      default: return "NOP";
    endcase
  endfunction

  function automatic void too_soon(string rule, string what, real elapsed, real needed);
    if (elapsed < needed - SLACK)
      report_error(rule, $sformatf("%s %.2f ns after, needs %.2f ns", what, elapsed, needed));
  endfunction

  function automatic void too_few(string rule, string what, longint elapsed, longint needed);
    if (elapsed < needed)
      report_error(rule, $sformatf("%s %0d clocks after, needs %0d", what, elapsed, needed));
  endfunction

  // Power-up and re-initialisation after a controller reset
  always @(negedge controller_reset_n) begin
    if (debt_counting)
      $display("[%0t] sdram: memory reset at a refresh debt of %0d", $time, refresh_debt);
    init_state = POWERUP;
    init_refreshes = 0;
    debt_counting = 1'b0;
    powerup_start_ns = 1.0e18;
  end

  always @(posedge controller_reset_n)
    powerup_start_ns = $realtime;

  // Refresh debt against the datasheet interval. Up to eight refreshes may be postponed, and
  // refreshes pulled in beyond eight earn no credit.
  function automatic void refresh_tick(real now);
    if (!debt_counting)
      return;
    while (now - refresh_origin_ns >= (refresh_intervals + 1) * T_REFI) begin
      refresh_intervals++;
      refresh_debt++;
    end
    if (refresh_debt > refresh_debt_peak)
      refresh_debt_peak = refresh_debt;
    if (refresh_check && refresh_debt > REFRESH_POSTPONE && !debt_reported) begin
      debt_reported = 1'b1;
      report_error("refresh debt", $sformatf("%0d refreshes owed at %.1f us, at most %0d may be postponed",
                                             refresh_debt, now / 1000.0, REFRESH_POSTPONE));
    end

    // The controller's own debt may reach its limit plus one. Its timer has its own phase, so one
    // more interval is allowed here.
    while (now - contract_origin_ns >= (contract_intervals + 1) * contract_interval_ns) begin
      contract_intervals++;
      contract_debt++;
    end
    if (refresh_check && contract_debt > contract_postpone + 2 && !contract_reported) begin
      contract_reported = 1'b1;
      report_error("configured refresh", $sformatf("%0d refreshes owed against the configured %.1f us, limit %0d",
                                                   contract_debt, contract_interval_ns / 1000.0, contract_postpone));
    end
  endfunction

  function automatic void restart_contract_refresh(real interval_ns, int postpone);
    contract_interval_ns = interval_ns;
    contract_postpone = postpone;
    contract_origin_ns = $realtime;
    contract_intervals = 0;
    contract_debt = 0;
    contract_reported = 1'b0;
  endfunction

  function automatic void enter_ready(real now);
    init_state = READY;
    debt_counting = 1'b1;
    refresh_origin_ns = now;
    refresh_intervals = 0;
    refresh_debt = 0;
    debt_reported = 1'b0;
    restart_contract_refresh(contract_interval_ns, contract_postpone);
  endfunction

  // A configured timing field of 0 acts as 1
  function automatic int clocks(int field);
    return field < 1 ? 1 : field;
  endfunction

  // Rules shared by every command but NOP
  function automatic void common_checks(string name, real now, longint now_cycle);
    too_soon("tRFC", {name, " after REF"}, now - last_ref_ns, T_RFC);
    too_few("tMRD", {name, " after MRS"}, now_cycle - mrs_cycle, T_MRD_CLOCKS);
    too_few("configured tRFC", {name, " after REF"}, now_cycle - last_ref_cycle, clocks(contract.rfc));
    too_few("configured tMRD", {name, " after MRS"}, now_cycle - mrs_cycle, clocks(contract.mrd));
  endfunction

  function automatic void precharge_bank(int bank, bit single, real now, longint now_cycle);
    if (!bank_open[bank])
      return;
    too_soon("tRAS", $sformatf("PRE of bank %0d, ACT", bank), now - act_ns[bank], T_RAS);
    too_few("configured tRAS", $sformatf("PRE of bank %0d, ACT", bank), now_cycle - act_cycle[bank], clocks(contract.ras));
    // A row left open by a controller reset is closed by the PRECHARGE ALL of the initialization
    if (now - act_ns[bank] > T_RAS_MAX && init_state == READY)
      report_error("tRAS max", $sformatf("bank %0d open for %.1f us", bank, (now - act_ns[bank]) / 1000.0));
    if (read_cycle[bank] > act_cycle[bank])
      too_few("read burst", $sformatf("PRE of bank %0d cuts the read burst, RD", bank), now_cycle - read_cycle[bank], BURST);
    if (write_active && write_bank == bank)
      report_error("write burst", $sformatf("PRE of bank %0d during its write burst", bank));
    else if (bank_written[bank]) begin
      too_soon("tWR", $sformatf("PRE of bank %0d, last write beat", bank), now - write_end_ns[bank], T_WR);
      too_few("configured tWR", $sformatf("PRE of bank %0d, last write beat", bank), now_cycle - write_end_cycle[bank], clocks(contract.wr));
    end
    if (single)
      check_precharge_time(bank, now_cycle);
    bank_open[bank] = 1'b0;
    bank_written[bank] = 1'b0;
    pre_ns[bank] = now;
    pre_cycle[bank] = now_cycle;
  endfunction

  // RD, WR and PRE, which may hold back a PRE or an ACT
  function automatic logic access_or_precharge(logic [3:0] code);
    return code == CMD_RD || code == CMD_WR || code == CMD_PRE;
  endfunction

  // A burst is precharged at the first clock that its timing allows, unless each clock from then
  // on went to a command that ranks above PRE or to an older PRE
  function automatic void check_precharge_time(int bank, longint now_cycle);
    longint earliest = act_cycle[bank] + clocks(contract.ras);
    if (!contract_exact)
      return;
    if (read_cycle[bank] > act_cycle[bank] && read_cycle[bank] + BURST > earliest)
      earliest = read_cycle[bank] + BURST;
    if (bank_written[bank] && write_end_cycle[bank] + clocks(contract.wr) > earliest)
      earliest = write_end_cycle[bank] + clocks(contract.wr);
    for (longint clock = earliest; clock < now_cycle; clock++)
      if (now_cycle - clock > 63 || !access_or_precharge(history[clock % 64])) begin
        report_error("late precharge", $sformatf("PRE of bank %0d %0d clocks after the first legal clock, which went unused",
                                                 bank, now_cycle - earliest));
        break;
      end
  endfunction

  function automatic void follow_queue(bit on);
    queue_exact = on;
    queue_start = cycle + 1;
    for (int bank = 0; bank < 4; bank++)
      queued[bank] = 1'b0;
  endfunction

  function automatic longint later(longint one, longint other);
    return one > other ? one : other;
  endfunction

  // A queued burst is activated at the first clock that tRC, tRP, tRRD, tRFC and tMRD allow, unless
  // each clock from then on went to RD, WR or PRE, which rank above ACT
  function automatic void check_activate_time(int bank, longint now_cycle);
    longint earliest = act_cycle[bank] + clocks(contract.rc);
    earliest = later(earliest, pre_cycle[bank] + clocks(contract.rp));
    earliest = later(earliest, last_act_cycle + clocks(contract.rrd));
    earliest = later(earliest, last_ref_cycle + clocks(contract.rfc));
    earliest = later(earliest, mrs_cycle + clocks(contract.mrd));
    for (longint clock = earliest; clock < now_cycle; clock++)
      if (now_cycle - clock > 63 || !access_or_precharge(history[clock % 64])) begin
        report_error("late activate", $sformatf("ACT of queued bank %0d %0d clocks after the first legal clock, which went unused",
                                                bank, now_cycle - earliest));
        break;
      end
  endfunction

  // Its RD or WR comes at the first clock that tRCD and the data bus allow, since nothing ranks above them
  function automatic void check_access_time(bit is_read, int bank, longint now_cycle);
    longint earliest = later(act_cycle[bank] + clocks(contract.rcd), bus_cycle + BURST);
    if (!is_read && bus_read)
      earliest = later(earliest, bus_cycle + bus_cas_latency + BURST + 1);
    earliest = later(earliest, last_ref_cycle + clocks(contract.rfc));
    earliest = later(earliest, mrs_cycle + clocks(contract.mrd));
    if (now_cycle > earliest)
      report_error("late access", $sformatf("%s of queued bank %0d %0d clocks after the first legal clock",
                                            is_read ? "RD" : "WR", bank, now_cycle - earliest));
  endfunction

  function automatic void all_banks_idle(string name, real now, longint now_cycle);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank])
        report_error("bank open", $sformatf("%s while bank %0d has row %0d open", name, bank, bank_row[bank]));
      too_soon("tRP", $sformatf("%s, PRE of bank %0d", name, bank), now - pre_ns[bank], T_RP);
      too_few("configured tRP", $sformatf("%s, PRE of bank %0d", name, bank), now_cycle - pre_cycle[bank], clocks(contract.rp));
    end
  endfunction

  function automatic void activate(int bank, logic [12:0] row, real now, longint now_cycle);
    if (bank_open[bank])
      report_error("bank open", $sformatf("ACT to bank %0d with row %0d open", bank, bank_row[bank]));
    queued[bank] = queue_exact && act_cycle[bank] >= queue_start;
    if (queued[bank] && contract_exact)
      check_activate_time(bank, now_cycle);
    too_soon("tRP", $sformatf("ACT to bank %0d, PRE", bank), now - pre_ns[bank], T_RP);
    too_soon("tRC", $sformatf("ACT to bank %0d, ACT", bank), now - act_ns[bank], T_RC);
    too_soon("tRRD", $sformatf("ACT to bank %0d, previous ACT", bank), now - last_act_ns, T_RRD);
    too_few("configured tRP", $sformatf("ACT to bank %0d, PRE", bank), now_cycle - pre_cycle[bank], clocks(contract.rp));
    too_few("configured tRC", $sformatf("ACT to bank %0d, ACT", bank), now_cycle - act_cycle[bank], clocks(contract.rc));
    too_few("configured tRRD", $sformatf("ACT to bank %0d, previous ACT", bank), now_cycle - last_act_cycle, clocks(contract.rrd));
    bank_open[bank] = 1'b1;
    bank_row[bank] = row;
    bank_accessed[bank] = 1'b0;
    act_ns[bank] = now;
    act_cycle[bank] = now_cycle;
    last_act_ns = now;
    last_act_cycle = now_cycle;
    activate_count++;
  endfunction

  function automatic void access(bit is_read, int bank, logic [12:0] column_address, real now, longint now_cycle);
    string name = "WR";
    logic [8:0] column = column_address[8:0];
    if (is_read)
      name = "RD";
    if (!bank_open[bank]) begin
      report_error("bank closed", $sformatf("%s to bank %0d with no row open", name, bank));
      return;
    end
    if (column_address[10])
      report_error("auto precharge", $sformatf("%s with A10 set, the controller precharges explicitly", name));
    if (column_address[12:11] != 0 || column_address[9] != 0)
      report_error("column address", $sformatf("%s with address 0x%h, bits above the column must be 0", name, column_address));
    if (column[2:0] != 0)
      report_error("column address", $sformatf("%s at column %0d, not burst aligned", name, column));
    if (bank_accessed[bank])
      report_error("closed page", $sformatf("second %s to row %0d of bank %0d in one activation", name, bank_row[bank], bank));
    too_soon("tRCD", $sformatf("%s to bank %0d, ACT", name, bank), now - act_ns[bank], T_RCD);
    too_few("configured tRCD", $sformatf("%s to bank %0d, ACT", name, bank), now_cycle - act_cycle[bank], clocks(contract.rcd));
    if (queued[bank] && queue_exact && contract_exact)
      check_access_time(is_read, bank, now_cycle);
    too_few("burst", {name, " interrupts the previous burst, its RD or WR"}, now_cycle - bus_cycle, BURST);
    if (!is_read && bus_read)
      too_few("bus turnaround", "WR after the read data of RD, RD", now_cycle - bus_cycle, bus_cas_latency + BURST + 1);
    bank_accessed[bank] = 1'b1;
    bus_cycle = now_cycle;
    bus_read = is_read;

    if (is_read) begin
      for (int beat = 0; beat < BURST; beat++) begin
        read_words[(now_cycle + cas_latency + beat) % 64] = dram_read_word({bank_row[bank], column[8:3], 2'(bank), 3'(beat)});
        read_due[(now_cycle + cas_latency + beat) % 64] = now_cycle + cas_latency + beat;
      end
      read_cycle[bank] = now_cycle;
      bus_cas_latency = cas_latency;
      read_count++;
    end else begin
      write_active = 1'b1;
      write_start = now_cycle;
      write_bank = bank;
      write_row = bank_row[bank];
      write_column = column;
      write_count++;
    end
  endfunction

  function automatic void refresh(real now, longint now_cycle);
    all_banks_idle("REF", now, now_cycle);
    if (init_state == INIT_REFRESH)
      init_refreshes++;
    else if (debt_counting) begin
      refresh_debt--;
      if (refresh_debt < -REFRESH_POSTPONE)
        refresh_debt = -REFRESH_POSTPONE;
      if (contract_debt > 0)
        contract_debt--;
    end
    last_ref_ns = now;
    last_ref_cycle = now_cycle;
    refresh_count++;
  endfunction

  function automatic void mode_set(logic [1:0] bank_address, logic [12:0] value, real now, longint now_cycle);
    all_banks_idle("MRS", now, now_cycle);
    if (bank_address != 0 || value[12:10] != 0)
      report_error("mode register", $sformatf("MRS with reserved bits set, BA %0d A 0x%h", bank_address, value));
    if (value[2:0] != 3'b011)
      report_error("mode register", $sformatf("burst length code %0d, the controller uses BL8", value[2:0]));
    if (value[3])
      report_error("mode register", "interleaved burst, the controller uses sequential");
    if (value[6:4] != 2 && value[6:4] != 3)
      report_error("mode register", $sformatf("CAS latency %0d, the part supports 2 and 3", value[6:4]));
    if (value[8:7] != 0 || value[9])
      report_error("mode register", $sformatf("operating mode 0x%h, only standard burst read and write", value[9:7]));
    cas_latency = value[6:4];
    mrs_cycle = now_cycle;
    mode_set_count++;
    if (init_state == INIT_REFRESH) begin
      if (init_refreshes < 2)
        report_error("initialization", $sformatf("MRS after %0d refreshes, at least 2 are needed", init_refreshes));
      else if (init_refreshes < init_refreshes_required)
        report_error("initialization", $sformatf("MRS after %0d refreshes, the controller issues %0d",
                                                 init_refreshes, init_refreshes_required));
      enter_ready(now);
    end
  endfunction

  // Write data, one word a clock for the WR's clock and the seven after it
  function automatic void write_beat(longint now_cycle, real now);
    longint beat = now_cycle - write_start;
    if (!write_active || beat < 0 || beat >= BURST) begin
      if (dq_driven)
        report_error("write data", "phy_wvalid high outside a write burst");
      return;
    end
    if (dq_driven) begin
      dram_write_word({write_row, write_column[8:3], 2'(write_bank), 3'(beat)}, dq_in, dqm);
      dram_write_ns = now;
    end else if (dqm != 4'hF)
      report_error("write data", $sformatf("beat %0d of a write burst has unmasked lanes (mask %b) but phy_wvalid low", beat, dqm));
    if (beat == BURST - 1) begin
      write_active = 1'b0;
      bank_written[write_bank] = 1'b1;
      write_end_ns[write_bank] = now;
      write_end_cycle[write_bank] = now_cycle;
    end
  endfunction

  always @(posedge clk) begin
    real    now;
    longint now_cycle;
    logic [3:0] code;
    now = $realtime;
    cycle = cycle + 1;
    now_cycle = cycle;
    code = command[3] ? CMD_NOP : command;

    if (read_due[now_cycle % 64] == now_cycle) begin
      dq_out <= read_words[now_cycle % 64];
      dq_out_valid <= 1'b1;
      read_due[now_cycle % 64] = -1;
    end else begin
      dq_out_valid <= 1'b0;
    end

    refresh_tick(now);
    if (!cke)
      report_error("CKE", "CKE low, the controller never enters power-down");

    // initialisation order
    if (code != CMD_NOP) begin
      if (!controller_reset_n)
        report_error("power-up", $sformatf("%s while the memory reset is asserted", command_name(code)));
      else if (init_state == POWERUP && now - powerup_start_ns < POWERUP_NS)
        report_error("power-up", $sformatf("%s %.1f us after power-up started, only NOP during the first %.0f us",
                                           command_name(code), (now - powerup_start_ns) / 1000.0, POWERUP_NS / 1000.0));
      else if (init_state == POWERUP && !(code == CMD_PRE && addr[10]))
        report_error("initialization", $sformatf("%s as the first command, PRECHARGE ALL must come first", command_name(code)));
      else if (init_state != READY && (code == CMD_ACT || code == CMD_RD || code == CMD_WR))
        report_error("initialization", $sformatf("%s before the mode register is set", command_name(code)));
      common_checks(command_name(code), now, now_cycle);
    end

    // longest run of back-to-back refreshes, to see forced refresh windows
    if (code == CMD_REF)
      refreshes_in_row++;
    else if (code != CMD_NOP) begin
      if (refreshes_in_row > longest_refresh_run)
        longest_refresh_run = refreshes_in_row;
      refreshes_in_row = 0;
    end

    case (code)
      CMD_ACT: activate(ba, addr, now, now_cycle);
      CMD_RD:  access(1'b1, ba, addr, now, now_cycle);
      CMD_WR:  access(1'b0, ba, addr, now, now_cycle);
      CMD_PRE: begin
        if (addr[10]) begin
          for (int bank = 0; bank < 4; bank++)
            precharge_bank(bank, 1'b0, now, now_cycle);
          if (init_state == POWERUP)
            init_state = INIT_REFRESH;
        end else begin
          precharge_bank(ba, 1'b1, now, now_cycle);
        end
      end
      CMD_REF: refresh(now, now_cycle);
      CMD_MRS: mode_set(ba, addr, now, now_cycle);
      CMD_BST: report_error("command", "BURST TERMINATE, the controller never truncates a burst");
      default: ;
    endcase

    write_beat(now_cycle, now);
    history[now_cycle % 64] = code;
  end

endmodule
