-- Issue loop of the memory-side scheduler, one memory clock per step
--
-- Each step the loop counts its timers down, may take the command FIFO head into the
-- in-flight table (one burst per bank, strictly in order) and issues at most one command:
-- RD or WR of the oldest burst, else PRE, else ACT, else REF. A configuration entry is a
-- barrier and a refresh debt at the postpone limit opens a forced refresh window. A separate
-- monitor holds its own view of the DRAM and checks every command against the timing rules.

const
  BANKS: 2;
  FIFO: 2;

  -- timing, scaled down from the 100 MHz defaults
  BL: 4;
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_RC: 5;
  T_RRD: 2;
  T_WR: 2;
  T_RFC: 3;
  T_MRD: 2;
  CL_DEFAULT: 3;
  PREFETCH: 2;

  -- refresh
  LIMIT: 8;

  -- longest run of clocks with work pending and no command
  IDLE_BOUND: 12;

  MAXT: 8;
  SEQUENCES: 4;

type
  Bank: 0..BANKS-1;
  Latency: 2..3;
  Sequence: 0..SEQUENCES-1;
  Wait: 0..MAXT;
  Since: 0..MAXT;

  Kind: enum { READ, WRITE, CONFIG };
  Arrival: enum { NOTHING, READ_0, READ_1, WRITE_0, WRITE_1, CONFIG_2, CONFIG_3 };
  Phase: enum { CLOSED, OPENING, OPEN, MOVED };
  Command: enum { NOP, ACT, RD, WR, PRE, PREA, REF, MRS };
  Barrier: enum { NONE, PRECHARGED, SET };
  Column: enum { NO_COLUMN, COLUMN_READ, COLUMN_WRITE };

  Entry: record
    kind: Kind;
    bank: Bank;
    latency: Latency;
    sequence: Sequence;
  end;

  BankState: record
    phase: Phase;
    kind: Kind;
    sequence: Sequence;
    rcd_wait: Wait;
    ras_wait: Wait;
    rc_wait: Wait;
    rp_wait: Wait;
  end;

  Dram: record
    open: boolean;
    since_act: Since;
    since_pre: Since;
    since_column: Since;
    column: Column;
  end;

var
  -- command FIFO
  fifo: array [0..FIFO-1] of Entry;
  count: 0..FIFO;
  pushed: Sequence;

  -- scheduler
  banks: array [Bank] of BankState;
  order: array [0..BANKS-1] of Bank;
  inflight: 0..BANKS;
  rrd_wait: Wait;
  rd_wait: Wait;
  wr_wait: Wait;
  busy_wait: Wait;
  prefetch: 0..PREFETCH;
  latency: Latency;
  barrier: Barrier;
  debt: 0..LIMIT+1;
  window: boolean;
  window_ticked: boolean;

  -- monitor
  dram: array [Bank] of Dram;
  mode_latency: Latency;
  since_act: Since;
  since_rd: Since;
  since_wr: Since;
  since_ref: Since;
  since_mrs: Since;
  since_prea: Since;
  issued: Sequence;
  idle: 0..IDLE_BOUND;

function counted(value: Wait): Wait;
begin
  return (value = 0 ? 0 : value - 1);
end;

function aged(value: Since): Since;
begin
  return (value = MAXT ? MAXT : value + 1);
end;

function larger(a: Wait; b: Wait): Wait;
begin
  return (a > b ? a : b);
end;

-- monitor checks, one per command
procedure check(command: Command; bank: Bank);
begin
  switch command
  case ACT:
    assert !dram[bank].open "ACT to an open bank";
    assert dram[bank].since_pre >= T_RP "ACT inside tRP";
    assert dram[bank].since_act >= T_RC "ACT inside tRC";
    assert since_act >= T_RRD "ACT inside tRRD";
  case RD, WR:
    assert dram[bank].open "column command to a closed bank";
    assert dram[bank].since_act >= T_RCD "column command inside tRCD";
    if command = RD then
      assert since_rd >= BL & since_wr >= BL "read data overlaps the previous burst";
    else
      assert since_wr >= BL "write data overlaps the previous write";
      assert since_rd >= mode_latency + BL + 1 "write data collides with read data";
    endif;
  case PRE:
    assert dram[bank].open "PRE to a closed bank";
    assert dram[bank].since_act >= T_RAS "PRE inside tRAS";
    assert dram[bank].column != NO_COLUMN "PRE before the burst moved its data";
    if dram[bank].column = COLUMN_READ then
      assert dram[bank].since_column >= BL "PRE before the read burst ended";
    else
      assert dram[bank].since_column >= BL - 1 + T_WR "PRE inside write recovery";
    endif;
  case PREA, REF, MRS:
    for b: Bank do
      if command != PREA then
        assert !dram[b].open "REF or MRS with a bank open";
        assert dram[b].since_pre >= T_RP "REF or MRS inside tRP";
      endif;
    endfor;
    if command != PREA then
      assert since_prea >= T_RP "REF or MRS inside tRP of PRECHARGE ALL";
    endif;
  endswitch;
  if command != NOP then
    assert since_ref >= T_RFC "command inside tRFC";
    assert since_mrs >= T_MRD "command inside tMRD";
  endif;
end;

procedure note(command: Command; bank: Bank);
begin
  switch command
  case ACT:
    dram[bank].open := true;
    dram[bank].since_act := 0;
    dram[bank].column := NO_COLUMN;
    undefine dram[bank].since_column;
    since_act := 0;
  case RD, WR:
    dram[bank].since_column := 0;
    if command = RD then
      dram[bank].column := COLUMN_READ;
      since_rd := 0;
    else
      dram[bank].column := COLUMN_WRITE;
      since_wr := 0;
    endif;
  case PRE:
    dram[bank].open := false;
    dram[bank].since_pre := 0;
    dram[bank].column := NO_COLUMN;
    undefine dram[bank].since_column;
  case PREA:
    since_prea := 0;
  case REF:
    since_ref := 0;
  case MRS:
    since_mrs := 0;
  endswitch;
end;

procedure pop_fifo();
begin
  fifo[0] := fifo[1];
  undefine fifo[FIFO-1];
  count := count - 1;
end;

procedure retire(bank: Bank);
var
  kept: 0..BANKS;
begin
  kept := 0;
  for i: 0..BANKS-1 do
    if i < inflight & order[i] != bank then
      order[kept] := order[i];
      kept := kept + 1;
    endif;
  endfor;
  inflight := inflight - 1;
  undefine order[inflight];
end;

-- oldest burst that has not moved its data yet
function next_column(): 0..BANKS;
begin
  for i: 0..BANKS-1 do
    if i < inflight & (banks[order[i]].phase = OPENING | banks[order[i]].phase = OPEN) then
      return i;
    endif;
  endfor;
  return BANKS;
end;

function all_precharged(): boolean;
begin
  return forall b: Bank do banks[b].phase = CLOSED & banks[b].rp_wait = 0 endforall;
end;

startstate "after initialisation"
begin
  undefine fifo;
  count := 0;
  pushed := 0;
  for b: Bank do
    banks[b].phase := CLOSED;
    undefine banks[b].kind;
    undefine banks[b].sequence;
    banks[b].rcd_wait := 0;
    banks[b].ras_wait := 0;
    banks[b].rc_wait := 0;
    banks[b].rp_wait := 0;
    dram[b].open := false;
    dram[b].since_act := MAXT;
    dram[b].since_pre := MAXT;
    undefine dram[b].since_column;
    dram[b].column := NO_COLUMN;
  endfor;
  undefine order;
  inflight := 0;
  rrd_wait := 0;
  rd_wait := 0;
  wr_wait := 0;
  busy_wait := 0;
  prefetch := 0;
  latency := CL_DEFAULT;
  barrier := NONE;
  debt := 0;
  window := false;
  window_ticked := false;
  mode_latency := CL_DEFAULT;
  since_act := MAXT;
  since_rd := MAXT;
  since_wr := MAXT;
  since_ref := MAXT;
  since_mrs := MAXT;
  since_prea := MAXT;
  issued := 0;
  idle := 0;
end;

-- The refresh timer is a free input that may tick in any clock, but at most once while a
-- forced window is open, because the window drains well inside one refresh interval.
ruleset arrival: Arrival; tick: boolean do
  rule "memory clock"
    (arrival = NOTHING | count < FIFO) & (!tick | !(window & window_ticked))
  ==>
  var
    command: Command;
    target: Bank;
    column: 0..BANKS;
    pick: 0..BANKS;
  begin
    -- timers
    for b: Bank do
      banks[b].rcd_wait := counted(banks[b].rcd_wait);
      banks[b].ras_wait := counted(banks[b].ras_wait);
      banks[b].rc_wait := counted(banks[b].rc_wait);
      banks[b].rp_wait := counted(banks[b].rp_wait);
      dram[b].since_act := aged(dram[b].since_act);
      dram[b].since_pre := aged(dram[b].since_pre);
      if !isundefined(dram[b].since_column) then
        dram[b].since_column := aged(dram[b].since_column);
      endif;
    endfor;
    rrd_wait := counted(rrd_wait);
    rd_wait := counted(rd_wait);
    wr_wait := counted(wr_wait);
    busy_wait := counted(busy_wait);
    since_act := aged(since_act);
    since_rd := aged(since_rd);
    since_wr := aged(since_wr);
    since_ref := aged(since_ref);
    since_mrs := aged(since_mrs);
    since_prea := aged(since_prea);

    -- refresh timer
    if tick then
      assert debt < LIMIT + 1 "refresh debt above the limit plus one";
      debt := debt + 1;
      if window then
        window_ticked := true;
      endif;
    endif;
    if debt >= LIMIT then
      window := true;
    endif;

    -- take the FIFO head
    if count > 0 & fifo[0].kind != CONFIG & !window
       & banks[fifo[0].bank].phase = CLOSED & inflight < BANKS then
      alias head: fifo[0]; bank: banks[fifo[0].bank] do
        bank.phase := OPENING;
        bank.kind := head.kind;
        bank.sequence := head.sequence;
        order[inflight] := head.bank;
        inflight := inflight + 1;
      endalias;
      pop_fifo();
    endif;

    -- write data prefetch for the oldest burst
    column := next_column();
    if column < BANKS & banks[order[column]].kind = WRITE then
      if prefetch < PREFETCH then
        prefetch := prefetch + 1;
      endif;
    else
      prefetch := 0;
    endif;

    -- command select
    command := NOP;
    target := 0;
    if busy_wait = 0 then
      -- RD or WR of the oldest burst
      if column < BANKS then
        alias bank: banks[order[column]] do
          if bank.phase = OPEN & bank.rcd_wait = 0
             & ((bank.kind = READ & rd_wait = 0)
                | (bank.kind = WRITE & wr_wait = 0 & prefetch = PREFETCH)) then
            command := (bank.kind = READ ? RD : WR);
            target := order[column];
          endif;
        endalias;
      endif;

      -- PRE, oldest first
      if command = NOP then
        for i: 0..BANKS-1 do
          if command = NOP & i < inflight & banks[order[i]].phase = MOVED
             & banks[order[i]].ras_wait = 0 then
            command := PRE;
            target := order[i];
          endif;
        endfor;
      endif;

      -- only the oldest burst waiting for its ACT may take it
      if command = NOP then
        pick := BANKS;
        for i: 0..BANKS-1 do
          if pick = BANKS & i < inflight & banks[order[i]].phase = OPENING then
            pick := i;
          endif;
        endfor;
        if pick < BANKS then
          alias bank: banks[order[pick]] do
            if bank.rc_wait = 0 & bank.rp_wait = 0 & rrd_wait = 0 then
              command := ACT;
              target := order[pick];
            endif;
          endalias;
        endif;
      endif;

      -- REF
      if command = NOP & inflight = 0 & all_precharged() & barrier = NONE
         & debt > 0 & (window | count = 0) then
        command := REF;
      endif;

      -- A barrier sequence that has started runs to its end ahead of a forced refresh,
      -- since REF waits for it.
      if command = NOP & (!window | barrier != NONE) & inflight = 0 & all_precharged()
         & count > 0 & fifo[0].kind = CONFIG then
        if fifo[0].latency = latency then
          pop_fifo();
        elsif barrier = NONE then
          command := PREA;
          barrier := PRECHARGED;
        elsif barrier = PRECHARGED then
          command := MRS;
          barrier := SET;
        endif;
      endif;

      if command = NOP & barrier = SET then
        latency := fifo[0].latency;
        barrier := NONE;
        pop_fifo();
      endif;
    endif;

    -- issue
    check(command, target);
    note(command, target);
    switch command
    case ACT:
      banks[target].phase := OPEN;
      banks[target].rcd_wait := T_RCD;
      banks[target].ras_wait := T_RAS;
      banks[target].rc_wait := T_RC;
      rrd_wait := T_RRD;
    case RD:
      assert banks[target].sequence = issued "column commands out of FIFO order";
      issued := (issued + 1) % SEQUENCES;
      banks[target].phase := MOVED;
      banks[target].ras_wait := larger(banks[target].ras_wait, BL);
      rd_wait := BL;
      wr_wait := latency + BL + 1;
    case WR:
      assert banks[target].sequence = issued "column commands out of FIFO order";
      issued := (issued + 1) % SEQUENCES;
      banks[target].phase := MOVED;
      banks[target].ras_wait := larger(banks[target].ras_wait, BL - 1 + T_WR);
      rd_wait := BL;
      wr_wait := BL;
      prefetch := 0;
    case PRE:
      banks[target].phase := CLOSED;
      banks[target].rp_wait := T_RP;
      undefine banks[target].kind;
      undefine banks[target].sequence;
      retire(target);
    case PREA:
      busy_wait := T_RP;
    case REF:
      busy_wait := T_RFC;
      debt := debt - 1;
      if debt = 0 then
        window := false;
        window_ticked := false;
      endif;
    case MRS:
      mode_latency := fifo[0].latency;
      busy_wait := T_MRD;
    endswitch;

    -- progress
    if command = NOP & (count > 0 | inflight > 0 | debt >= LIMIT) then
      assert idle < IDLE_BOUND "no command for too long with work pending";
      idle := idle + 1;
    else
      idle := 0;
    endif;

    -- arrival from the core side
    if arrival != NOTHING then
      switch arrival
      case READ_0, READ_1:
        fifo[count].kind := READ;
        fifo[count].bank := (arrival = READ_0 ? 0 : 1);
        fifo[count].sequence := pushed;
        pushed := (pushed + 1) % SEQUENCES;
      case WRITE_0, WRITE_1:
        fifo[count].kind := WRITE;
        fifo[count].bank := (arrival = WRITE_0 ? 0 : 1);
        fifo[count].sequence := pushed;
        pushed := (pushed + 1) % SEQUENCES;
      case CONFIG_2, CONFIG_3:
        fifo[count].kind := CONFIG;
        fifo[count].latency := (arrival = CONFIG_2 ? 2 : 3);
      endswitch;
      count := count + 1;
    endif;
  end;
endruleset;

invariant "scheduler and DRAM agree on open banks"
  forall b: Bank do dram[b].open = (banks[b].phase = OPEN | banks[b].phase = MOVED) endforall;


cover "read and write both in flight"
  exists b: Bank do banks[b].phase != CLOSED & banks[b].kind = READ endexists
  & exists b: Bank do banks[b].phase != CLOSED & banks[b].kind = WRITE endexists;

cover "refresh debt at the limit plus one"
  debt = LIMIT + 1;

cover "mode register set"
  barrier = SET;

cover "forced window with both banks busy"
  window & inflight = BANKS;
