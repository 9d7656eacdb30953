-- Replay protocol of one fabric port, the reservation table and the coherence directory, at message level

const
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  LOCK_DROPS: 3;
  STORES_OUT: 2;
  ERRORS: 1;
  REREAD_LIMIT: 3;

  -- Directory contract and engine rules, 1 where the specification requires them.
  -- The make file clears one at a time to show that each is needed.
  HOLD_UNTIL_RESPONSE: 1;
  READ_AFTER_STORE: 1;
  UNACCEPTED_NONBLOCKING: 1;
  LOCK_BEFORE_AR: 1;
  COUNT_TRACKER_DROPS: 1;
  DONE_SAME_PATH: 1;

  -- Home rule for a store answered with wb: 1 holds it until snp_done, 0 until the next
  -- engine write to the line is performed, 2 until a write already held at the home is performed
  WB_ORDER: 1;

type
  line_t: 0..LINES-1;
  addr_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  drops_t: 0..LOCK_DROPS;
  rereads_t: 0..REREAD_LIMIT;
  qcount_t: 0..LINES;
  mcount_t: 0..STORES_OUT+SLOTS;

  copy_t: record
    dirty: boolean;
    stale: boolean;
    failed: boolean;
  end;

  entry_state_t: enum { E_FREE, E_LANE, E_FILL, E_QUEUED };
  entry_t_rec: record
    state: entry_state_t;
    line: line_t;
    data: copy_t;
    drops: drops_t;
    snooped: boolean;
    filled: boolean;
  end;

  tracker_t: record
    busy: boolean;
    single: boolean;
    line: line_t;
    togo: array[line_t] of boolean;
    marked: array[line_t] of boolean;
    drops: drops_t;
    locked: boolean;
  end;

  reread_t: record
    pending: boolean;
    drops: drops_t;
  end;

  ar_kind_t: enum { AR_NONE, AR_SWEEP, AR_FILL };

  fill_state_t: enum { F_IDLE, F_WANT, F_ISSUED, F_HOME, F_BEAT };

  beat_t: record
    line: line_t;
    data: copy_t;
  end;

  out_reg_t: record
    valid: boolean;
    aw: boolean;
    w: boolean;
    line: line_t;
    data: copy_t;
    slot: slot_t;
  end;

  home_write_state_t: enum { HW_NONE, HW_HELD, HW_B };
  home_write_t: record
    state: home_write_state_t;
    line: line_t;
    stale: boolean;
    failed: boolean;
  end;

  pending_t: record
    valid: boolean;
    line: line_t;
  end;

  lock_state_t: enum { L_NONE, L_DRAIN, L_ARMED, L_ACTIVE };
  lock_t: record
    state: lock_state_t;
    line: line_t;
  end;

  store_state_t: enum { S_NONE, S_SNOOP, S_ACCEPTED, S_PERFORMED_EARLY, S_FREE, S_HELD_DONE, S_HELD_WRITE };

  msg_kind_t: enum { M_RSP, M_DONE };
  msg_t: record
    kind: msg_kind_t;
    hit: boolean;
    wb: boolean;
    line: line_t;
  end;

var
  -- fabric and home
  mem_dirty: array[line_t] of boolean;
  home_sweep_busy: boolean;
  home_sweep_togo: array[line_t] of boolean;
  home_sweep_wait: array[line_t] of boolean;
  home_fill_busy: boolean;
  home_fill_wait: boolean;
  rq: array[qcount_t] of beat_t;
  rq_count: qcount_t;
  fill_beat_valid: boolean;
  fill_beat_failed: boolean;
  home_write: array[slot_t] of home_write_t;

  -- directory
  store: array[addr_t] of store_state_t;
  dir_order: array[mcount_t] of addr_t;
  dir_count: mcount_t;

  -- snoop path inside the engine and back
  spipe: array[mcount_t] of addr_t;
  spipe_count: mcount_t;
  rchan: array[mcount_t] of msg_t;
  rchan_count: mcount_t;
  dchan: array[mcount_t] of line_t;
  dchan_count: mcount_t;

  -- engine
  page_sent: boolean;
  ar: ar_kind_t;
  tracker: tracker_t;
  reread: array[line_t] of reread_t;
  table: array[entry_t] of entry_t_rec;
  wbq: array[qcount_t] of entry_t;
  wbq_count: qcount_t;
  out_reg: out_reg_t;
  pending: array[slot_t] of pending_t;
  fill: fill_state_t;
  lock: lock_t;

  -- checking only
  reported: array[line_t] of boolean;
  rereads: array[line_t] of rereads_t;

-- Queues

procedure push_snoop(a: addr_t);
begin
  spipe[spipe_count] := a;
  spipe_count := spipe_count + 1;
end;

procedure pop_snoop();
begin
  for i: mcount_t do
    if i < spipe_count - 1 then
      spipe[i] := spipe[i+1];
    endif;
  endfor;
  spipe_count := spipe_count - 1;
  undefine spipe[spipe_count];
end;

procedure push_msg(kind: msg_kind_t; hit: boolean; wb: boolean; line: line_t);
begin
  if kind = M_DONE & DONE_SAME_PATH = 0 then
    dchan[dchan_count] := line;
    dchan_count := dchan_count + 1;
    return;
  endif;
  rchan[rchan_count].kind := kind;
  if kind = M_RSP then
    rchan[rchan_count].hit := hit;
    rchan[rchan_count].wb := wb;
  else
    rchan[rchan_count].line := line;
  endif;
  rchan_count := rchan_count + 1;
end;

procedure pop_msg();
begin
  for i: mcount_t do
    if i < rchan_count - 1 then
      rchan[i] := rchan[i+1];
    endif;
  endfor;
  rchan_count := rchan_count - 1;
  undefine rchan[rchan_count];
end;

procedure pop_done();
begin
  for i: mcount_t do
    if i < dchan_count - 1 then
      dchan[i] := dchan[i+1];
    endif;
  endfor;
  dchan_count := dchan_count - 1;
  undefine dchan[dchan_count];
end;

procedure pop_order();
begin
  for i: mcount_t do
    if i < dir_count - 1 then
      dir_order[i] := dir_order[i+1];
    endif;
  endfor;
  dir_count := dir_count - 1;
  undefine dir_order[dir_count];
end;

procedure pop_beat();
begin
  for i: qcount_t do
    if i < rq_count - 1 then
      rq[i] := rq[i+1];
    endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
end;

procedure remove_queued(e: entry_t);
var found: boolean;
begin
  found := false;
  for i: qcount_t do
    if i < wbq_count then
      if wbq[i] = e then
        found := true;
      endif;
      if found & i < wbq_count - 1 then
        wbq[i] := wbq[i+1];
      endif;
    endif;
  endfor;
  assert found "queued entry missing from the write-back queue";
  wbq_count := wbq_count - 1;
  undefine wbq[wbq_count];
end;

-- Engine helpers

procedure free_entry(e: entry_t);
begin
  undefine table[e];
  table[e].state := E_FREE;
end;

procedure end_lock(l: line_t);
begin
  if lock.state = L_ACTIVE then
    if lock.line = l then
      undefine lock;
      lock.state := L_NONE;
    endif;
  endif;
end;

-- A dropped write-back or a discarded beat puts the line on the re-read list.
procedure request_reread(l: line_t; drops: drops_t; count_drop: boolean);
begin
  assert !reread[l].pending "line already waiting for a re-read";
  reread[l].pending := true;
  if count_drop then
    assert drops < LOCK_DROPS "locked read dropped";
    reread[l].drops := drops + 1;
  else
    reread[l].drops := drops;
  endif;
end;

function entry_of(l: line_t): entry_t;
begin
  for e: entry_t do
    if table[e].state != E_FREE then
      if table[e].line = l then
        return e;
      endif;
    endif;
  endfor;
  error "no entry holds the line";
  return 0;
end;

function in_table(l: line_t): boolean;
begin
  return exists e: entry_t do
    table[e].state != E_FREE & table[e].line = l
  endexists;
end;

function in_tracker(l: line_t): boolean;
begin
  return tracker.busy & tracker.togo[l];
end;

function is_pending(l: line_t): boolean;
begin
  return exists s: slot_t do
    pending[s].valid & pending[s].line = l
  endexists;
end;

function snp_ready(): boolean;
begin
  return lock.state = L_NONE | lock.state = L_ARMED;
end;

function store_outstanding(a: addr_t): boolean;
begin
  return store[a] != S_NONE & store[a] != S_SNOOP & store[a] != S_PERFORMED_EARLY;
end;

-- A store performed at the home makes every engine copy of the line stale.
procedure perform_store(a: addr_t);
begin
  if a < LINES then
    for i: qcount_t do
      if i < rq_count then
        if rq[i].line = a then
          rq[i].data.stale := true;
        endif;
      endif;
    endfor;
    for e: entry_t do
      if table[e].state != E_FREE then
        if table[e].line = a then
          table[e].data.stale := true;
        endif;
      endif;
    endfor;
    if out_reg.valid then
      if out_reg.line = a then
        out_reg.data.stale := true;
      endif;
    endif;
    for s: slot_t do
      if home_write[s].state = HW_HELD then
        if home_write[s].line = a then
          home_write[s].stale := true;
        endif;
      endif;
    endfor;
    home_sweep_wait[a] := false;
  else
    home_fill_wait := false;
  endif;
end;

function stores_out(): mcount_t;
var n: mcount_t;
begin
  n := 0;
  for a: addr_t do
    if store[a] != S_NONE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function home_next(): line_t;
begin
  if home_sweep_togo[0] then
    return 0;
  endif;
  return 1;
end;

function swept_all(): boolean;
begin
  return page_sent
       & !tracker.busy
       & ar = AR_NONE
       & fill = F_IDLE
       & !out_reg.valid
       & lock.state = L_NONE
       & wbq_count = 0
       & (forall l: line_t do !reread[l].pending endforall)
       & (forall e: entry_t do table[e].state = E_FREE endforall)
       & (forall s: slot_t do !pending[s].valid & home_write[s].state = HW_NONE endforall);
end;

-- Start

ruleset d0: boolean; d1: boolean do
startstate "sweep start"
  undefine mem_dirty;
  mem_dirty[0] := d0;
  mem_dirty[1] := d1;
  home_sweep_busy := false;
  undefine home_sweep_togo;
  for l: line_t do
    home_sweep_wait[l] := false;
  endfor;
  home_fill_busy := false;
  home_fill_wait := false;
  undefine rq;
  rq_count := 0;
  fill_beat_valid := false;
  undefine fill_beat_failed;
  for s: slot_t do
    undefine home_write[s];
    home_write[s].state := HW_NONE;
  endfor;
  for a: addr_t do
    store[a] := S_NONE;
  endfor;
  undefine dir_order;
  dir_count := 0;
  undefine spipe;
  spipe_count := 0;
  undefine rchan;
  rchan_count := 0;
  undefine dchan;
  dchan_count := 0;
  page_sent := false;
  ar := AR_NONE;
  undefine tracker;
  tracker.busy := false;
  for l: line_t do
    reread[l].pending := false;
    undefine reread[l].drops;
    reported[l] := false;
    rereads[l] := 0;
  endfor;
  for e: entry_t do
    free_entry(e);
  endfor;
  undefine wbq;
  wbq_count := 0;
  undefine out_reg;
  out_reg.valid := false;
  for s: slot_t do
    undefine pending[s];
    pending[s].valid := false;
  endfor;
  fill := F_IDLE;
  undefine lock;
  lock.state := L_NONE;
endstartstate;
endruleset;

-- Directory

ruleset a: addr_t do
rule "directory snoops a store"
  store[a] = S_NONE
  & !(exists b: addr_t do store[b] = S_SNOOP endexists)
  & stores_out() < STORES_OUT
==>
begin
  store[a] := S_SNOOP;
end;

rule "engine accepts the snoop"
  store[a] = S_SNOOP & snp_ready()
==>
begin
  store[a] := S_ACCEPTED;
  push_snoop(a);
  dir_order[dir_count] := a;
  dir_count := dir_count + 1;
end;

rule "home performs the store"
  store[a] = S_FREE | (store[a] = S_ACCEPTED & HOLD_UNTIL_RESPONSE = 0)
==>
begin
  perform_store(a);
  if store[a] = S_ACCEPTED then
    store[a] := S_PERFORMED_EARLY;
  else
    store[a] := S_NONE;
  endif;
end;
endruleset;

rule "directory takes a response"
  rchan_count > 0 & rchan[0].kind = M_RSP
==>
var a: addr_t; hit: boolean; wb: boolean;
begin
  hit := rchan[0].hit;
  wb := rchan[0].wb;
  pop_msg();
  assert dir_count > 0 "snoop response with no snoop outstanding";
  a := dir_order[0];
  pop_order();
  assert store[a] = S_ACCEPTED | store[a] = S_PERFORMED_EARLY "snoop response for a store in the wrong state";
  if store[a] = S_PERFORMED_EARLY then
    store[a] := S_NONE;
  elsif hit & wb then
    if WB_ORDER = 1 then
      store[a] := S_HELD_DONE;
    elsif WB_ORDER = 0 then
      store[a] := S_HELD_WRITE;
    elsif exists s: slot_t do home_write[s].state = HW_HELD & home_write[s].line = a endexists then
      store[a] := S_HELD_WRITE;
    else
      store[a] := S_FREE;
    endif;
  else
    store[a] := S_FREE;
  endif;
end;

-- The directory ignores snp_done for a line that holds no store.
rule "directory takes snp_done"
  rchan_count > 0 & rchan[0].kind = M_DONE
==>
var l: line_t;
begin
  l := rchan[0].line;
  pop_msg();
  if store[l] = S_HELD_DONE then
    store[l] := S_FREE;
  endif;
end;

rule "directory takes snp_done on its own path"
  dchan_count > 0
==>
var l: line_t;
begin
  l := dchan[0];
  pop_done();
  if store[l] = S_HELD_DONE then
    store[l] := S_FREE;
  endif;
end;

-- Home reads

rule "home accepts the sweep AR"
  ar = AR_SWEEP
==>
begin
  assert !home_sweep_busy "sweep AR while its ID is still busy at the home";
  ar := AR_NONE;
  home_sweep_busy := true;
  for l: line_t do
    home_sweep_togo[l] := tracker.togo[l];
    home_sweep_wait[l] := READ_AFTER_STORE = 1 & tracker.togo[l] & store_outstanding(l);
  endfor;
end;

rule "home accepts the fill AR"
  ar = AR_FILL
==>
begin
  assert !home_fill_busy & fill = F_ISSUED "fill AR while its ID is still busy at the home";
  ar := AR_NONE;
  fill := F_HOME;
  home_fill_busy := true;
  home_fill_wait := READ_AFTER_STORE = 1 & store_outstanding(LINES);
end;

ruleset err: boolean do
rule "home returns a sweep beat"
  home_sweep_busy & (ERRORS = 1 | !err)
  & !home_sweep_wait[home_next()]
  & (UNACCEPTED_NONBLOCKING = 1 | store[home_next()] != S_SNOOP)
==>
var l: line_t;
begin
  -- beats of one ID leave in address order
  l := home_next();
  rq[rq_count].line := l;
  rq[rq_count].data.dirty := mem_dirty[l];
  rq[rq_count].data.stale := false;
  rq[rq_count].data.failed := err;
  rq_count := rq_count + 1;
  home_sweep_togo[l] := false;
  if forall m: line_t do !home_sweep_togo[m] endforall then
    home_sweep_busy := false;
    undefine home_sweep_togo;
  endif;
end;

rule "home returns the fill beat"
  home_fill_busy & !home_fill_wait & (ERRORS = 1 | !err)
  & (UNACCEPTED_NONBLOCKING = 1 | store[LINES] != S_SNOOP)
==>
begin
  home_fill_busy := false;
  fill := F_BEAT;
  fill_beat_valid := true;
  fill_beat_failed := err;
end;
endruleset;

ruleset s: slot_t; err: boolean do
rule "home performs an engine write"
  home_write[s].state = HW_HELD & (ERRORS = 1 | !err)
  & (UNACCEPTED_NONBLOCKING = 1 | store[home_write[s].line] != S_SNOOP)
==>
var l: line_t;
begin
  l := home_write[s].line;
  if err then
    home_write[s].failed := true;
  else
    assert !home_write[s].stale "store overwritten by stale engine data";
    mem_dirty[l] := false;
    home_write[s].failed := false;
    if store[l] = S_HELD_WRITE then
      store[l] := S_FREE;
    endif;
  endif;
  home_write[s].state := HW_B;
  undefine home_write[s].stale;
end;
endruleset;

-- Home write channel

rule "home accepts AW"
  out_reg.valid & out_reg.aw
==>
begin
  out_reg.aw := false;
end;

rule "home accepts W"
  out_reg.valid & out_reg.w
==>
begin
  out_reg.w := false;
end;

rule "AW and W complete"
  out_reg.valid & !out_reg.aw & !out_reg.w
==>
var s: slot_t;
begin
  s := out_reg.slot;
  assert home_write[s].state = HW_NONE "write to a slot the home still holds";
  home_write[s].state := HW_HELD;
  home_write[s].line := out_reg.line;
  home_write[s].stale := out_reg.data.stale;
  undefine out_reg;
  out_reg.valid := false;
end;

ruleset s: slot_t do
rule "engine takes B"
  home_write[s].state = HW_B
==>
var l: line_t;
begin
  assert pending[s].valid "B for a slot with no pending write";
  assert pending[s].line = home_write[s].line "B for another line";
  l := pending[s].line;
  if home_write[s].failed then
    reported[l] := true;
  endif;
  undefine home_write[s];
  home_write[s].state := HW_NONE;
  undefine pending[s];
  pending[s].valid := false;
  push_msg(M_DONE, false, false, l);
end;
endruleset;

-- Engine read issue: fill ahead of re-read ahead of the page

rule "issue fill AR"
  fill = F_WANT & ar = AR_NONE
==>
begin
  ar := AR_FILL;
  fill := F_ISSUED;
end;

rule "issue page AR"
  !page_sent & ar = AR_NONE & fill != F_WANT & !tracker.busy
  & lock.state = L_NONE
  & (forall l: line_t do !reread[l].pending endforall)
==>
begin
  page_sent := true;
  ar := AR_SWEEP;
  tracker.busy := true;
  tracker.single := false;
  for l: line_t do
    tracker.togo[l] := true;
    tracker.marked[l] := false;
  endfor;
  tracker.locked := false;
end;

ruleset l: line_t do
rule "issue re-read AR"
  reread[l].pending & ar = AR_NONE & fill != F_WANT & !tracker.busy
  & (reread[l].drops < LOCK_DROPS
     ? lock.state != L_DRAIN
     : lock.state = L_NONE | (lock.state != L_DRAIN & lock.line = l))
==>
var locked: boolean;
begin
  locked := reread[l].drops = LOCK_DROPS;
  if locked & lock.state = L_NONE & LOCK_BEFORE_AR = 1 then
    -- snp_ready falls now and the AR waits for the snoop pipeline to drain
    lock.state := L_DRAIN;
    lock.line := l;
  else
    if locked & lock.state = L_NONE then
      lock.state := L_ARMED;
      lock.line := l;
    endif;
    assert rereads[l] < REREAD_LIMIT "line re-read without end";
    rereads[l] := rereads[l] + 1;
    ar := AR_SWEEP;
    tracker.busy := true;
    tracker.single := true;
    tracker.line := l;
    for m: line_t do
      tracker.togo[m] := m = l;
      tracker.marked[m] := false;
    endfor;
    tracker.drops := reread[l].drops;
    tracker.locked := locked;
    reread[l].pending := false;
    undefine reread[l].drops;
  endif;
end;
endruleset;

rule "locked read leaves after the snoop drain"
  lock.state = L_DRAIN & spipe_count = 0 & ar = AR_NONE & fill != F_WANT & !tracker.busy
==>
var l: line_t;
begin
  l := lock.line;
  lock.state := L_ACTIVE;
  assert rereads[l] < REREAD_LIMIT "line re-read without end";
  rereads[l] := rereads[l] + 1;
  ar := AR_SWEEP;
  tracker.busy := true;
  tracker.single := true;
  tracker.line := l;
  for m: line_t do
    tracker.togo[m] := m = l;
    tracker.marked[m] := false;
  endfor;
  tracker.drops := reread[l].drops;
  tracker.locked := true;
  reread[l].pending := false;
  undefine reread[l].drops;
end;

-- R handshake of a sweep beat

rule "engine takes a sweep beat"
  rq_count > 0
==>
var l: line_t; data: copy_t; drops: drops_t; free: boolean; e: entry_t; locked: boolean;
begin
  l := rq[0].line;
  data := rq[0].data;
  pop_beat();
  assert tracker.busy "sweep beat with no tracker";
  assert tracker.togo[l] "sweep beat for a line not expected";
  if tracker.single then
    drops := tracker.drops;
  else
    drops := 0;
  endif;
  locked := tracker.locked;
  tracker.togo[l] := false;

  if tracker.marked[l] then
    assert !locked "locked read discarded by a snoop";
    request_reread(l, drops, COUNT_TRACKER_DROPS = 1);
  else
    free := exists i: entry_t do table[i].state = E_FREE endexists;
    if !free then
      request_reread(l, drops, false);
    else
      for i: entry_t do
        if table[i].state = E_FREE then
          e := i;
        endif;
      endfor;
      table[e].state := E_LANE;
      table[e].line := l;
      table[e].data := data;
      table[e].drops := drops;
      table[e].snooped := false;
      table[e].filled := false;
      if locked & lock.state = L_ARMED then
        lock.state := L_ACTIVE;
      endif;
    endif;
  endif;

  if forall m: line_t do !tracker.togo[m] endforall then
    undefine tracker;
    tracker.busy := false;
  endif;
end;

-- Lane

ruleset e: entry_t do
rule "lane misses and waits for a fill"
  table[e].state = E_LANE & !table[e].filled & !table[e].data.failed
==>
begin
  table[e].state := E_FILL;
  if fill = F_IDLE then
    fill := F_WANT;
  endif;
end;

rule "lane returns the line"
  table[e].state = E_LANE
==>
var l: line_t;
begin
  l := table[e].line;
  if table[e].data.failed then
    reported[l] := true;
    free_entry(e);
    end_lock(l);
  elsif table[e].data.dirty then
    if table[e].snooped then
      request_reread(l, table[e].drops, true);
      free_entry(e);
    else
      table[e].state := E_QUEUED;
      wbq[wbq_count] := e;
      wbq_count := wbq_count + 1;
    endif;
  else
    free_entry(e);
    end_lock(l);
  endif;
end;

-- Commit: the queue head takes the AW/W output register and a pending-write slot
rule "table grants the queue head"
  wbq_count > 0 & wbq[0] = e & !out_reg.valid
  & (exists s: slot_t do !pending[s].valid endexists)
==>
var s: slot_t; l: line_t;
begin
  assert table[e].state = E_QUEUED "queue head not queued";
  for i: slot_t do
    if !pending[i].valid then
      s := i;
    endif;
  endfor;
  l := table[e].line;
  out_reg.valid := true;
  out_reg.aw := true;
  out_reg.w := true;
  out_reg.line := l;
  out_reg.data := table[e].data;
  out_reg.data.dirty := false;
  out_reg.slot := s;
  pending[s].valid := true;
  pending[s].line := l;
  remove_queued(e);
  free_entry(e);
  end_lock(l);
end;
endruleset;

rule "fill beat arrives"
  fill_beat_valid
==>
begin
  assert fill = F_BEAT "fill beat with no fill outstanding";
  for e: entry_t do
    if table[e].state = E_FILL then
      if fill_beat_failed then
        -- unresolved capabilities: the line is released and reported
        reported[table[e].line] := true;
        end_lock(table[e].line);
        free_entry(e);
      else
        table[e].state := E_LANE;
        table[e].filled := true;
      endif;
    endif;
  endfor;
  fill_beat_valid := false;
  undefine fill_beat_failed;
  fill := F_IDLE;
end;

-- Snoop compare, one accepted snoop at a time in order

rule "snoop compare"
  spipe_count > 0
==>
var a: addr_t; hit: boolean; wb: boolean; e: entry_t;
begin
  a := spipe[0];
  pop_snoop();
  hit := false;
  wb := false;
  if a < LINES then
    if in_tracker(a) then
      tracker.marked[a] := true;
      hit := true;
    elsif in_table(a) then
      e := entry_of(a);
      hit := true;
      if table[e].state = E_QUEUED then
        request_reread(a, table[e].drops, true);
        remove_queued(e);
        free_entry(e);
      else
        table[e].snooped := true;
      endif;
    elsif is_pending(a) then
      hit := true;
      wb := true;
    endif;
  endif;
  push_msg(M_RSP, hit, wb, 0);
end;

-- Checks

invariant "one copy of a line in the engine"
  forall l: line_t do
    (in_tracker(l) & !tracker.marked[l] ? 1 : 0)
    + (in_table(l) ? 1 : 0)
    + (is_pending(l) ? 1 : 0)
    + (reread[l].pending ? 1 : 0) <= 1
  endforall;

invariant "swept lines reach memory or are reported"
  swept_all() -> forall l: line_t do !mem_dirty[l] | reported[l] endforall;

invariant "snp_ready low only for a lock"
  (lock.state = L_ACTIVE | lock.state = L_DRAIN) | snp_ready();

liveness "sweep completes and every store is performed"
  swept_all() & (forall a: addr_t do store[a] = S_NONE endforall);

-- Reachability of the interesting cases

cover "locked read in flight"
  lock.state = L_ACTIVE & tracker.busy & tracker.locked;

cover "locked line waits for a fill"
  lock.state = L_ACTIVE & exists e: entry_t do table[e].state = E_FILL & table[e].line = lock.line endexists;

cover "store held until snp_done"
  exists a: addr_t do store[a] = S_HELD_DONE endexists;

cover "store held while the locked read waits"
  lock.state = L_ACTIVE & exists a: addr_t do store[a] = S_SNOOP endexists;

cover "home read waits for a store"
  exists l: line_t do home_sweep_wait[l] endexists;

cover "marked beat in flight"
  exists l: line_t do tracker.busy & tracker.togo[l] & tracker.marked[l] endexists;

cover "third drop"
  exists l: line_t do reread[l].pending & reread[l].drops = LOCK_DROPS endexists;
