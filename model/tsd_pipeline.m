const
  CORES : 2;
  SETS : 1;
  WAYS : 2;
  TRANSLATIONS : 3;
  ENTRIES : 2;               -- pending entries
  REQUESTERS : 2;            -- invalidation requesters
  QUEUE_DEPTH : 1;           -- slice input queue
  RESETS : 1;
  PROVE_LIVENESS : true;

  -- RULE SWITCHES
  -- Every checked run keeps these true. A mutation run turns one or two off
  -- and must end in an error.
  MATCH_PENDING : true;      -- S0 set match against pending entries
  MATCH_PARKED : true;       -- S0 set match against parked requests
  MATCH_S2 : true;           -- S0 set match against the request in S2
  RESERVE_FOR_FILL : true;   -- every fill reserves an entry in S0

type
  core_t : scalarset(CORES);
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  translation_t : scalarset(TRANSLATIONS);
  entry_t : 0..ENTRIES-1;
  entry_or_none_t : 0..ENTRIES;     -- ENTRIES means none
  requester_t : 0..REQUESTERS-1;
  slot_t : 0..QUEUE_DEPTH-1;
  count_t : 0..CORES;
  depth_t : 0..QUEUE_DEPTH;

  opcode_t : enum { FILL, HINT, INV };

  request_t : record
    opcode : opcode_t;
    core : core_t;
    translation : translation_t;
    requester : requester_t;
  end;

  copy_state_t : enum { EMPTY, WAITING, CANCELLED, VALID };
  copy_t : record
    state : copy_state_t;
    accepted : boolean;      -- fill accepted in S0
    recorded : boolean;      -- fill written to the sharer word
  end;

  entry_state_t : enum { FREE, RESERVED, PARKED, PENDING };
  entry_rec_t : record
    state : entry_state_t;
    request : request_t;     -- PARKED
    translation : translation_t;   -- the translation that its invalidation covers
    requester : requester_t; -- invalidation by address
    internal : boolean;      -- victim invalidation, no completion record
    expected : count_t;
    received : count_t;
    covers : array [core_t] of boolean;
  end;

  stage_t : record
    valid : boolean;
    entry : entry_or_none_t;
    request : request_t;
  end;

  output_t : record
    valid : boolean;
    entry : entry_or_none_t;
    request : request_t;
    translation : translation_t;   -- of the multicast word
    mask : array [core_t] of boolean;
  end;

  way_rec_t : record
    valid : boolean;
    translation : translation_t;
    sharers : array [core_t] of boolean;
  end;

  word_t : record
    present : boolean;
    translation : translation_t;
  end;

  requester_state_t : enum { IDLE, SENT };

var
  -- top side of the request link
  credits : depth_t;
  credit_pulse : boolean;

  -- slice
  queue : array [slot_t] of request_t;
  queue_count : depth_t;
  s1 : stage_t;
  s2 : output_t;
  entry : array [entry_t] of entry_rec_t;
  parked : array [entry_t] of entry_t;   -- oldest first
  parked_count : 0..ENTRIES;
  way : array [set_t] of array [way_t] of way_rec_t;
  lru : array [set_t] of way_t;
  clearing : boolean;        -- start-up clear of the SRAMs
  returns_left : depth_t;    -- request credits still to return after the clear

  home : array [translation_t] of set_t;

  -- cores, mesh stop and requesters
  tlb : array [core_t] of array [translation_t] of copy_t;
  inbox : array [core_t] of array [entry_t] of word_t;
  acks : array [entry_t] of count_t;
  requester : array [requester_t] of requester_state_t;
  resets_left : 0..RESETS;

-- HELPERS

function set_of(t : translation_t) : set_t;
begin
  return home[t];
end;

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

function recorded(c : core_t; t : translation_t) : boolean;
begin
  return exists w : way_t do
    way[set_of(t)][w].valid & way[set_of(t)][w].translation = t
    & way[set_of(t)][w].sharers[c]
  end;
end;

function invalidation_on_way(c : core_t; t : translation_t) : boolean;
begin
  return (s2.valid & s2.mask[c] & s2.translation = t)
       | exists e : entry_t do inbox[c][e].present & inbox[c][e].translation = t end;
end;

function parks(x : request_t) : boolean;
begin
  return x.opcode = FILL | x.opcode = INV;
end;

-- S0 set match, excluding the parked request that is being considered
function set_busy(s : set_t) : boolean;
begin
  return (MATCH_PENDING & exists e : entry_t do
            entry[e].state = PENDING & set_of(entry[e].translation) = s end)
       | (MATCH_PARKED & exists e : entry_t do
            entry[e].state = PARKED & set_of(entry[e].request.translation) = s end)
       | (s1.valid & set_of(s1.request.translation) = s)
       | (MATCH_S2 & s2.valid & set_of(s2.request.translation) = s);
end;

function parked_in_set(s : set_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].state = PARKED & set_of(entry[e].request.translation) = s
  end;
end;

function oldest_parked(e : entry_t) : boolean;
var
  s : set_t;
  seen : boolean;
  oldest : boolean;
begin
  s := set_of(entry[e].request.translation);
  seen := false;
  oldest := false;
  for i : entry_t do
    if i < parked_count & !seen then
      if set_of(entry[parked[i]].request.translation) = s then
        seen := true;
        oldest := parked[i] = e;
      end;
    end;
  end;
  return oldest;
end;

-- Replay needs nothing pending or in flight for the set and nothing older
-- parked for it.
function replayable(e : entry_t) : boolean;
var s : set_t;
begin
  if entry[e].state != PARKED then
    return false;
  end;
  s := set_of(entry[e].request.translation);
  return oldest_parked(e)
       & !(exists i : entry_t do
             entry[i].state = PENDING & set_of(entry[i].translation) = s end)
       & !(s1.valid & set_of(s1.request.translation) = s)
       & !(s2.valid & set_of(s2.request.translation) = s);
end;

procedure clear_stage(var x : stage_t);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.request;
end;

procedure clear_output(var x : output_t);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.request;
  undefine x.translation;
  undefine x.mask;
end;

procedure clear_entry(var x : entry_rec_t);
begin
  x.state := FREE;
  undefine x.request;
  undefine x.translation;
  undefine x.requester;
  undefine x.internal;
  undefine x.expected;
  undefine x.received;
  undefine x.covers;
end;

procedure clear_way(var x : way_rec_t);
begin
  x.valid := false;
  undefine x.translation;
  undefine x.sharers;
end;

procedure clear_copy(var x : copy_t);
begin
  x.state := EMPTY;
  undefine x.accepted;
  undefine x.recorded;
end;

procedure forget_copy(c : core_t; t : translation_t; state : copy_state_t);
begin
  clear_copy(tlb[c][t]);
  tlb[c][t].state := state;
  for e : entry_t do
    if entry[e].state != FREE & !isundefined(entry[e].translation) then
      if entry[e].translation = t then
        entry[e].covers[c] := false;
      end;
    end;
  end;
end;

procedure check_covers(e : entry_t);
begin
  for c : core_t do
    if entry[e].covers[c] then
      error "invalidation completed while an earlier holder has not acknowledged";
    end;
  end;
end;

procedure complete_invalidation(r : requester_t);
begin
  if requester[r] != SENT then
    error "completion without an outstanding invalidation";
  end;
  requester[r] := IDLE;
end;

procedure remove_parked(e : entry_t);
var
  found : boolean;
begin
  found := false;
  for i : entry_t do
    if i < parked_count then
      if parked[i] = e then found := true; end;
      if found then
        if i + 1 < parked_count then
          parked[i] := parked[i + 1];
        else
          undefine parked[i];
        end;
      end;
    end;
  end;
  parked_count := parked_count - 1;
end;

procedure reset_all();
begin
  credits := 0;
  credit_pulse := false;
  undefine queue;
  queue_count := 0;
  clear_stage(s1);
  clear_output(s2);
  for e : entry_t do clear_entry(entry[e]); undefine parked[e]; end;
  parked_count := 0;
  for s : set_t do
    for w : way_t do clear_way(way[s][w]); end;
    lru[s] := 0;
  end;
  returns_left := QUEUE_DEPTH;
  for c : core_t do
    for t : translation_t do
      clear_copy(tlb[c][t]);
    end;
    for e : entry_t do
      inbox[c][e].present := false;
      undefine inbox[c][e].translation;
    end;
  end;
  for e : entry_t do acks[e] := 0; end;
  for r : requester_t do
    requester[r] := IDLE;
  end;
end;

-- S1
-- Read, compare and write of the set in one cycle. Returns the S2 word.
procedure lookup(x : stage_t; var out : output_t);
var
  s : set_t;
  hit : boolean;
  hit_way : way_t;
  free : boolean;
  free_way : way_t;
  e : entry_or_none_t;
begin
  s := set_of(x.request.translation);
  e := x.entry;
  out.valid := true;
  out.request := x.request;
  for c : core_t do out.mask[c] := false; end;
  undefine out.translation;

  hit := false;
  free := false;
  undefine hit_way;
  undefine free_way;
  for w : way_t do
    if way[s][w].valid & way[s][w].translation = x.request.translation then
      hit := true;
      hit_way := w;
    end;
  end;
  for w : way_t do
    if !way[s][w].valid & !free then
      free := true;
      free_way := w;
    end;
  end;

  switch x.request.opcode
  case FILL:
    if tlb[x.request.core][x.request.translation].state = WAITING then
      tlb[x.request.core][x.request.translation].accepted := true;
      tlb[x.request.core][x.request.translation].recorded := true;
    end;
    if hit then
      way[s][hit_way].sharers[x.request.core] := true;
      lru[s] := (hit_way + 1) % WAYS;
    else
      if !free then
        free_way := lru[s];
        out.translation := way[s][free_way].translation;
        for c : core_t do
          out.mask[c] := way[s][free_way].sharers[c];
        end;
        if e = ENTRIES then
          -- without a reservation the victim takes any free entry
          for i : entry_t do
            if e = ENTRIES & entry[i].state = FREE then
              e := i;
            end;
          end;
          if e = ENTRIES then
            error "victim invalidation has no pending entry";
          end;
          entry[e].state := RESERVED;
        end;
        entry[e].translation := out.translation;
        entry[e].internal := true;
        for c : core_t do
          entry[e].covers[c] := holds_recorded(c, out.translation);
        end;
      end;
      way[s][free_way].valid := true;
      way[s][free_way].translation := x.request.translation;
      for c : core_t do
        way[s][free_way].sharers[c] := (c = x.request.core);
      end;
      lru[s] := (free_way + 1) % WAYS;
    end;

  case HINT:
    if hit then
      way[s][hit_way].sharers[x.request.core] := false;
      if forall c : core_t do !way[s][hit_way].sharers[c] end then
        clear_way(way[s][hit_way]);
      end;
    end;

  case INV:
    out.translation := x.request.translation;
    if hit then
      for c : core_t do
        out.mask[c] := way[s][hit_way].sharers[c];
      end;
      clear_way(way[s][hit_way]);
    end;
  end;
  out.entry := e;
end;

-- S2
-- The registered word leaves the slice, and the entry starts counting.
procedure output(x : output_t);
var
  count : count_t;
  e : entry_or_none_t;
begin
  e := x.entry;
  count := 0;
  for c : core_t do
    if x.mask[c] then
      count := count + 1;
      if inbox[c][e].present then
        error "multicast word reuses an entry still held by the core";
      end;
      inbox[c][e].present := true;
      inbox[c][e].translation := x.translation;
    end;
  end;

  -- The fill completion reaches the core with the word; its timing against
  -- invalidations is left to the message model.
  if x.request.opcode = FILL then
    switch tlb[x.request.core][x.request.translation].state
    case WAITING:
      clear_copy(tlb[x.request.core][x.request.translation]);
      tlb[x.request.core][x.request.translation].state := VALID;
    case CANCELLED:
      tlb[x.request.core][x.request.translation].state := EMPTY;
    else
      error "fill completion without an outstanding fill";
    end;
  end;

  if e != ENTRIES then
    if count = 0 then
      if x.request.opcode = INV then
        check_covers(e);
        complete_invalidation(entry[e].requester);
      end;
      clear_entry(entry[e]);
    else
      entry[e].state := PENDING;
      entry[e].expected := count;
      entry[e].received := 0;
    end;
  end;
end;

-- Acknowledgment record on one of the two decrement ports
procedure decrement(e : entry_t; k : count_t);
begin
  if entry[e].state != PENDING then
    error "acknowledgment names a free or parked entry";
  end;
  if entry[e].received + k > entry[e].expected then
    error "acknowledgment count past the mask";
  end;
  entry[e].received := entry[e].received + k;
  if entry[e].received = entry[e].expected then
    check_covers(e);
    if !entry[e].internal then
      complete_invalidation(entry[e].requester);
    end;
    clear_entry(entry[e]);
  end;
end;

-- START

-- Every set but set 0 holds one translation, and set 0 the rest, so that
-- set 0 can evict.
startstate "power on"
var s : 0..SETS;
begin
  s := SETS - 1;
  for t : translation_t do
    home[t] := s;
    if s > 0 then s := s - 1; end;
  end;
  reset_all();
  clearing := false;
  returns_left := 0;
  credits := QUEUE_DEPTH;
  resets_left := RESETS;
end;

-- CLOCK
-- One rising edge of core_clk. The acknowledgment link brings records for
-- entries a0 and a1 (ENTRIES for an empty record) with counts k0 and k1.

ruleset a0 : entry_or_none_t; k0 : count_t; a1 : entry_or_none_t; k1 : count_t do
  rule "clock"
    (a0 = ENTRIES -> (k0 = 0 & a1 = ENTRIES))
    & (a0 != ENTRIES -> (k0 > 0 & k0 <= acks[a0]))
    & (a1 = ENTRIES -> k1 = 0)
    & (a1 != ENTRIES -> (k1 > 0 & a0 <= a1
         & (a1 = a0 -> k0 + k1 <= acks[a1])
         & (a1 != a0 -> k1 <= acks[a1])))
  ==>
  var
    action : enum { IDLE_S0, REPLAY, PARK, ISSUE };
    x : request_t;
    e : entry_or_none_t;
    next_s1 : stage_t;
    next_s2 : output_t;
  begin
    -- S0 decision on the state at the start of the cycle. S0 reads the SRAMs
    -- only while S1 does not write them.
    action := IDLE_S0;
    e := ENTRIES;
    undefine x;
    if !clearing & !s1.valid then
      for i : entry_t do
        if action = IDLE_S0 & i < parked_count then
          if replayable(parked[i]) then
            action := REPLAY;
            e := parked[i];
          end;
        end;
      end;
      if action = IDLE_S0 & queue_count > 0 then
        x := queue[0];
        if x.opcode = FILL & !RESERVE_FOR_FILL & !set_busy(set_of(x.translation)) then
          action := ISSUE;
        else
          for i : entry_t do
            if e = ENTRIES & entry[i].state = FREE then
              e := i;
            end;
          end;
          if e != ENTRIES then
            if parks(x) & set_busy(set_of(x.translation)) then
              action := PARK;
            else
              action := ISSUE;
            end;
          end;
        end;
        if action = ISSUE & parks(x) & parked_in_set(set_of(x.translation)) then
          error "request overtakes an older parked request of its set";
        end;
      end;
    end;

    -- acknowledgment records, two decrement ports
    if a0 != ENTRIES then
      acks[a0] := acks[a0] - k0;
      decrement(a0, k0);
    end;
    if a1 != ENTRIES then
      acks[a1] := acks[a1] - k1;
      decrement(a1, k1);
    end;

    -- S2
    if s2.valid then
      output(s2);
    end;

    -- S1
    clear_output(next_s2);
    if s1.valid then
      lookup(s1, next_s2);
    end;

    -- S0
    clear_stage(next_s1);
    switch action
    case REPLAY:
      remove_parked(e);
      entry[e].state := RESERVED;
      next_s1.valid := true;
      next_s1.entry := e;
      next_s1.request := entry[e].request;
      undefine entry[e].request;
    case PARK, ISSUE:
      for i : slot_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
      if x.opcode = FILL & tlb[x.core][x.translation].state = WAITING then
        tlb[x.core][x.translation].accepted := true;
      end;
      if e != ENTRIES then
        if x.opcode = INV then
          entry[e].translation := x.translation;
          entry[e].requester := x.requester;
          entry[e].internal := false;
          for c : core_t do
            entry[e].covers[c] := holds_accepted(c, x.translation);
          end;
        end;
        if action = PARK then
          entry[e].state := PARKED;
          entry[e].request := x;
          parked[parked_count] := e;
          parked_count := parked_count + 1;
        else
          entry[e].state := RESERVED;
        end;
      end;
      if action = ISSUE then
        next_s1.valid := true;
        next_s1.entry := e;
        next_s1.request := x;
      end;
    else
    end;
    s1 := next_s1;
    s2 := next_s2;

    -- request link and credit return
    if credit_pulse then
      if credits = QUEUE_DEPTH then
        error "request credits past the queue depth";
      end;
      credits := credits + 1;
    end;
    credit_pulse := false;
    if action = PARK | action = ISSUE then
      credit_pulse := true;
    elsif !clearing & returns_left > 0 then
      credit_pulse := true;
      returns_left := returns_left - 1;
    end;
    clearing := false;
  end;
end;

-- TOP AND CORES
-- A word enters the input queue while the top holds a credit.

procedure send(x : request_t);
begin
  if queue_count = QUEUE_DEPTH then
    error "input queue overflow";
  end;
  credits := credits - 1;
  queue[queue_count] := x;
  queue_count := queue_count + 1;
end;

ruleset c : core_t; t : translation_t do
  rule "core walks and sends fill"
    tlb[c][t].state = EMPTY & credits > 0
  ==>
  var x : request_t;
  begin
    tlb[c][t].state := WAITING;
    tlb[c][t].accepted := false;
    tlb[c][t].recorded := false;
    x.opcode := FILL;
    x.core := c;
    x.translation := t;
    undefine x.requester;
    send(x);
  end;

  rule "core drops translation and sends hint"
    tlb[c][t].state = VALID & credits > 0
  ==>
  var x : request_t;
  begin
    forget_copy(c, t, EMPTY);
    x.opcode := HINT;
    x.core := c;
    x.translation := t;
    undefine x.requester;
    send(x);
  end;
end;

ruleset r : requester_t; t : translation_t do
  rule "requester sends invalidation"
    requester[r] = IDLE & credits > 0
  ==>
  var x : request_t;
  begin
    requester[r] := SENT;
    x.opcode := INV;
    undefine x.core;
    x.translation := t;
    x.requester := r;
    send(x);
  end;
end;

ruleset c : core_t; e : entry_t do
  rule "core acts on multicast word"
    inbox[c][e].present
  ==>
  var t : translation_t;
  begin
    t := inbox[c][e].translation;
    switch tlb[c][t].state
    case VALID:
      forget_copy(c, t, EMPTY);
    case WAITING:
      forget_copy(c, t, CANCELLED);
    else
    end;
    inbox[c][e].present := false;
    undefine inbox[c][e].translation;
    if acks[e] = CORES then
      error "more acknowledgments than cores for one entry";
    end;
    acks[e] := acks[e] + 1;
  end;
end;

-- RESET
-- The start-up flush drops every translation, and acknowledgments from
-- before the reset are discarded outside the slice.

rule "core-domain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
  clearing := true;
end;

-- PROPERTIES

invariant "sharer record covers every holder"
  forall c : core_t do forall t : translation_t do
    holds_recorded(c, t) -> (recorded(c, t) | invalidation_on_way(c, t))
  end end;

invariant "request link credits"
  credits + queue_count + returns_left + (credit_pulse ? 1 : 0) = QUEUE_DEPTH;

liveness "every request can complete"
  !PROVE_LIVENESS
  | !clearing & returns_left = 0 & queue_count = 0
  & !s1.valid & !s2.valid & parked_count = 0
  & (forall e : entry_t do entry[e].state = FREE end)
  & (forall r : requester_t do requester[r] = IDLE end)
  & (forall c : core_t do forall t : translation_t do
       tlb[c][t].state = EMPTY | tlb[c][t].state = VALID
     end end);
