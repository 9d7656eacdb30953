-- Cycle model of the reservation table, read tracker, write-back queue and commit grant of one port

const
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  LOCK_DROPS: 3;
  STORES_OUT: 2;
  B_LATENCY: 2;
  REREAD_LIMIT: 3;

  -- Compare bypasses and engine rules, 1 as the specification states them.
  -- The make file clears one at a time to show that each is needed.
  MARK_IN_INPUT_REG: 1;
  COMPARE_SEES_ALLOC: 1;
  RESULT_SEES_COMPARE: 1;
  COMPARE_SEES_GRANT: 1;
  DONE_SAME_DEPTH: 1;
  LOCK_BEFORE_AR: 1;
  COUNT_TRACKER_DROPS: 1;
  READ_AFTER_STORE: 1;

type
  line_t: 0..LINES-1;
  line_opt_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  entry_opt_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  drops_t: 0..LOCK_DROPS;
  rereads_t: 0..REREAD_LIMIT;
  qcount_t: 0..ENTRIES;
  ocount_t: 0..STORES_OUT;
  delay_t: 0..B_LATENCY;

  beat_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    stale: boolean;
    marked: boolean;
    drops: drops_t;
    locked: boolean;
  end;

  entry_state_t: enum { E_FREE, E_LANE, E_QUEUED };
  table_entry_t: record
    state: entry_state_t;
    line: line_t;
    dirty: boolean;
    stale: boolean;
    drops: drops_t;
    snooped: boolean;
  end;

  tracker_t: record
    busy: boolean;
    single: boolean;
    togo: array[line_t] of boolean;
    marked: array[line_t] of boolean;
    drops: drops_t;
    locked: boolean;
  end;

  reread_t: record
    pending: boolean;
    drops: drops_t;
  end;

  out_reg_t: record
    valid: boolean;
    line: line_t;
    stale: boolean;
    slot: slot_t;
  end;

  pending_t: record
    valid: boolean;
    line: line_t;
  end;

  b_wait_t: record
    active: boolean;
    delay: delay_t;
  end;

  b_in_t: record
    valid: boolean;
    slot: slot_t;
  end;

  snoop_in_t: record
    valid: boolean;
    line: line_t;
  end;

  -- response and snp_done share every register after the compare
  response_t: record
    valid: boolean;
    hit: boolean;
    wb: boolean;
    done: boolean;
    done_line: line_t;
  end;

  lock_state_t: enum { L_NONE, L_DRAIN, L_ARMED, L_ACTIVE };
  lock_t: record
    state: lock_state_t;
    line: line_t;
  end;

  store_state_t: enum { S_NONE, S_PRESENT, S_ACCEPTED, S_FREE, S_HELD };

var
  -- fabric and directory
  mem_dirty: array[line_t] of boolean;
  store: array[line_t] of store_state_t;
  order: array[ocount_t] of line_t;
  order_count: ocount_t;
  home_busy: boolean;
  home_togo: array[line_t] of boolean;
  home_wait: array[line_t] of boolean;
  b_wait: array[slot_t] of b_wait_t;

  -- port registers
  ar_valid: boolean;
  r_in: beat_t;
  b_in: b_in_t;
  out_reg: out_reg_t;

  -- allocation stage
  alloc: beat_t;

  -- table, trackers, queue
  page_sent: boolean;
  tracker: tracker_t;
  reread: array[line_t] of reread_t;
  table: array[entry_t] of table_entry_t;
  queue: array[qcount_t] of entry_t;
  queue_count: qcount_t;
  request: entry_opt_t;
  pending: array[slot_t] of pending_t;
  lock: lock_t;

  -- snoop pipeline
  snp_ready: boolean;
  snoop_in: snoop_in_t;
  response: response_t;
  response_out: response_t;

  -- checking only
  rereads: array[line_t] of rereads_t;

-- Helpers

function home_next(): line_t;
begin
  if home_togo[0] then
    return 0;
  endif;
  return 1;
end;

function beat_ready(): boolean;
begin
  return home_busy & !home_wait[home_next()];
end;

function free_slot(): boolean;
begin
  return exists s: slot_t do !pending[s].valid endexists;
end;

function stores_out(): ocount_t;
var n: ocount_t;
begin
  n := 0;
  for l: line_t do
    if store[l] != S_NONE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function is_pending(l: line_t): boolean;
begin
  return exists s: slot_t do pending[s].valid & pending[s].line = l endexists;
end;

function in_table(l: line_t): boolean;
begin
  return exists e: entry_t do table[e].state != E_FREE & table[e].line = l endexists;
end;

procedure free_entry(e: entry_t);
begin
  undefine table[e];
  table[e].state := E_FREE;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
  r.done := false;
end;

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

procedure remove_queued(e: entry_t);
var found: boolean;
begin
  found := false;
  for i: qcount_t do
    if i < queue_count then
      if queue[i] = e then
        found := true;
      endif;
      if found & i < queue_count - 1 then
        queue[i] := queue[i+1];
      endif;
    endif;
  endfor;
  assert found "queued entry missing from the write-back queue";
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure end_lock(l: line_t);
begin
  if lock.state = L_ACTIVE | lock.state = L_ARMED then
    if lock.line = l then
      undefine lock;
      lock.state := L_NONE;
    endif;
  endif;
end;

procedure start_read(l: line_t; locked: boolean);
begin
  -- with fewer entries than lines a full table discards beats without limit, so count only here
  if ENTRIES >= LINES then
    assert rereads[l] < REREAD_LIMIT "line re-read without end";
    rereads[l] := rereads[l] + 1;
  endif;
  ar_valid := true;
  tracker.busy := true;
  tracker.single := true;
  for m: line_t do
    tracker.togo[m] := m = l;
    tracker.marked[m] := false;
  endfor;
  tracker.drops := reread[l].drops;
  tracker.locked := locked;
  reread[l].pending := false;
  undefine reread[l].drops;
end;

function may_reread(l: line_t): boolean;
begin
  if !reread[l].pending then
    return false;
  endif;
  if reread[l].drops < LOCK_DROPS then
    return lock.state != L_DRAIN;
  endif;
  return lock.state = L_NONE | (lock.state != L_DRAIN & lock.line = l);
end;

function swept_all(): boolean;
begin
  return page_sent
       & !ar_valid
       & !tracker.busy
       & !r_in.valid
       & !alloc.valid
       & !out_reg.valid
       & !b_in.valid
       & queue_count = 0
       & lock.state = L_NONE
       & (forall l: line_t do !reread[l].pending endforall)
       & (forall e: entry_t do table[e].state = E_FREE endforall)
       & (forall s: slot_t do !pending[s].valid & !b_wait[s].active endforall);
end;

-- Start

ruleset d0: boolean; d1: boolean do
startstate "sweep start"
  mem_dirty[0] := d0;
  mem_dirty[1] := d1;
  for l: line_t do
    store[l] := S_NONE;
    home_wait[l] := false;
    reread[l].pending := false;
    undefine reread[l].drops;
    rereads[l] := 0;
  endfor;
  undefine order;
  order_count := 0;
  home_busy := false;
  undefine home_togo;
  for s: slot_t do
    undefine b_wait[s];
    b_wait[s].active := false;
    undefine pending[s];
    pending[s].valid := false;
  endfor;
  ar_valid := false;
  clear_beat(r_in);
  clear_beat(alloc);
  undefine b_in;
  b_in.valid := false;
  undefine out_reg;
  out_reg.valid := false;
  page_sent := false;
  undefine tracker;
  tracker.busy := false;
  for e: entry_t do
    free_entry(e);
  endfor;
  undefine queue;
  queue_count := 0;
  request := ENTRIES;
  undefine lock;
  lock.state := L_NONE;
  snp_ready := true;
  undefine snoop_in;
  snoop_in.valid := false;
  clear_response(response);
  clear_response(response_out);
endstartstate;
endruleset;

-- One clock cycle. The parameters are the inputs of the cycle: a beat from the home, AR and AW/W
-- ready, a new store presented by the directory, a lane result, and a store performed by the home.
-- Each is restricted to one value where it would have no effect.

ruleset beat: boolean; ar_ready: boolean; aw_ready: boolean; present: line_opt_t;
        result: entry_opt_t; perform: line_opt_t do
rule "cycle"
  (beat -> beat_ready())
  & (ar_ready -> ar_valid)
  & (aw_ready -> out_reg.valid)
  & (present < LINES -> store[present] = S_NONE & stores_out() < STORES_OUT
                        & (snp_ready | !(exists l: line_t do store[l] = S_PRESENT endexists)))
  & (result < ENTRIES -> table[result].state = E_LANE)
  & (perform < LINES -> store[perform] = S_FREE)
==>
var
  r_in_now: beat_t;
  alloc_now: beat_t;
  b_in_now: b_in_t;
  snoop_now: snoop_in_t;
  ready_now: boolean;
  next_r_in: beat_t;
  next_b_in: b_in_t;
  next_response: response_t;
  grant: boolean;
  grant_entry: entry_t;
  grant_line: line_t;
  grant_stale: boolean;
  grant_slot: slot_t;
  out_frees: boolean;
  beat_line: line_t;
  snooped_now: entry_opt_t;
  alloc_snooped: boolean;
  l: line_t;
  e: entry_t;
  hit: boolean;
  wb: boolean;
  chosen: line_opt_t;
begin
  r_in_now := r_in;
  alloc_now := alloc;
  b_in_now := b_in;
  snoop_now := snoop_in;
  ready_now := snp_ready;
  clear_beat(next_r_in);
  undefine next_b_in;
  next_b_in.valid := false;
  clear_response(next_response);
  snooped_now := ENTRIES;
  alloc_snooped := false;

  -- Directory takes what is at the snoop response pins, response before snp_done
  if response_out.valid then
    assert order_count > 0 "snoop response with no snoop outstanding";
    l := order[0];
    for i: ocount_t do
      if i < order_count - 1 then
        order[i] := order[i+1];
      endif;
    endfor;
    order_count := order_count - 1;
    undefine order[order_count];
    assert store[l] = S_ACCEPTED "snoop response for a store in the wrong state";
    if response_out.hit & response_out.wb then
      assert is_pending(l) | (response_out.done & response_out.done_line = l)
             | (response.done & response.done_line = l)
             "snp_done left before the wb response of its write";
      store[l] := S_HELD;
    else
      store[l] := S_FREE;
    endif;
  endif;
  if response_out.done then
    if store[response_out.done_line] = S_HELD then
      store[response_out.done_line] := S_FREE;
    endif;
  endif;

  -- Home performs a store: every engine copy of the line goes stale
  if perform < LINES then
    l := perform;
    store[l] := S_NONE;
    home_wait[l] := false;
    if r_in.valid then
      if r_in.line = l then
        r_in.stale := true;
        r_in_now.stale := true;
      endif;
    endif;
    if alloc.valid then
      if alloc.line = l then
        alloc.stale := true;
        alloc_now.stale := true;
      endif;
    endif;
    for i: entry_t do
      if table[i].state != E_FREE then
        if table[i].line = l then
          table[i].stale := true;
        endif;
      endif;
    endfor;
    if out_reg.valid then
      if out_reg.line = l then
        out_reg.stale := true;
      endif;
    endif;
  endif;

  -- AW/W handshake; the home performs the write at once and returns B after B_LATENCY cycles
  out_frees := false;
  if aw_ready then
    assert !out_reg.stale "store overwritten by stale engine data";
    mem_dirty[out_reg.line] := false;
    assert !b_wait[out_reg.slot].active "write to a slot the home still holds";
    b_wait[out_reg.slot].active := true;
    b_wait[out_reg.slot].delay := B_LATENCY;
    out_frees := true;
  endif;

  -- One B per cycle at the pins
  for s: slot_t do
    if b_wait[s].active & !(aw_ready & out_reg.slot = s) then
      if b_wait[s].delay = 0 & !next_b_in.valid then
        next_b_in.valid := true;
        next_b_in.slot := s;
        undefine b_wait[s];
        b_wait[s].active := false;
      elsif b_wait[s].delay > 0 then
        b_wait[s].delay := b_wait[s].delay - 1;
      endif;
    endif;
  endfor;

  -- Commit grant, decided from the request registered in the previous cycle
  grant := false;
  if request < ENTRIES & (!out_reg.valid | out_frees) & free_slot() then
    if table[request].state = E_QUEUED then
      if queue[0] = request then
        grant := true;
        grant_entry := request;
        grant_line := table[request].line;
        grant_stale := table[request].stale;
        for s: slot_t do
          if !pending[s].valid then
            grant_slot := s;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- Snoop compare: state of this cycle, including this cycle's allocation and grant
  if snoop_now.valid then
    l := snoop_now.line;
    hit := false;
    wb := false;
    if tracker.busy & tracker.togo[l] then
      tracker.marked[l] := true;
      hit := true;
    elsif r_in_now.valid & r_in_now.line = l & MARK_IN_INPUT_REG = 1 then
      r_in_now.marked := true;
      hit := true;
    elsif alloc_now.valid & alloc_now.line = l & COMPARE_SEES_ALLOC = 1 then
      alloc_snooped := true;
      hit := true;
    elsif in_table(l) then
      for i: entry_t do
        if table[i].state != E_FREE then
          if table[i].line = l then
            e := i;
          endif;
        endif;
      endfor;
      hit := true;
      if table[e].state = E_LANE then
        table[e].snooped := true;
        snooped_now := e;
      elsif grant & grant_entry = e & COMPARE_SEES_GRANT = 1 then
        wb := true;
      else
        request_reread(l, table[e].drops, true);
        remove_queued(e);
        free_entry(e);
      endif;
    elsif is_pending(l) then
      hit := true;
      wb := true;
    endif;
    next_response.valid := true;
    next_response.hit := hit;
    next_response.wb := wb;
  endif;

  -- Allocation stage
  if alloc_now.valid then
    l := alloc_now.line;
    if alloc_now.marked then
      assert !alloc_now.locked "locked read discarded by a snoop";
      request_reread(l, alloc_now.drops, COUNT_TRACKER_DROPS = 1);
    elsif !(exists i: entry_t do table[i].state = E_FREE endexists) then
      request_reread(l, alloc_now.drops, false);
    else
      for i: entry_t do
        if table[i].state = E_FREE then
          e := i;
        endif;
      endfor;
      table[e].state := E_LANE;
      table[e].line := l;
      table[e].dirty := alloc_now.dirty;
      table[e].stale := alloc_now.stale;
      table[e].drops := alloc_now.drops;
      table[e].snooped := alloc_snooped;
      -- a new entry cannot report in its allocation cycle
    endif;
  endif;

  -- Lane result reaches the table
  if result < ENTRIES then
    e := result;
    l := table[e].line;
    if !table[e].dirty then
      free_entry(e);
      end_lock(l);
    elsif table[e].snooped & (snooped_now != e | RESULT_SEES_COMPARE = 1) then
      request_reread(l, table[e].drops, true);
      free_entry(e);
    else
      table[e].state := E_QUEUED;
      table[e].snooped := false;
      queue[queue_count] := e;
      queue_count := queue_count + 1;
    endif;
  endif;

  -- Grant loads the AW/W output register; the line leaves the table for a pending-write slot
  if grant then
    out_reg.valid := true;
    out_reg.line := grant_line;
    out_reg.stale := grant_stale;
    out_reg.slot := grant_slot;
    pending[grant_slot].valid := true;
    pending[grant_slot].line := grant_line;
    if table[grant_entry].state = E_QUEUED then
      remove_queued(grant_entry);
      free_entry(grant_entry);
    endif;
    end_lock(grant_line);
  elsif out_frees then
    undefine out_reg;
    out_reg.valid := false;
  endif;

  -- Queue head requests the output register for the next cycle
  if queue_count > 0 then
    request := queue[0];
  else
    request := ENTRIES;
  endif;

  -- B input register frees its slot and sends snp_done at the response's depth
  if b_in_now.valid then
    assert pending[b_in_now.slot].valid "B for a slot with no pending write";
    if DONE_SAME_DEPTH = 1 then
      next_response.done := true;
      next_response.done_line := pending[b_in_now.slot].line;
    else
      response.done := true;
      response.done_line := pending[b_in_now.slot].line;
    endif;
    undefine pending[b_in_now.slot];
    pending[b_in_now.slot].valid := false;
  endif;

  -- Beat at the R pins goes into the port input register
  if beat then
    beat_line := home_next();
    assert tracker.busy & tracker.togo[beat_line] "R beat for a line no tracker expects";
    next_r_in.valid := true;
    next_r_in.line := beat_line;
    next_r_in.dirty := mem_dirty[beat_line];
    next_r_in.stale := false;
    next_r_in.marked := tracker.marked[beat_line];
    if tracker.single then
      next_r_in.drops := tracker.drops;
    else
      next_r_in.drops := 0;
    endif;
    next_r_in.locked := tracker.locked;
    if tracker.locked & lock.state = L_ARMED then
      lock.state := L_ACTIVE;
    endif;
    home_togo[beat_line] := false;
    tracker.togo[beat_line] := false;
    if forall m: line_t do !home_togo[m] endforall then
      home_busy := false;
      undefine home_togo;
    endif;
    if forall m: line_t do !tracker.togo[m] endforall then
      undefine tracker;
      tracker.busy := false;
    endif;
  endif;

  -- AR handshake; the home notes the stores it must perform first
  if ar_ready then
    assert !home_busy "AR while the home still serves the last one";
    ar_valid := false;
    home_busy := true;
    for m: line_t do
      home_togo[m] := tracker.togo[m];
      home_wait[m] := READ_AFTER_STORE = 1 & tracker.togo[m]
                      & (store[m] = S_ACCEPTED | store[m] = S_FREE | store[m] = S_HELD);
    endfor;
  endif;

  -- AR issue: the locked read after the drain, then re-reads, then the page
  if !ar_valid & !tracker.busy & !beat then
    chosen := LINES;
    for m: line_t do
      if chosen = LINES & may_reread(m) then
        chosen := m;
      endif;
    endfor;
    if lock.state = L_DRAIN then
      if !ready_now & !snoop_now.valid then
        start_read(lock.line, true);
        lock.state := L_ACTIVE;
      endif;
    elsif chosen < LINES then
      if reread[chosen].drops = LOCK_DROPS & lock.state = L_NONE then
        if LOCK_BEFORE_AR = 1 then
          lock.state := L_DRAIN;
          lock.line := chosen;
        else
          lock.state := L_ARMED;
          lock.line := chosen;
          start_read(chosen, true);
        endif;
      else
        start_read(chosen, reread[chosen].drops = LOCK_DROPS);
      endif;
    elsif !page_sent & lock.state = L_NONE then
      page_sent := true;
      ar_valid := true;
      tracker.busy := true;
      tracker.single := false;
      for m: line_t do
        tracker.togo[m] := true;
        tracker.marked[m] := false;
      endfor;
      undefine tracker.drops;
      tracker.locked := false;
    endif;
  endif;

  -- Snoop input register
  undefine snoop_in;
  snoop_in.valid := false;
  for m: line_t do
    if store[m] = S_PRESENT & ready_now then
      store[m] := S_ACCEPTED;
      order[order_count] := m;
      order_count := order_count + 1;
      snoop_in.valid := true;
      snoop_in.line := m;
    endif;
  endfor;
  if present < LINES then
    store[present] := S_PRESENT;
  endif;

  -- Register stages
  alloc := r_in_now;
  r_in := next_r_in;
  b_in := next_b_in;
  response_out := response;
  response := next_response;
  snp_ready := lock.state = L_NONE | lock.state = L_ARMED;
end;
endruleset;

-- Checks

invariant "one copy of a line in the engine"
  forall l: line_t do
    (tracker.busy & tracker.togo[l] & !tracker.marked[l] ? 1 : 0)
    + (r_in.valid & r_in.line = l & !r_in.marked ? 1 : 0)
    + (alloc.valid & alloc.line = l & !alloc.marked ? 1 : 0)
    + (in_table(l) ? 1 : 0)
    + (is_pending(l) ? 1 : 0)
    + (reread[l].pending ? 1 : 0) <= 1
  endforall;

invariant "swept lines reach memory"
  swept_all() -> forall l: line_t do !mem_dirty[l] endforall;

invariant "snp_ready low only for a lock"
  snp_ready | lock.state = L_DRAIN | lock.state = L_ACTIVE;

liveness "sweep completes and every store is performed"
  swept_all() & !snoop_in.valid & !response.valid & !response_out.valid
  & (forall l: line_t do store[l] = S_NONE endforall);

cover "wb response and snp_done in one cycle"
  response_out.valid & response_out.wb & response_out.done;

cover "locked read in flight"
  lock.state = L_ACTIVE & tracker.busy & tracker.locked;

cover "store presented while the lock holds snp_ready low"
  !snp_ready & exists l: line_t do store[l] = S_PRESENT endexists;

cover "marked beat in the allocation stage"
  alloc.valid & alloc.marked;
