const
  CORES : 2;
  TRANSLATIONS : 2;          -- one set, one ASID
  WAYS : 1;
  ENTRIES : 2;               -- pending entries of the slice
  REQUESTERS : 2;            -- invalidation requesters
  PORT_DEPTH : 1;
  RESETS : 2;                -- core-domain and mesh stop resets in one run
  PARITY_FAULTS : 1;
  ASID_REQUESTS : true;      -- requesters also send invalidations by ASID
  PROVE_LIVENESS : true;

  -- RULE SWITCHES
  -- Every checked run keeps these true. A mutation run turns one or two off
  -- and must end in an error.
  PARK_ON_PENDING : true;    -- fills and invalidations park behind a pending entry
  FILL_REREAD : true;        -- a core re-reads the page table entry after the fill completes
  FILL_CANCEL : true;        -- an invalidation cancels a fill that has not completed
  HINT_AFTER_FILL : true;    -- no hint for a mapping while a fill of it is outstanding
  PARITY_FLUSH : true;       -- sharers of a failed way get an invalidate-all
  EPOCH_CHECK : true;
  DISCARD_NOT_READY : true;  -- the mesh stop discards acknowledgments while dir_ready is low
  QUIET_COVERS_ACKS : true;  -- quiet time longer than the acknowledgment bound
  STARTUP_FLUSH : true;
  READY_CREDITS : true;      -- the mesh stop zeroes its credits while dir_ready is low
  MESH_READY_RESET : true;   -- mesh_ready low resets the core domain
  REISSUE_AFTER_RESET : true;   -- requesters abandon and reissue requests at a reset

type
  core_t : scalarset(CORES);
  translation_t : scalarset(TRANSLATIONS);
  requester_t : scalarset(REQUESTERS);
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  tag_t : 0..ENTRIES;        -- tag ENTRIES is the tracker entry
  slot_t : 0..PORT_DEPTH-1;
  epoch_t : 0..1;
  count_t : 0..CORES;
  depth_t : 0..PORT_DEPTH;

  opcode_t : enum { FILL, HINT, INV_ADDR, INV_ASID };
  word_opcode_t : enum { WORD_ADDR, WORD_ASID, WORD_ALL };
  phase_t : enum { RUN, RESET, FLUSH };   -- RESET covers the reset and the quiet time

  request_t : record
    opcode : opcode_t;
    core : core_t;
    translation : translation_t;
    requester : requester_t;
  end;

  copy_state_t : enum { EMPTY, WAITING, CANCELLED, VALID };
  copy_t : record
    state : copy_state_t;
    stale : boolean;         -- page table entry changed since the walk
    accepted : boolean;      -- fill accepted by the directory
    recorded : boolean;      -- fill written to the sharer word
    missed : boolean;        -- an invalidation of a later change completed without it
  end;

  entry_state_t : enum { FREE, RESERVED, PARKED, PENDING };
  entry_rec_t : record
    state : entry_state_t;
    request : request_t;
    internal : boolean;      -- victim or parity flush, no completion record
    flush : boolean;         -- start-up flush (tracker only)
    expected : count_t;
    received : count_t;
    covers : array [core_t] of array [translation_t] of boolean;
  end;

  way_rec_t : record
    valid : boolean;
    failed : boolean;
    translation : translation_t;
    sharers : array [core_t] of boolean;
  end;

  word_t : record
    present : boolean;
    opcode : word_opcode_t;
    translation : translation_t;
    old : boolean;           -- sent before the last reset
  end;

  requester_state_t : enum { IDLE, TO_SEND, SENT };
  requester_rec_t : record
    state : requester_state_t;
    opcode : opcode_t;
    translation : translation_t;
    stale_at : array [core_t] of array [translation_t] of boolean;
  end;

  port_rec_t : record
    words : array [slot_t] of request_t;
    count : depth_t;
    credits : depth_t;       -- held by the mesh stop
  end;

var
  phase : phase_t;
  epoch : epoch_t;
  dir_ready : boolean;
  mesh_sees_ready : boolean;
  flush_sent : boolean;
  resets_left : 0..RESETS;
  faults_left : 0..PARITY_FAULTS;

  way : array [way_t] of way_rec_t;
  lru : way_t;
  entry : array [entry_t] of entry_rec_t;
  parked : array [entry_t] of entry_t;   -- oldest first
  parked_count : 0..ENTRIES;
  tracker : entry_rec_t;
  port : array [core_t] of port_rec_t;   -- request port of each core

  tlb : array [core_t] of array [translation_t] of copy_t;
  inbox : array [core_t] of array [tag_t] of array [epoch_t] of word_t;
  acks : array [tag_t] of array [epoch_t] of count_t;
  old_acks : array [tag_t] of array [epoch_t] of count_t;
  fill_done : array [core_t] of array [translation_t] of boolean;
  requester : array [requester_t] of requester_rec_t;
  inv_done : array [requester_t] of boolean;

-- HELPERS

function holds_accepted(c : core_t; t : translation_t) : boolean;
begin
  return tlb[c][t].state = VALID
       | (tlb[c][t].state = WAITING & tlb[c][t].accepted);
end;

function holds_recorded(c : core_t; t : translation_t) : boolean;
begin
  return tlb[c][t].state = VALID
       | (tlb[c][t].state = WAITING & tlb[c][t].recorded);
end;

function word_covers(w : word_t; t : translation_t) : boolean;
begin
  return w.present & (w.opcode != WORD_ADDR | w.translation = t);
end;

function recorded(c : core_t; t : translation_t) : boolean;
begin
  return exists w : way_t do
    way[w].valid & way[w].sharers[c] & (way[w].failed | way[w].translation = t)
  end;
end;

function invalidation_on_way(c : core_t; t : translation_t) : boolean;
begin
  return exists g : tag_t do exists e : epoch_t do
    word_covers(inbox[c][g][e], t)
  end end;
end;

function any_pending() : boolean;
begin
  return exists e : entry_t do entry[e].state = PENDING end;
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do entry[e].state = FREE end;
end;

function replayable() : boolean;
begin
  return parked_count > 0 & !any_pending();
end;

function can_send(p : core_t) : boolean;
begin
  return mesh_sees_ready & port[p].credits > 0;
end;

procedure clear_word(var w : word_t);
begin
  w.present := false;
  undefine w.opcode;
  undefine w.translation;
  undefine w.old;
end;

procedure clear_entry(var x : entry_rec_t);
begin
  x.state := FREE;
  undefine x.request;
  undefine x.internal;
  undefine x.flush;
  undefine x.expected;
  undefine x.received;
  undefine x.covers;
end;

procedure clear_way(var x : way_rec_t);
begin
  x.valid := false;
  undefine x.failed;
  undefine x.translation;
  undefine x.sharers;
end;

procedure clear_requester(var x : requester_rec_t);
begin
  x.state := IDLE;
  undefine x.opcode;
  undefine x.translation;
  undefine x.stale_at;
end;

-- A copy that leaves the TLB is no longer owed an invalidation.
procedure forget_copy(c : core_t; t : translation_t; state : copy_state_t);
begin
  tlb[c][t].state := state;
  undefine tlb[c][t].stale;
  undefine tlb[c][t].accepted;
  undefine tlb[c][t].recorded;
  undefine tlb[c][t].missed;
  for e : entry_t do
    if entry[e].state != FREE then
      entry[e].covers[c][t] := false;
    end;
  end;
  if tracker.state != FREE then
    tracker.covers[c][t] := false;
  end;
  for r : requester_t do
    if requester[r].state != IDLE then
      requester[r].stale_at[c][t] := false;
    end;
  end;
end;

procedure push_request(p : core_t; x : request_t);
begin
  port[p].credits := port[p].credits - 1;
  switch phase
  case RUN:
    if port[p].count = PORT_DEPTH then
      error "request buffer overflow";
    end;
    port[p].words[port[p].count] := x;
    port[p].count := port[p].count + 1;
  case RESET:
    -- Sent before the mesh stop saw dir_ready fall, lost in the reset.
    if !mesh_sees_ready then
      error "request word while dir_ready is low";
    end;
  else
    error "request word before the start-up flush completed";
  end;
end;

procedure give_credit(p : core_t);
begin
  if mesh_sees_ready | !READY_CREDITS then
    if port[p].credits = PORT_DEPTH then
      error "request credits past the buffer depth";
    end;
    port[p].credits := port[p].credits + 1;
  end;
end;

procedure pop_request(p : core_t);
begin
  for i : slot_t do
    if i < PORT_DEPTH - 1 then
      if i + 1 < port[p].count then
        port[p].words[i] := port[p].words[i + 1];
      else
        undefine port[p].words[i];
      end;
    end;
  end;
  undefine port[p].words[PORT_DEPTH - 1];
  port[p].count := port[p].count - 1;
  give_credit(p);
end;

procedure send_wide(c : core_t; g : tag_t; opcode : word_opcode_t);
begin
  if inbox[c][g][epoch].present then
    error "multicast word reuses a tag still held by the core";
  end;
  inbox[c][g][epoch].present := true;
  inbox[c][g][epoch].opcode := opcode;
  inbox[c][g][epoch].old := false;
  undefine inbox[c][g][epoch].translation;
end;

procedure send_addr(c : core_t; g : tag_t; t : translation_t);
begin
  send_wide(c, g, WORD_ADDR);
  inbox[c][g][epoch].translation := t;
end;

procedure complete_invalidation(r : requester_t);
begin
  if inv_done[r] then
    error "duplicated completion";
  end;
  inv_done[r] := true;
end;

procedure check_covers(x : entry_rec_t);
begin
  for c : core_t do
    for t : translation_t do
      if x.covers[c][t] then
        error "invalidation completed while an earlier holder has not acknowledged";
      end;
    end;
  end;
end;

-- SLICE EXECUTION
-- S0 to S2 of one request in one step. The request holds entry e.

procedure execute(e : entry_t);
var
  x : request_t;
  mask : array [core_t] of boolean;
  opcode : word_opcode_t;
  target : translation_t;
  failed : boolean;
  hit : boolean;
  hit_way : way_t;
  free : boolean;
  free_way : way_t;
  count : count_t;
begin
  x := entry[e].request;
  for c : core_t do mask[c] := false; end;
  opcode := WORD_ADDR;
  undefine target;
  failed := false;
  -- failed ways
  for w : way_t do
    if way[w].valid & way[w].failed then
      if PARITY_FLUSH then
        failed := true;
        for c : core_t do
          if way[w].sharers[c] then
            mask[c] := true;
          end;
          for t : translation_t do
            if holds_recorded(c, t) & way[w].translation = t then
              entry[e].covers[c][t] := true;
            end;
          end;
        end;
      end;
      clear_way(way[w]);
    end;
  end;
  if failed then
    opcode := WORD_ALL;
  end;

  -- lookup
  hit := false;
  free := false;
  undefine hit_way;
  undefine free_way;
  if x.opcode != INV_ASID then
    for w : way_t do
      if way[w].valid & way[w].translation = x.translation then
        hit := true;
        hit_way := w;
      end;
    end;
    for w : way_t do
      if !way[w].valid & !free then
        free := true;
        free_way := w;
      end;
    end;
  end;

  switch x.opcode
  case FILL:
    if tlb[x.core][x.translation].state = WAITING then
      tlb[x.core][x.translation].accepted := true;
      tlb[x.core][x.translation].recorded := true;
    end;
    if hit then
      way[hit_way].sharers[x.core] := true;
      if WAYS > 1 then lru := (hit_way + 1) % WAYS; end;
    else
      if !free then
        -- victim
        free_way := lru;
        for c : core_t do
          if way[free_way].sharers[c] then
            mask[c] := true;
          end;
          if holds_recorded(c, way[free_way].translation) then
            entry[e].covers[c][way[free_way].translation] := true;
          end;
        end;
        target := way[free_way].translation;
      end;
      way[free_way].valid := true;
      way[free_way].failed := false;
      way[free_way].translation := x.translation;
      for c : core_t do way[free_way].sharers[c] := (c = x.core); end;
      if WAYS > 1 then lru := (free_way + 1) % WAYS; end;
    end;
    if fill_done[x.core][x.translation] then
      error "duplicated fill completion";
    end;
    fill_done[x.core][x.translation] := true;
    entry[e].internal := true;

  case HINT:
    if hit then
      way[hit_way].sharers[x.core] := false;
      if forall c : core_t do !way[hit_way].sharers[c] end then
        clear_way(way[hit_way]);
      end;
    end;
    entry[e].internal := true;

  case INV_ADDR:
    if hit then
      for c : core_t do
        if way[hit_way].sharers[c] then
          mask[c] := true;
        end;
      end;
      clear_way(way[hit_way]);
    end;
    target := x.translation;
    entry[e].internal := false;
  end;

  count := 0;
  for c : core_t do
    if mask[c] then
      count := count + 1;
      if opcode = WORD_ADDR then
        send_addr(c, e, target);
      else
        send_wide(c, e, opcode);
      end;
    end;
  end;

  if count = 0 then
    if x.opcode = INV_ADDR then
      check_covers(entry[e]);
      complete_invalidation(x.requester);
    end;
    clear_entry(entry[e]);
  else
    entry[e].state := PENDING;
    entry[e].expected := count;
    entry[e].received := 0;
    undefine entry[e].flush;
    if entry[e].internal then
      undefine entry[e].request;
    else
      undefine entry[e].request.opcode;
      undefine entry[e].request.core;
      undefine entry[e].request.translation;
    end;
  end;
end;

procedure accept(p : core_t);
var
  x : request_t;
  e : entry_t;
  found : boolean;
begin
  x := port[p].words[0];
  pop_request(p);
  found := false;
  for i : entry_t do
    if !found & entry[i].state = FREE then
      found := true;
      e := i;
    end;
  end;
  entry[e].request := x;
  for c : core_t do for t : translation_t do
    entry[e].covers[c][t] := false;
  end; end;
  if x.opcode = INV_ADDR then
    for c : core_t do
      entry[e].covers[c][x.translation] := holds_accepted(c, x.translation);
    end;
  end;
  if x.opcode != HINT & PARK_ON_PENDING & (any_pending() | parked_count > 0) then
    if x.opcode = FILL & tlb[x.core][x.translation].state = WAITING then
      tlb[x.core][x.translation].accepted := true;
    end;
    entry[e].state := PARKED;
    parked[parked_count] := e;
    parked_count := parked_count + 1;
  else
    entry[e].state := RESERVED;
    execute(e);
  end;
end;

procedure apply_record(g : tag_t; e : epoch_t; fresh : count_t; old : count_t);
var
  k : 0..2*CORES;
begin
  k := fresh + old;
  if phase = RESET then
    -- Delivered before the mesh stop saw dir_ready fall, lost in the reset.
    if !mesh_sees_ready then
      error "acknowledgment while dir_ready is low";
    end;
    return;
  end;
  if EPOCH_CHECK & e != epoch then
    return;                     -- counted in ACK_STALE
  end;
  if old > 0 then
    error "acknowledgment from before a reset reached the pending table";
  end;
  if g = ENTRIES then
    if tracker.state != PENDING then
      error "acknowledgment names a free tracker entry";
    end;
    if tracker.received + k > tracker.expected then
      error "acknowledgment count past the mask";
    end;
    tracker.received := tracker.received + k;
    if tracker.received = tracker.expected then
      check_covers(tracker);
      if tracker.flush then
        phase := RUN;
        resets_left := 0;
        for p : core_t do
          for i : depth_t do
            if i > 0 then give_credit(p); end;
          end;
        end;
      else
        complete_invalidation(tracker.request.requester);
      end;
      clear_entry(tracker);
    end;
  else
    if entry[g].state != PENDING then
      error "acknowledgment names a free or parked entry";
    end;
    if entry[g].received + k > entry[g].expected then
      error "acknowledgment count past the mask";
    end;
    entry[g].received := entry[g].received + k;
    if entry[g].received = entry[g].expected then
      check_covers(entry[g]);
      if !entry[g].internal then
        complete_invalidation(entry[g].request.requester);
      end;
      clear_entry(entry[g]);
    end;
  end;
end;

-- Requesters learn of the reset when the mesh stop sees dir_ready low. They
-- abandon every outstanding request and ignore its completion by txn, so a
-- completion still in flight is dropped here.
procedure abandon();
begin
  if !REISSUE_AFTER_RESET then
    return;
  end;
  for c : core_t do for t : translation_t do
    if tlb[c][t].state = WAITING | tlb[c][t].state = CANCELLED then
      forget_copy(c, t, EMPTY);
    end;
    fill_done[c][t] := false;
  end; end;
  for r : requester_t do
    if requester[r].state = SENT then
      requester[r].state := TO_SEND;
    end;
    inv_done[r] := false;
  end;
end;

procedure reset_directory();
begin
  phase := RESET;
  epoch := 1 - epoch;
  dir_ready := false;
  flush_sent := false;
  for w : way_t do clear_way(way[w]); end;
  lru := 0;
  for e : entry_t do clear_entry(entry[e]); undefine parked[e]; end;
  parked_count := 0;
  clear_entry(tracker);
  for p : core_t do
    undefine port[p].words;
    port[p].count := 0;
  end;
  for c : core_t do for g : tag_t do for e : epoch_t do
    if inbox[c][g][e].present then
      inbox[c][g][e].old := true;
    end;
  end; end; end;
  for g : tag_t do for e : epoch_t do
    if old_acks[g][e] + acks[g][e] > CORES then
      error "model limit: old acknowledgments of one tag";
    end;
    old_acks[g][e] := old_acks[g][e] + acks[g][e];
    acks[g][e] := 0;
  end; end;
end;

-- START

startstate "power on"
begin
  phase := RUN;
  epoch := 0;
  dir_ready := true;
  mesh_sees_ready := true;
  flush_sent := false;
  resets_left := RESETS;
  faults_left := PARITY_FAULTS;
  for w : way_t do clear_way(way[w]); end;
  lru := 0;
  for e : entry_t do clear_entry(entry[e]); undefine parked[e]; end;
  parked_count := 0;
  clear_entry(tracker);
  for p : core_t do
    undefine port[p].words;
    port[p].count := 0;
    port[p].credits := PORT_DEPTH;
  end;
  for c : core_t do for t : translation_t do
    tlb[c][t].state := EMPTY;
    undefine tlb[c][t].stale;
    undefine tlb[c][t].accepted;
    undefine tlb[c][t].recorded;
    undefine tlb[c][t].missed;
    fill_done[c][t] := false;
  end; end;
  for c : core_t do for g : tag_t do for e : epoch_t do
    clear_word(inbox[c][g][e]);
  end; end; end;
  for g : tag_t do for e : epoch_t do
    acks[g][e] := 0;
    old_acks[g][e] := 0;
  end; end;
  for r : requester_t do
    clear_requester(requester[r]);
    inv_done[r] := false;
  end;
end;

-- CORES

ruleset c : core_t; t : translation_t do
  rule "core walks and sends fill"
    tlb[c][t].state = EMPTY & can_send(c)
  ==>
  var x : request_t;
  begin
    tlb[c][t].state := WAITING;
    tlb[c][t].stale := false;
    tlb[c][t].accepted := false;
    tlb[c][t].recorded := false;
    tlb[c][t].missed := false;
    x.opcode := FILL;
    x.core := c;
    x.translation := t;
    undefine x.requester;
    push_request(c, x);
  end;

  rule "core drops translation and sends hint"
    tlb[c][t].state = VALID & can_send(c)
  ==>
  var x : request_t;
  begin
    forget_copy(c, t, EMPTY);
    x.opcode := HINT;
    x.core := c;
    x.translation := t;
    undefine x.requester;
    push_request(c, x);
  end;

  -- A core that held another piece of the mapping drops it while the fill
  -- of this piece is outstanding.
  rule "core sends hint with a fill outstanding"
    !HINT_AFTER_FILL & tlb[c][t].state = WAITING & can_send(c)
  ==>
  var x : request_t;
  begin
    x.opcode := HINT;
    x.core := c;
    x.translation := t;
    undefine x.requester;
    push_request(c, x);
  end;

  rule "core takes fill completion"
    fill_done[c][t]
  ==>
  begin
    fill_done[c][t] := false;
    switch tlb[c][t].state
    case WAITING:
      if FILL_REREAD & tlb[c][t].stale then
        forget_copy(c, t, EMPTY);
      else
        if tlb[c][t].missed then
          error "core uses a translation whose invalidation completed before its fill";
        end;
        tlb[c][t].state := VALID;
        undefine tlb[c][t].accepted;
        undefine tlb[c][t].recorded;
        undefine tlb[c][t].missed;
        if FILL_REREAD then undefine tlb[c][t].stale; end;
      end;
    case CANCELLED:
      tlb[c][t].state := EMPTY;
    else
      error "fill completion without an outstanding fill";
    end;
  end;

end;

ruleset c : core_t; g : tag_t; e : epoch_t do
  rule "core acts on multicast word"
    inbox[c][g][e].present
  ==>
  var old : boolean;
  begin
    for t : translation_t do
      if word_covers(inbox[c][g][e], t) then
        switch tlb[c][t].state
        case VALID:
          forget_copy(c, t, EMPTY);
        case WAITING:
          if FILL_CANCEL then
            forget_copy(c, t, CANCELLED);
          end;
        else
        end;
      end;
    end;
    old := inbox[c][g][e].old;
    clear_word(inbox[c][g][e]);

    -- acknowledgment to the mesh stop
    if mesh_sees_ready | !DISCARD_NOT_READY then
      if old then
        if old_acks[g][e] = CORES then
          error "model limit: old acknowledgments of one tag";
        end;
        old_acks[g][e] := old_acks[g][e] + 1;
      else
        if acks[g][e] = CORES then
          error "more acknowledgments than cores for one tag";
        end;
        acks[g][e] := acks[g][e] + 1;
      end;
    end;
  end;
end;

-- REQUESTERS

procedure send_invalidation(r : requester_t; p : core_t);
var x : request_t;
begin
  requester[r].state := SENT;
  x.opcode := requester[r].opcode;
  undefine x.core;
  if x.opcode = INV_ADDR then
    x.translation := requester[r].translation;
  else
    undefine x.translation;
  end;
  x.requester := r;
  push_request(p, x);
end;

-- A requester changes a page table entry and sends the invalidation in one
-- step, on either request port.
ruleset r : requester_t; t : translation_t; p : core_t do
  rule "requester changes a page table entry"
    requester[r].state = IDLE & can_send(p)
  ==>
  begin
    requester[r].opcode := INV_ADDR;
    requester[r].translation := t;
    for c : core_t do for u : translation_t do
      requester[r].stale_at[c][u] := false;
    end; end;
    for c : core_t do
      if tlb[c][t].state = WAITING | tlb[c][t].state = VALID then
        tlb[c][t].stale := true;
        requester[r].stale_at[c][t] := true;
      end;
    end;
    send_invalidation(r, p);
  end;
end;

ruleset r : requester_t; p : core_t do
  rule "requester retires an address space"
    ASID_REQUESTS & requester[r].state = IDLE & can_send(p)
  ==>
  begin
    requester[r].opcode := INV_ASID;
    undefine requester[r].translation;
    for c : core_t do for t : translation_t do
      requester[r].stale_at[c][t] := false;
      if tlb[c][t].state = WAITING | tlb[c][t].state = VALID then
        tlb[c][t].stale := true;
        requester[r].stale_at[c][t] := true;
      end;
    end; end;
    send_invalidation(r, p);
  end;

  rule "requester reissues invalidation after a reset"
    requester[r].state = TO_SEND & can_send(p)
  ==>
  begin
    send_invalidation(r, p);
  end;
end;

ruleset r : requester_t do
  rule "requester takes completion"
    inv_done[r]
  ==>
  begin
    inv_done[r] := false;
    if requester[r].state != SENT then
      error "completion without an outstanding invalidation";
    end;
    for c : core_t do for t : translation_t do
      if requester[r].stale_at[c][t] then
        if tlb[c][t].state = VALID then
          error "stale translation in use after its invalidation completed";
        end;
        if tlb[c][t].state = WAITING then
          tlb[c][t].missed := true;
        end;
      end;
    end; end;
    clear_requester(requester[r]);
  end;

end;

-- DIRECTORY

ruleset p : core_t do
  rule "slice accepts request"
    phase = RUN & port[p].count > 0 & port[p].words[0].opcode != INV_ASID
    & free_entry() & !replayable()
  ==>
  begin
    accept(p);
  end;

  rule "tracker accepts request"
    phase = RUN & port[p].count > 0 & port[p].words[0].opcode = INV_ASID
    & tracker.state = FREE
  ==>
  var x : request_t;
  begin
    x := port[p].words[0];
    pop_request(p);
    tracker.state := PENDING;
    tracker.request := x;
    tracker.internal := false;
    tracker.flush := false;
    tracker.expected := CORES;
    tracker.received := 0;
    for c : core_t do
      for t : translation_t do
        tracker.covers[c][t] := holds_accepted(c, t);
      end;
      send_wide(c, ENTRIES, WORD_ASID);
    end;
  end;
end;

rule "slice replays parked request"
  phase = RUN & replayable()
==>
var e : entry_t;
begin
  e := parked[0];
  for i : entry_t do
    if i < ENTRIES - 1 then
      if i + 1 < parked_count then
        parked[i] := parked[i + 1];
      else
        undefine parked[i];
      end;
    end;
  end;
  undefine parked[ENTRIES - 1];
  parked_count := parked_count - 1;
  execute(e);
end;

ruleset w : way_t do
  rule "tag word fails parity"
    faults_left > 0 & phase = RUN & way[w].valid & !way[w].failed
  ==>
  begin
    faults_left := faults_left - 1;
    way[w].failed := true;
  end;
end;

-- A merged record of k acknowledgments. Acknowledgments from before a reset
-- are taken first, which finds a stale record as early as possible.
ruleset g : tag_t; e : epoch_t; k : count_t do
  rule "mesh stop delivers acknowledgment record"
    mesh_sees_ready & k > 0 & k <= acks[g][e] + old_acks[g][e]
  ==>
  var old : count_t;
  begin
    if k < old_acks[g][e] then old := k; else old := old_acks[g][e]; end;
    old_acks[g][e] := old_acks[g][e] - old;
    acks[g][e] := acks[g][e] - (k - old);
    apply_record(g, e, k - old, old);
  end;
end;

-- RESETS

-- A second reset comes only before the start-up of the first has ended,
-- which is the case in which the one-bit epoch returns to its old value.
-- No reset follows a completed start-up.
function reset_allowed() : boolean;
begin
  return resets_left > 0 & (resets_left = RESETS | phase != RUN);
end;

rule "core-domain reset"
  reset_allowed()
==>
begin
  resets_left := resets_left - 1;
  reset_directory();
end;

-- The mesh stop loses what it holds and drops mesh_ready, which the
-- directory takes as a core-domain reset.
rule "mesh stop reset"
  reset_allowed()
==>
begin
  resets_left := resets_left - 1;
  if MESH_READY_RESET then
    reset_directory();
  end;
  mesh_sees_ready := false;
  for p : core_t do
    port[p].credits := 0;
  end;
  for c : core_t do for g : tag_t do for e : epoch_t do
    clear_word(inbox[c][g][e]);
  end; end; end;
  for g : tag_t do for e : epoch_t do
    acks[g][e] := 0;
    old_acks[g][e] := 0;
  end; end;
  abandon();
end;

rule "mesh stop samples dir_ready"
  mesh_sees_ready != dir_ready
==>
begin
  mesh_sees_ready := dir_ready;
  if !dir_ready then
    if READY_CREDITS then
      for p : core_t do port[p].credits := 0; end;
    end;
    if DISCARD_NOT_READY then
      for g : tag_t do for e : epoch_t do
        acks[g][e] := 0;
        old_acks[g][e] := 0;
      end; end;
    end;
    abandon();
  end;
end;

-- The reset lasts 16 cycles or more and the quiet time 512, so the mesh
-- stop has seen dir_ready low before it rises again. The quiet time exceeds
-- the 500-cycle acknowledgment bound, so every word sent before the reset
-- has been acted on by its end.
rule "quiet time ends"
  phase = RESET & !mesh_sees_ready
  & (!QUIET_COVERS_ACKS
     | forall c : core_t do forall g : tag_t do forall e : epoch_t do
         !inbox[c][g][e].present
       end end end)
==>
begin
  dir_ready := true;
  phase := FLUSH;
end;

rule "tracker sends start-up flush"
  phase = FLUSH & !flush_sent & mesh_sees_ready
==>
begin
  flush_sent := true;
  if !STARTUP_FLUSH then
    phase := RUN;
    resets_left := 0;
    for p : core_t do give_credit(p); end;
    return;
  end;
  tracker.state := PENDING;
  undefine tracker.request;
  tracker.internal := false;
  tracker.flush := true;
  tracker.expected := CORES;
  tracker.received := 0;
  for c : core_t do
    for t : translation_t do
      tracker.covers[c][t] := tlb[c][t].state = VALID;
    end;
    send_wide(c, ENTRIES, WORD_ALL);
  end;
end;

-- PROPERTIES

invariant "sharer record covers every holder"
  (phase = RUN | (phase = FLUSH & flush_sent)) ->
  forall c : core_t do forall t : translation_t do
    holds_recorded(c, t) -> (recorded(c, t) | invalidation_on_way(c, t))
  end end;

invariant "request credits match the buffer"
  phase = RUN & mesh_sees_ready ->
  forall p : core_t do
    port[p].credits + port[p].count = PORT_DEPTH
  end;

liveness "every request can complete"
  !PROVE_LIVENESS
  | phase = RUN
  & parked_count = 0
  & tracker.state = FREE
  & (forall e : entry_t do entry[e].state = FREE end)
  & (forall p : core_t do port[p].count = 0 end)
  & (forall r : requester_t do requester[r].state = IDLE end)
  & (forall c : core_t do forall t : translation_t do
       tlb[c][t].state = EMPTY | tlb[c][t].state = VALID
     end end);
