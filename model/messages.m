-- Request, burst, completion and link messages of the controller
--
-- Two ports share two banks. A request takes buffer slots at its first beat, is granted in
-- order, and its bursts cross through the command FIFO to the memory side, which returns
-- one pointer step per finished burst. Either side can be reset at any step, and the two
-- link state machines restart the crossing. A synchronizer is a copy that takes its
-- source's current value at any later step.

const
  PORTS: 2;
  BANKS: 2;
  QUEUE: 2;
  -- requests for every port but the last, for the last port, and resets, in one run
  REQUESTS: 1;
  REQUESTS_LAST: 1;
  RESETS: 2;
  REFRESH: false;
  SLOTS: 2;
  FIFO: 2;
  WRAP: 4;
  -- One postponed refresh is enough here, since the window does not depend on the limit.
  LIMIT: 1;
  SCRUBBED: 5;
  UNKNOWN: 6;

  -- Reset value of each side's copy of the peer's link state (DRN = 10). A reset value of
  -- RST or CLR lets a side leave reset before it has seen its peer at all.
  VIEW_RESET_HIGH: true;
  VIEW_RESET_LOW: false;

  -- The memory side leaves CLR only once its copy of the FIFO write pointer reads zero,
  -- because that copy and the copy of the link state can be a clock apart.
  WAIT_FOR_ZERO: true;

  -- Each side also synchronizes the peer's reset pin (asynchronous assertion) and takes the
  -- peer as RST while it is asserted. Without it, a side whose clock is stopped for a switch
  -- can miss a short reset of its peer altogether.
  PEER_RESET_SEEN: true;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  Slot: 0..SLOTS-1;
  FifoIndex: 0..FIFO-1;
  Ptr: 0..WRAP-1;
  QueueIndex: 0..QUEUE-1;
  Bursts: 1..2;
  Count: 0..2;
  Value: 0..SCRUBBED;
  Setting: 0..1;
  Known: 0..UNKNOWN;

  LinkState: record
    high: boolean;
    low: boolean;
  end;

  Kind: enum { READ, WRITE, CONFIG, REJECTED };
  Stage: enum { FILLING, FILLING_FAILED, READY, PUSHING, WAITING, FAILED };

  Request: record
    kind: Kind;
    stage: Stage;
    bursts: Bursts;
    bank: Bank;
    slot: Ptr;
    value: Value;
    pushed: Count;
    done: Count;
    returned: Count;
    position: Ptr;
    expect: array [0..1] of Known;
    completed: Count;
  end;

  Entry: record
    kind: Kind;
    port: Port;
    slot: Slot;
    bank: Bank;
    value: Value;
    setting: Setting;
  end;

var
  -- link
  core_link: LinkState;
  mem_link: LinkState;
  core_view: LinkState;
  mem_view: LinkState;

  -- core side
  queue: array [Port] of array [QueueIndex] of Request;
  queued: array [Port] of 0..QUEUE;
  issued: array [Port] of 0..REQUESTS;
  wr_alloc: array [Port] of Ptr;
  wr_free: array [Port] of Ptr;
  rd_alloc: array [Port] of Ptr;
  rd_filled: array [Port] of Ptr;
  rd_free: array [Port] of Ptr;
  rd_view: Ptr;
  fifo_wr: Ptr;
  fifo: array [FifoIndex] of Entry;
  replayed: boolean;
  core_setting: Setting;

  -- memory side
  fifo_rd: Ptr;
  wr_view: Ptr;
  wb_done: array [Port] of Ptr;
  rb_fill: array [Port] of Ptr;
  inflight: array [0..1] of Entry;
  active: 0..2;
  init_done: boolean;
  mem_setting: Setting;
  debt: 0..LIMIT+1;
  window: boolean;
  window_ticked: boolean;

  -- storage
  wbuf: array [Port] of array [Slot] of Value;
  rbuf: array [Port] of array [Slot] of Value;
  dram: array [Bank] of Value;

  -- checker state
  reference: array [Bank] of Known;
  resets_left: 0..RESETS;

-- link state encoding
function is_rst(state: LinkState): boolean; begin return !state.high & !state.low; end;
function is_clr(state: LinkState): boolean; begin return !state.high & state.low; end;
function is_run(state: LinkState): boolean; begin return state.high & state.low; end;
function is_drn(state: LinkState): boolean; begin return state.high & !state.low; end;

procedure set_link(var state: LinkState; high: boolean; low: boolean);
begin
  state.high := high;
  state.low := low;
end;

-- pointer arithmetic
function distance(origin: Ptr; target: Ptr): 0..WRAP-1;
begin
  return (target + WRAP - origin) % WRAP;
end;

function next(pointer: Ptr): Ptr;
begin
  return (pointer + 1) % WRAP;
end;

function within(low: Ptr; pointer: Ptr; high: Ptr): boolean;
begin
  return distance(low, pointer) <= distance(low, high);
end;

function owns(request: Request; pointer: Ptr): boolean;
begin
  return distance(request.slot, pointer) < request.bursts;
end;

-- queue helpers
procedure pop_request(p: Port);
begin
  for i: 0..QUEUE-2 do
    queue[p][i] := queue[p][i+1];
  endfor;
  undefine queue[p][QUEUE-1];
  queued[p] := queued[p] - 1;
end;

procedure pop_burst();
begin
  inflight[0] := inflight[1];
  undefine inflight[1];
  active := active - 1;
end;

function filling(p: Port): boolean;
begin
  return queued[p] > 0
    & (queue[p][queued[p]-1].stage = FILLING | queue[p][queued[p]-1].stage = FILLING_FAILED);
end;

function pushing(): boolean;
begin
  return exists p: Port do exists i: QueueIndex do
    i < queued[p] & queue[p][i].stage = PUSHING
  endexists endexists;
end;

function fifo_room(): boolean;
begin
  return distance(rd_view, fifo_wr) < FIFO;
end;

-- memory side still holds a write burst of this slot
function write_pending(p: Port; s: Slot): boolean;
var
  pointer: Ptr;
begin
  pointer := fifo_rd;
  while pointer != fifo_wr do
    if !isundefined(fifo[pointer % FIFO].kind)
       & fifo[pointer % FIFO].kind = WRITE
       & fifo[pointer % FIFO].port = p
       & fifo[pointer % FIFO].slot = s then
      return true;
    endif;
    pointer := next(pointer);
  endwhile;
  for i: 0..1 do
    if i < active
       & inflight[i].kind = WRITE
       & inflight[i].port = p
       & inflight[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push(entry: Entry);
begin
  assert isundefined(fifo[fifo_wr % FIFO].kind) "command FIFO entry overwritten before it was read";
  fifo[fifo_wr % FIFO] := entry;
  fifo_wr := next(fifo_wr);
end;

-- Any write that the memory side still holds may or may not reach the DRAM after a reset.
procedure forget_pending_writes();
var
  pointer: Ptr;
begin
  pointer := fifo_rd;
  while pointer != fifo_wr do
    if !isundefined(fifo[pointer % FIFO].kind) & fifo[pointer % FIFO].kind = WRITE then
      reference[fifo[pointer % FIFO].bank] := UNKNOWN;
    endif;
    pointer := next(pointer);
  endwhile;
  for i: 0..1 do
    if i < active & inflight[i].kind = WRITE then
      reference[inflight[i].bank] := UNKNOWN;
    endif;
  endfor;
end;

-- Clear the core's half of the crossing and fail every request that is not complete.
procedure core_clear();
begin
  assert active = 0 | !is_run(mem_link) "memory side still working while the core clears the crossing";
  forget_pending_writes();
  fifo_wr := 0;
  for i: FifoIndex do
    undefine fifo[i];
  endfor;
  for p: Port do
    wr_alloc[p] := 0;
    wr_free[p] := 0;
    rd_alloc[p] := 0;
    rd_filled[p] := 0;
    rd_free[p] := 0;
    for i: QueueIndex do
      if i < queued[p] then
        switch queue[p][i].stage
        case FILLING:
          queue[p][i].stage := FILLING_FAILED;
        case READY, PUSHING:
          queue[p][i].stage := FAILED;
        case WAITING:
          if queue[p][i].kind != REJECTED
             & !(queue[p][i].kind = WRITE & queue[p][i].done = queue[p][i].bursts) then
            queue[p][i].stage := FAILED;
          endif;
        endswitch;
      endif;
    endfor;
  endfor;
  rd_view := 0;
  replayed := false;
end;

procedure mem_clear();
begin
  forget_pending_writes();
  fifo_rd := 0;
  wr_view := 0;
  for p: Port do
    wb_done[p] := 0;
    rb_fill[p] := 0;
  endfor;
end;

startstate "power-up"
begin
  set_link(core_link, false, false);
  set_link(mem_link, false, false);
  set_link(core_view, VIEW_RESET_HIGH, VIEW_RESET_LOW);
  set_link(mem_view, VIEW_RESET_HIGH, VIEW_RESET_LOW);
  for p: Port do
    undefine queue[p];
    queued[p] := 0;
    issued[p] := 0;
    wr_alloc[p] := 0;
    wr_free[p] := 0;
    rd_alloc[p] := 0;
    rd_filled[p] := 0;
    rd_free[p] := 0;
    wb_done[p] := 0;
    rb_fill[p] := 0;
    for s: Slot do
      wbuf[p][s] := SCRUBBED;
      rbuf[p][s] := SCRUBBED;
    endfor;
  endfor;
  rd_view := 0;
  fifo_wr := 0;
  undefine fifo;
  replayed := false;
  core_setting := 0;
  fifo_rd := 0;
  wr_view := 0;
  undefine inflight;
  active := 0;
  init_done := false;
  mem_setting := 0;
  debt := 0;
  window := false;
  window_ticked := false;
  for b: Bank do
    dram[b] := 0;
    reference[b] := 0;
  endfor;
  resets_left := RESETS;
end;

-- resets

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  forget_pending_writes();
  set_link(core_link, false, false);
  set_link(core_view, VIEW_RESET_HIGH, VIEW_RESET_LOW);
  if PEER_RESET_SEEN then
    set_link(mem_view, false, false);
  endif;
  for p: Port do
    undefine queue[p];
    queued[p] := 0;
  endfor;
  replayed := false;
  core_setting := 0;
end;

-- A memory reset runs the full initialisation, which leaves more than the postponed refresh
-- limit without a refresh, so the DRAM contents count as lost.
rule "memory reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  set_link(mem_link, false, false);
  set_link(mem_view, VIEW_RESET_HIGH, VIEW_RESET_LOW);
  if PEER_RESET_SEEN then
    set_link(core_view, false, false);
  endif;
  undefine inflight;
  active := 0;
  init_done := false;
  mem_setting := 0;
  debt := 0;
  window := false;
  window_ticked := false;
  for b: Bank do
    reference[b] := UNKNOWN;
  endfor;
end;

-- Taking away the remaining resets lets the liveness check see every state without them.
rule "resets end"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- link synchronizers

-- Every link change except a reset flips one bit, so a copy always shows a state that the
-- source really had, if late.
rule "core samples memory link"
  core_view != mem_link
==>
begin
  core_view := mem_link;
end;

rule "memory samples core link"
  mem_view != core_link
==>
begin
  mem_view := core_link;
end;

-- pointer synchronizers

rule "memory samples FIFO write pointer"
  wr_view != fifo_wr
==>
begin
  wr_view := fifo_wr;
end;

-- core link

rule "core link leaves reset"
  is_rst(core_link) & (is_rst(core_view) | is_clr(core_view))
==>
begin
  core_clear();
  set_link(core_link, false, true);
end;

-- The core starts only after the memory side, so nothing is pushed while the memory side
-- still waits for its copy of the write pointer to read zero.
rule "core link starts"
  is_clr(core_link) & is_run(core_view)
==>
begin
  set_link(core_link, true, true);
end;

rule "core link drains"
  is_run(core_link) & (is_rst(core_view) | is_drn(core_view))
==>
begin
  set_link(core_link, true, false);
end;

rule "core link stops"
  is_drn(core_link)
==>
begin
  set_link(core_link, false, false);
end;

-- memory link

rule "memory link leaves reset"
  is_rst(mem_link) & (is_rst(mem_view) | is_clr(mem_view))
==>
begin
  mem_clear();
  set_link(mem_link, false, true);
end;

rule "memory link starts"
  is_clr(mem_link) & (is_clr(mem_view) | is_run(mem_view))
  & (!WAIT_FOR_ZERO | wr_view = 0)
==>
begin
  set_link(mem_link, true, true);
end;

-- A burst moves its data in one step, so the burst on the bus has always finished here.
rule "memory link drains"
  is_run(mem_link) & (is_rst(mem_view) | is_drn(mem_view))
==>
begin
  forget_pending_writes();
  undefine inflight;
  active := 0;
  set_link(mem_link, true, false);
end;

rule "memory link stops"
  is_drn(mem_link)
==>
begin
  set_link(mem_link, false, false);
end;

-- requests

-- Every write carries its own value (1 to 4), so a stale or overwritten slot always shows.
-- A single burst goes to the port's own bank and a double burst covers both, so the ports
-- meet on one address only through double bursts. A configuration write flips the setting.
-- Address errors are left out, since a framing error below takes the same path.
ruleset p: Port; kind: Kind; bursts: Bursts do
  rule "request accepted"
    is_run(core_link) & replayed
    & issued[p] < (p = PORTS - 1 ? REQUESTS_LAST : REQUESTS) & queued[p] < QUEUE & !filling(p)
    & (kind = CONFIG -> p = 0 & bursts = 1)
    & kind != REJECTED
    & (kind = WRITE -> distance(wr_free[p], wr_alloc[p]) + bursts <= SLOTS)
    & (kind = READ -> distance(rd_free[p], rd_alloc[p]) + bursts <= SLOTS)
  ==>
  var
    request: Request;
  begin
    undefine request;
    request.kind := kind;
    request.bursts := bursts;
    request.bank := (bursts = 1 ? p : 0);
    request.pushed := 0;
    request.done := 0;
    switch kind
    case READ:
      request.slot := rd_alloc[p];
      rd_alloc[p] := (rd_alloc[p] + bursts) % WRAP;
      request.returned := 0;
      request.stage := READY;
    case WRITE:
      request.slot := wr_alloc[p];
      wr_alloc[p] := (wr_alloc[p] + bursts) % WRAP;
      request.value := 2 * p + issued[p] + 1;
      request.completed := 0;
      request.stage := FILLING;
    case CONFIG:
      request.value := 1 - core_setting;
      request.bank := 0;
      request.stage := READY;
    case REJECTED:
      request.stage := WAITING;
    endswitch;
    queue[p][queued[p]] := request;
    queued[p] := queued[p] + 1;
    issued[p] := issued[p] + 1;
  end;
endruleset;

-- A write whose framing turns out wrong at its last beat returns its slots.
ruleset p: Port; framing_error: boolean do
  rule "write data in"
    is_run(core_link) & replayed & filling(p)
    & queue[p][queued[p]-1].stage = FILLING
  ==>
  begin
    alias request: queue[p][queued[p]-1] do
      if framing_error then
        assert (request.slot + request.bursts) % WRAP = wr_alloc[p] "write slots rolled back out of order";
        wr_alloc[p] := request.slot;
        undefine request;
        request.kind := REJECTED;
        request.bursts := 1;
        request.bank := 0;
        request.stage := WAITING;
      else
        for k: 0..1 do
          if k < request.bursts then
            assert !write_pending(p, (request.slot + k) % SLOTS)
              "write buffer slot written while the memory side may still read it";
            wbuf[p][(request.slot + k) % SLOTS] := request.value;
          endif;
        endfor;
        request.stage := READY;
      endif;
    endalias;
  end;
endruleset;

ruleset p: Port do
  rule "interrupted write drained"
    is_run(core_link) & replayed & filling(p)
    & queue[p][queued[p]-1].stage = FILLING_FAILED
  ==>
  begin
    alias request: queue[p][queued[p]-1] do
      undefine request;
      request.kind := REJECTED;
      request.bursts := 1;
      request.bank := 0;
      request.stage := FAILED;
    endalias;
  end;
endruleset;

-- grants and bursts

rule "configuration replayed"
  is_run(core_link) & !replayed & fifo_room()
==>
var
  entry: Entry;
begin
  undefine entry;
  entry.kind := CONFIG;
  entry.port := 0;
  entry.value := core_setting;
  push(entry);
  replayed := true;
end;

ruleset p: Port; i: QueueIndex do
  -- The grant pushes the first burst.
  rule "burst pushed"
    is_run(core_link) & i < queued[p] & fifo_room()
    & (queue[p][i].stage = PUSHING
       | (queue[p][i].stage = READY & replayed & !pushing()
          & forall j: QueueIndex do j < i -> queue[p][j].stage != READY endforall))
  ==>
  var
    entry: Entry;
  begin
    alias request: queue[p][i] do
      undefine entry;
      entry.kind := request.kind;
      entry.port := p;
      if request.kind = CONFIG then
        entry.value := request.value;
        request.position := fifo_wr;
        core_setting := request.value;
      else
        entry.slot := (request.slot + request.pushed) % SLOTS;
        entry.bank := request.bank + request.pushed;
        entry.setting := core_setting;
        if request.kind = WRITE then
          entry.value := request.value;
          reference[entry.bank] := request.value;
        else
          request.expect[request.pushed] := reference[entry.bank];
        endif;
      endif;
      push(entry);
      request.pushed := request.pushed + 1;
      if request.kind = CONFIG | request.pushed = request.bursts then
        request.stage := WAITING;
      else
        request.stage := PUSHING;
      endif;
    endalias;
  end;
endruleset;

-- completions seen by the core

ruleset p: Port do
  rule "write slot retired"
    is_run(core_link) & wr_free[p] != wb_done[p]
  ==>
  var
    found: boolean;
  begin
    found := false;
    for i: QueueIndex do
      if i < queued[p] & queue[p][i].kind = WRITE
         & (queue[p][i].stage = PUSHING | queue[p][i].stage = WAITING)
         & queue[p][i].done < queue[p][i].bursts & owns(queue[p][i], wr_free[p]) then
        assert queue[p][i].done < queue[p][i].pushed "write slot retired before its burst was sent";
        queue[p][i].done := queue[p][i].done + 1;
        found := true;
      endif;
    endfor;
    assert found "write-buffer pointer passed a slot that no request owns";
    wr_free[p] := next(wr_free[p]);
  end;

  rule "read slot filled"
    is_run(core_link) & rd_filled[p] != rb_fill[p]
  ==>
  var
    found: boolean;
  begin
    found := false;
    for i: QueueIndex do
      if i < queued[p] & queue[p][i].kind = READ
         & (queue[p][i].stage = PUSHING | queue[p][i].stage = WAITING)
         & queue[p][i].done < queue[p][i].bursts & owns(queue[p][i], rd_filled[p]) then
        assert queue[p][i].done < queue[p][i].pushed "read slot filled before its burst was sent";
        queue[p][i].done := queue[p][i].done + 1;
        found := true;
      endif;
    endfor;
    assert found "read-buffer pointer passed a slot that no request owns";
    rd_filled[p] := next(rd_filled[p]);
  end;
endruleset;

-- The passage of a configuration entry is recorded when the read pointer moves over it,
-- because a later comparison of wrapped pointers can no longer tell.
rule "FIFO read pointer followed"
  is_run(core_link) & rd_view != fifo_rd
==>
begin
  for p: Port do
    for i: QueueIndex do
      if i < queued[p] & queue[p][i].kind = CONFIG & queue[p][i].stage = WAITING
         & queue[p][i].position = rd_view then
        queue[p][i].done := 1;
      endif;
    endfor;
  endfor;
  rd_view := next(rd_view);
end;

-- responses

ruleset p: Port do
  rule "error response"
    queued[p] > 0
    & (queue[p][0].stage = FAILED | (queue[p][0].kind = REJECTED & queue[p][0].stage = WAITING))
  ==>
  begin
    pop_request(p);
  end;

  rule "write response"
    queued[p] > 0 & queue[p][0].kind = WRITE & queue[p][0].stage = WAITING
    & queue[p][0].done = queue[p][0].bursts
  ==>
  begin
    assert queue[p][0].completed = queue[p][0].bursts "write acknowledged before it completed";
    pop_request(p);
  end;

  rule "configuration response"
    queued[p] > 0 & queue[p][0].kind = CONFIG & queue[p][0].stage = WAITING
    & queue[p][0].done = 1
  ==>
  begin
    pop_request(p);
  end;

  rule "read data returned"
    is_run(core_link) & queued[p] > 0 & queue[p][0].kind = READ & queue[p][0].stage = WAITING
    & queue[p][0].done = queue[p][0].bursts
  ==>
  var
    data: Value;
  begin
    alias request: queue[p][0] do
      assert rd_free[p] = (request.slot + request.returned) % WRAP "read slot freed out of order";
      data := rbuf[p][rd_free[p] % SLOTS];
      assert request.expect[request.returned] = UNKNOWN | request.expect[request.returned] = data
        "read returned data other than the last write";
      rbuf[p][rd_free[p] % SLOTS] := SCRUBBED;
      rd_free[p] := next(rd_free[p]);
      request.returned := request.returned + 1;
      if request.returned = request.bursts then
        pop_request(p);
      endif;
    endalias;
  end;
endruleset;

-- memory side

rule "memory initialised"
  !init_done
==>
begin
  init_done := true;
  debt := 0;
end;

rule "burst taken"
  is_run(mem_link) & init_done & !window & wr_view != fifo_rd & active < 2
  & !isundefined(fifo[fifo_rd % FIFO].kind) & fifo[fifo_rd % FIFO].kind != CONFIG
  & forall i: 0..1 do i < active -> inflight[i].bank != fifo[fifo_rd % FIFO].bank endforall
==>
begin
  inflight[active] := fifo[fifo_rd % FIFO];
  active := active + 1;
  undefine fifo[fifo_rd % FIFO];
  fifo_rd := next(fifo_rd);
end;

rule "command FIFO entry missing"
  is_run(mem_link) & init_done & wr_view != fifo_rd & isundefined(fifo[fifo_rd % FIFO].kind)
==>
begin
  error "memory side read a command FIFO entry that the core never wrote";
end;

rule "configuration applied"
  is_run(mem_link) & init_done & !window & wr_view != fifo_rd & active = 0
  & !isundefined(fifo[fifo_rd % FIFO].kind) & fifo[fifo_rd % FIFO].kind = CONFIG
==>
begin
  mem_setting := fifo[fifo_rd % FIFO].value;
  undefine fifo[fifo_rd % FIFO];
  fifo_rd := next(fifo_rd);
end;

rule "burst done"
  is_run(mem_link) & active > 0
==>
begin
  alias entry: inflight[0] do
    assert entry.setting = mem_setting "burst issued under another configuration";
    if entry.kind = WRITE then
      assert wbuf[entry.port][entry.slot] = entry.value "write buffer slot changed before its burst";
      dram[entry.bank] := wbuf[entry.port][entry.slot];
      wbuf[entry.port][entry.slot] := SCRUBBED;
    else
      if is_run(core_link) then
        assert exists i: QueueIndex do
          i < queued[entry.port] & queue[entry.port][i].kind = READ
          & (queue[entry.port][i].stage = PUSHING | queue[entry.port][i].stage = WAITING)
          & owns(queue[entry.port][i], rb_fill[entry.port])
          & distance(queue[entry.port][i].slot, rb_fill[entry.port]) >= queue[entry.port][i].done
        endexists "read buffer slot written while the core may read it";
      endif;
      rbuf[entry.port][entry.slot] := dram[entry.bank];
    endif;

    if entry.kind = WRITE then
      assert wb_done[entry.port] % SLOTS = entry.slot "write completions out of FIFO order";
      for i: QueueIndex do
        if i < queued[entry.port] & queue[entry.port][i].kind = WRITE
           & (queue[entry.port][i].stage = PUSHING | queue[entry.port][i].stage = WAITING)
           & queue[entry.port][i].completed < queue[entry.port][i].bursts
           & owns(queue[entry.port][i], wb_done[entry.port]) then
          queue[entry.port][i].completed := queue[entry.port][i].completed + 1;
        endif;
      endfor;
      wb_done[entry.port] := next(wb_done[entry.port]);
    else
      assert rb_fill[entry.port] % SLOTS = entry.slot "read completions out of FIFO order";
      rb_fill[entry.port] := next(rb_fill[entry.port]);
    endif;
  endalias;
  pop_burst();
end;

-- refresh

-- The timer may tick once while a forced window drains, since the bursts in flight finish
-- well inside one refresh interval.
rule "refresh timer tick"
  REFRESH & init_done & !(window & window_ticked)
==>
begin
  assert debt < LIMIT + 1 "refresh debt above the limit plus one";
  debt := debt + 1;
  if window then
    window_ticked := true;
  endif;
  if debt >= LIMIT then
    window := true;
  endif;
end;

rule "refresh"
  init_done & debt > 0 & active = 0
  & (window | wr_view = fifo_rd)
==>
begin
  debt := debt - 1;
  if debt = 0 then
    window := false;
    window_ticked := false;
  endif;
end;

-- properties

invariant "pointers agree while both links run"
  is_run(core_link) & is_run(mem_link)
  ->
  within(rd_view, fifo_rd, fifo_wr) & within(fifo_rd, wr_view, fifo_wr)
  & distance(fifo_rd, fifo_wr) <= FIFO
  & forall p: Port do
      within(wr_free[p], wb_done[p], wr_alloc[p])
      & within(rd_filled[p], rb_fill[p], rd_alloc[p])
      & within(rd_free[p], rd_filled[p], rd_alloc[p])
    endforall;

invariant "configuration equal on both sides"
  is_run(core_link) & is_run(mem_link) & replayed & !pushing()
  & forall i: FifoIndex do isundefined(fifo[i].kind) | fifo[i].kind != CONFIG endforall
  ->
  mem_setting = core_setting;

liveness "every request is answered"
  is_run(core_link) & is_run(mem_link) & replayed
  & forall p: Port do queued[p] = 0 endforall
  & fifo_rd = fifo_wr & active = 0;

cover "read returned a write of the other port"
  exists p: Port do queued[p] > 0 & queue[p][0].kind = READ & queue[p][0].stage = WAITING
    & queue[p][0].done = queue[p][0].bursts & queue[p][0].expect[0] != UNKNOWN
    & queue[p][0].expect[0] != 0 & (queue[p][0].expect[0] + 1) / 2 != p + 1 endexists;

-- Each cover holds trivially in a configuration that cannot reach it.
cover "write slot reused"
  REQUESTS < 2 | exists p: Port do wr_alloc[p] = 0 & wr_free[p] = 0 & issued[p] = 2 & queued[p] > 0 endexists;

cover "forced refresh window"
  !REFRESH | (window & active > 0);

cover "link running again after a reset"
  RESETS = 0 | is_run(core_link) & is_run(mem_link) & resets_left < RESETS & replayed;
