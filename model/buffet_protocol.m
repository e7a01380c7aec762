-- ============================================================================
-- buffet_protocol.m: streamer and lane buffet messages, two lanes
-- ============================================================================

const
  NUM_LANES    : 2;
  NUM_SLOTS    : 2;
  CAPACITY     : 2;
  MAX_WORDS    : 3;
  FILL_DEPTH   : 2;
  PROBE_DEPTH  : 2;
  FIBER_LIST   : 3;

  -- streamer rules
  RULE_F1 : true;
  RULE_F2 : true;
  RULE_F3 : true;
  RULE_F5 : true;
  RULE_F6 : true;
  RULE_F7 : true;
  RULE_P1 : true;
  RULE_P2 : true;
  RULE_P3 : true;
  RULE_P4 : true;

type
  lane_t       : scalarset(NUM_LANES);
  slot_t       : scalarset(NUM_SLOTS);
  position_t   : 0..CAPACITY-1;
  word_t       : 0..MAX_WORDS-1;
  count_t      : 0..MAX_WORDS;
  credit_t     : 0..CAPACITY;
  reach_t      : 0..MAX_WORDS;
  generation_t : 0..1;
  sequence_t   : 0..1;

  fiber_state_t : enum { ABSENT, OPEN, COMPLETE, DRAINING };

  expect_t : record
    present : boolean;
    gen     : generation_t;
  end;

  fill_beat_t : record
    lane  : lane_t;
    slot  : slot_t;
    first : boolean;
    last  : boolean;
    short : boolean;
    paid  : boolean;
    gen   : generation_t;
  end;

  probe_beat_t : record
    slot     : slot_t;
    shrink   : boolean;
    last     : boolean;
    reach    : reach_t;
    sequence : sequence_t;
    expect   : expect_t;
  end;

  fiber_t : record
    state   : fiber_state_t;
    damaged : boolean;
    start   : position_t;
    written : count_t;
    freed   : count_t;
    gen     : generation_t;
  end;

  word_entry_t : record
    used  : boolean;
    slot  : slot_t;
    gen   : generation_t;
    index : word_t;
  end;

  lane_state_t : record
    table        : array[slot_t] of fiber_t;
    order        : array[0..NUM_SLOTS-1] of slot_t;
    order_count  : 0..NUM_SLOTS;
    storage      : array[position_t] of word_entry_t;
    head         : position_t;
    tail         : position_t;
    stored       : credit_t;
    probes       : array[0..PROBE_DEPTH-1] of probe_beat_t;
    probe_count  : 0..PROBE_DEPTH;
    pass_active  : boolean;
    pass_slot    : slot_t;
    pass_error   : boolean;
    window       : word_t;
    next_result  : sequence_t;
    credit       : credit_t;
  end;

  streamer_fiber_t : record
    slot   : slot_t;
    owed   : count_t;
    closed : boolean;
    shrunk : boolean;
  end;

  streamer_lane_t : record
    credit      : credit_t;
    fibers      : array[0..FIBER_LIST-1] of streamer_fiber_t;
    fiber_count : 0..FIBER_LIST;
    open        : boolean;
    planned     : count_t;
    sent        : count_t;
    gen         : array[slot_t] of generation_t;
    jobs_opened : 0..NUM_SLOTS;
  end;

var
  lanes          : array[lane_t] of lane_state_t;

  balance        : array[lane_t] of credit_t;
  port_credit    : array[lane_t] of credit_t;
  fill_stream    : array[0..FILL_DEPTH-1] of fill_beat_t;
  fill_count     : 0..FILL_DEPTH;

  streamer       : array[lane_t] of streamer_lane_t;
  jobs           : array[0..NUM_SLOTS-1] of slot_t;
  job_count      : 0..NUM_SLOTS;
  fill_next_lane : lane_t;
  pass_active    : boolean;
  pass_slot      : slot_t;
  pass_reach     : reach_t;
  pass_shrinking : boolean;
  pass_expect    : array[lane_t] of expect_t;
  next_probe     : sequence_t;

-- ============================================================================
-- Streamer view
-- ============================================================================

function streamer_holds(l : lane_t; s : slot_t) : boolean;
begin
  for i : 0..FIBER_LIST-1 do
    if i < streamer[l].fiber_count
       & streamer[l].fibers[i].slot = s
       & !streamer[l].fibers[i].shrunk then
      return true;
    endif;
  endfor;
  return false;
end;

function streamer_oldest_is(l : lane_t; s : slot_t) : boolean;
begin
  for i : 0..FIBER_LIST-1 do
    if i < streamer[l].fiber_count & !streamer[l].fibers[i].shrunk then
      return streamer[l].fibers[i].slot = s;
    endif;
  endfor;
  return false;
end;

-- F5 keeps a slot until the returned credit covers it. Without F5 the
-- streamer takes the slot back once its shrink pass has ended and the fiber
-- is closed.
function slot_free(l : lane_t; s : slot_t) : boolean;
begin
  for i : 0..FIBER_LIST-1 do
    if i < streamer[l].fiber_count & streamer[l].fibers[i].slot = s then
      if RULE_F5
         | !streamer[l].fibers[i].shrunk
         | !streamer[l].fibers[i].closed then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function job_index(s : slot_t) : 0..NUM_SLOTS;
begin
  for i : 0..NUM_SLOTS-1 do
    if i < job_count & jobs[i] = s then
      return i;
    endif;
  endfor;
  return NUM_SLOTS;
end;

function may_open(l : lane_t; s : slot_t) : boolean;
begin
  if streamer[l].open
     | streamer[l].fiber_count = FIBER_LIST
     | !slot_free(l, s) then
    return false;
  endif;
  if !RULE_F7 then
    return true;
  endif;
  if streamer[l].jobs_opened < job_count then
    return jobs[streamer[l].jobs_opened] = s;
  endif;
  return job_count < NUM_SLOTS & job_index(s) = NUM_SLOTS;
end;

function has_fill_work(l : lane_t) : boolean;
begin
  if streamer[l].open then
    return streamer[l].sent < streamer[l].planned;
  endif;
  return exists s : slot_t do may_open(l, s) endexists;
end;

function fill_turn(l : lane_t) : boolean;
begin
  return RULE_F6 | (!isundefined(fill_next_lane) & fill_next_lane = l);
end;

function first_beat_in_flight(s : slot_t) : boolean;
begin
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fill_stream[i].first & fill_stream[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function opened_everywhere(s : slot_t) : boolean;
var
  index : 0..NUM_SLOTS;
begin
  if !RULE_F7 then
    return forall l : lane_t do streamer_holds(l, s) endforall;
  endif;
  index := job_index(s);
  if index = NUM_SLOTS then
    return false;
  endif;
  return forall l : lane_t do index < streamer[l].jobs_opened endforall;
end;

-- P1 for one lane: a beat that may need words not yet sent is a shrink beat
-- on the oldest live fiber, or the lane's credit covers the rest of it.
function tail_rule_holds(l : lane_t; s : slot_t; shrink : boolean; reach : reach_t) : boolean;
var
  top : 0..FIBER_LIST;
begin
  if !streamer[l].open then
    return true;
  endif;
  top := streamer[l].fiber_count - 1;
  if streamer[l].fibers[top].slot != s
     | streamer[l].fibers[top].shrunk
     | reach < streamer[l].sent then
    return true;
  endif;
  return (shrink & streamer_oldest_is(l, s))
         | streamer[l].credit >= streamer[l].planned - streamer[l].sent;
end;

function probe_allowed(s : slot_t; shrink : boolean; last : boolean; reach : reach_t) : boolean;
begin
  if pass_active then
    if s != pass_slot | reach < pass_reach then
      return false;
    endif;
    if RULE_P4 & pass_shrinking != shrink then
      return false;
    endif;
  else
    if RULE_P3 & (!opened_everywhere(s) | first_beat_in_flight(s)) then
      return false;
    endif;
  endif;

  if RULE_P1 then
    for l : lane_t do
      if !tail_rule_holds(l, s, shrink, reach) then
        return false;
      endif;
    endfor;
  endif;

  if RULE_P2 & shrink then
    for l : lane_t do
      if streamer_holds(l, s) & !streamer_oldest_is(l, s) then
        return false;
      endif;
    endfor;
  endif;

  return true;
end;

-- ============================================================================
-- Lane helpers
-- ============================================================================

function word_is_own(l : lane_t; s : slot_t; k : word_t) : boolean;
var
  p : position_t;
begin
  p := (lanes[l].table[s].start + k) % CAPACITY;
  return lanes[l].storage[p].used
         & lanes[l].storage[p].slot = s
         & lanes[l].storage[p].gen = lanes[l].table[s].gen
         & lanes[l].storage[p].index = k;
end;

function beat_error(l : lane_t) : boolean;
var
  s : slot_t;
begin
  s := lanes[l].pass_slot;
  if lanes[l].pass_error | lanes[l].table[s].damaged then
    return true;
  endif;
  return lanes[l].probes[0].shrink & lanes[l].order[0] != s;
end;

procedure begin_pass(l : lane_t);
var
  s : slot_t;
begin
  if lanes[l].probe_count > 0 & !lanes[l].pass_active then
    s := lanes[l].probes[0].slot;
    lanes[l].pass_active := true;
    lanes[l].pass_slot := s;
    lanes[l].pass_error := lanes[l].table[s].state != OPEN
                           & lanes[l].table[s].state != COMPLETE;
    if lanes[l].pass_error then
      undefine lanes[l].window;
    else
      lanes[l].window := 0;
    endif;
  endif;
end;

procedure end_pass(l : lane_t);
begin
  lanes[l].pass_active := false;
  undefine lanes[l].pass_slot;
  undefine lanes[l].pass_error;
  undefine lanes[l].window;
end;

procedure free_word(l : lane_t; s : slot_t);
begin
  assert lanes[l].order[0] = s "words are freed only from the oldest fiber";
  assert lanes[l].head = (lanes[l].table[s].start + lanes[l].table[s].freed) % CAPACITY
    "the freed word is not at the head";
  undefine lanes[l].storage[lanes[l].head];
  lanes[l].storage[lanes[l].head].used := false;
  lanes[l].head := (lanes[l].head + 1) % CAPACITY;
  lanes[l].stored := lanes[l].stored - 1;
  lanes[l].table[s].freed := lanes[l].table[s].freed + 1;
  lanes[l].credit := lanes[l].credit + 1;
end;

procedure free_behind(l : lane_t; s : slot_t);
begin
  while lanes[l].table[s].freed < lanes[l].window do
    free_word(l, s);
  endwhile;
end;

procedure retire(l : lane_t; s : slot_t);
begin
  assert lanes[l].order_count > 0 & lanes[l].order[0] = s "fibers retire in fill order";
  assert lanes[l].table[s].freed = lanes[l].table[s].written "a retired fiber still holds words";
  for i : 0..NUM_SLOTS-2 do
    if i + 1 < lanes[l].order_count then
      lanes[l].order[i] := lanes[l].order[i+1];
    endif;
  endfor;
  lanes[l].order_count := lanes[l].order_count - 1;
  undefine lanes[l].order[lanes[l].order_count];
  undefine lanes[l].table[s];
  lanes[l].table[s].state := ABSENT;
end;

function has_open(l : lane_t) : boolean;
begin
  return exists s : slot_t do
           lanes[l].table[s].state = OPEN | lanes[l].table[s].state = DRAINING
         endexists;
end;

function is_open(l : lane_t; s : slot_t) : boolean;
begin
  return lanes[l].table[s].state = OPEN | lanes[l].table[s].state = DRAINING;
end;

-- ============================================================================
-- Lane fill
-- ============================================================================

procedure lane_fill(b : fill_beat_t; drop : boolean);
var
  l : lane_t;
  s : slot_t;
begin
  l := b.lane;
  s := b.slot;

  -- first beat
  if b.first then
    if has_open(l) then
      error "first beat while another fiber is open";
    endif;
    if lanes[l].table[s].state != ABSENT then
      error "first beat for a slot whose fiber has not retired";
    endif;
    lanes[l].table[s].state := OPEN;
    lanes[l].table[s].damaged := false;
    lanes[l].table[s].start := lanes[l].tail;
    lanes[l].table[s].written := 0;
    lanes[l].table[s].freed := 0;
    lanes[l].table[s].gen := b.gen;
    lanes[l].order[lanes[l].order_count] := s;
    lanes[l].order_count := lanes[l].order_count + 1;
  elsif !is_open(l, s) then
    error "beat outside the open fiber";
  endif;

  -- draining fiber
  if lanes[l].table[s].state = DRAINING then
    if !drop then
      lanes[l].credit := lanes[l].credit + 1;
    endif;
    if b.last then
      retire(l, s);
    endif;
    return;
  endif;

  if b.short & !b.last then
    error "short beat before the last beat of a fiber";
  endif;

  -- store the word
  if drop then
    lanes[l].table[s].damaged := true;
  else
    if lanes[l].storage[lanes[l].tail].used then
      error "fill overwrites a stored word";
    endif;
    lanes[l].storage[lanes[l].tail].used := true;
    lanes[l].storage[lanes[l].tail].slot := s;
    lanes[l].storage[lanes[l].tail].gen := lanes[l].table[s].gen;
    lanes[l].storage[lanes[l].tail].index := lanes[l].table[s].written;
    lanes[l].tail := (lanes[l].tail + 1) % CAPACITY;
    lanes[l].stored := lanes[l].stored + 1;
    lanes[l].table[s].written := lanes[l].table[s].written + 1;
  endif;

  if b.last then
    lanes[l].table[s].state := COMPLETE;
  endif;
end;

-- ============================================================================
-- Streamer fill
-- ============================================================================

procedure send_fill(l : lane_t; s : slot_t; first : boolean; last : boolean; short : boolean);
var
  top : 0..FIBER_LIST;
begin
  fill_stream[fill_count].lane := l;
  fill_stream[fill_count].slot := s;
  fill_stream[fill_count].first := first;
  fill_stream[fill_count].last := last;
  fill_stream[fill_count].short := short;
  fill_stream[fill_count].paid := streamer[l].credit > 0;
  fill_stream[fill_count].gen := streamer[l].gen[s];
  fill_count := fill_count + 1;

  if streamer[l].credit > 0 then
    streamer[l].credit := streamer[l].credit - 1;
  endif;

  top := streamer[l].fiber_count - 1;
  streamer[l].fibers[top].owed := streamer[l].fibers[top].owed + 1;
  streamer[l].sent := streamer[l].sent + 1;
  if last then
    streamer[l].fibers[top].closed := true;
    streamer[l].open := false;
    undefine streamer[l].planned;
    undefine streamer[l].sent;
  endif;

  if !RULE_F6 then
    undefine fill_next_lane;
  endif;
end;

ruleset l : lane_t; s : slot_t; planned : 1..MAX_WORDS; short : boolean do
  rule "streamer opens a fiber"
    fill_count < FILL_DEPTH
    & (streamer[l].credit > 0 | !RULE_F1)
    & fill_turn(l)
    & may_open(l, s)
    & (!short | !RULE_F3)
  ==>
  var
    top : 0..FIBER_LIST;
  begin
    if RULE_F7 then
      if streamer[l].jobs_opened = job_count then
        jobs[job_count] := s;
        job_count := job_count + 1;
      endif;
      streamer[l].jobs_opened := streamer[l].jobs_opened + 1;
    endif;

    if isundefined(streamer[l].gen[s]) then
      streamer[l].gen[s] := 0;
    else
      streamer[l].gen[s] := 1 - streamer[l].gen[s];
    endif;
    top := streamer[l].fiber_count;
    streamer[l].fibers[top].slot := s;
    streamer[l].fibers[top].owed := 0;
    streamer[l].fibers[top].closed := false;
    streamer[l].fibers[top].shrunk := false;
    streamer[l].fiber_count := top + 1;
    streamer[l].open := true;
    streamer[l].planned := planned;
    streamer[l].sent := 0;

    send_fill(l, s, true, planned = 1, short);
  end;
endruleset;

ruleset l : lane_t; short : boolean do
  rule "streamer sends a fill beat"
    fill_count < FILL_DEPTH
    & (streamer[l].credit > 0 | !RULE_F1)
    & fill_turn(l)
    & streamer[l].open
    & streamer[l].sent < streamer[l].planned
    & (!short | !RULE_F3)
  ==>
  begin
    send_fill(l, streamer[l].fibers[streamer[l].fiber_count - 1].slot,
              false, streamer[l].sent + 1 = streamer[l].planned, short);
  end;
endruleset;

-- F2 broken: a middle beat for a slot that is not the open fiber
ruleset l : lane_t; s : slot_t do
  rule "streamer sends a stray beat"
    !RULE_F2
    & fill_count < FILL_DEPTH
    & streamer[l].credit > 0
    & (!streamer[l].open | streamer[l].fibers[streamer[l].fiber_count - 1].slot != s)
  ==>
  begin
    fill_stream[fill_count].lane := l;
    fill_stream[fill_count].slot := s;
    fill_stream[fill_count].first := false;
    fill_stream[fill_count].last := false;
    fill_stream[fill_count].short := false;
    fill_stream[fill_count].paid := true;
    fill_stream[fill_count].gen := 0;
    fill_count := fill_count + 1;
    streamer[l].credit := streamer[l].credit - 1;
  end;
endruleset;

-- F6 broken: one fill order for all lanes, fixed before the credit is there
ruleset l : lane_t do
  rule "streamer fixes the next fill lane"
    !RULE_F6 & isundefined(fill_next_lane) & has_fill_work(l)
  ==>
  begin
    fill_next_lane := l;
  end;
endruleset;

-- ============================================================================
-- Streamer credit
-- ============================================================================

ruleset l : lane_t do
  rule "streamer takes credit"
    port_credit[l] > 0
  ==>
  var
    rest    : credit_t;
    take    : credit_t;
    retired : slot_t;
  begin
    rest := port_credit[l];
    port_credit[l] := 0;
    streamer[l].credit := streamer[l].credit + rest;

    for i : 0..FIBER_LIST-1 do
      if i < streamer[l].fiber_count & rest > 0 then
        take := streamer[l].fibers[i].owed < rest ? streamer[l].fibers[i].owed : rest;
        streamer[l].fibers[i].owed := streamer[l].fibers[i].owed - take;
        rest := rest - take;
      endif;
    endfor;
    if rest > 0 then
      error "credit returned for words that were never sent";
    endif;

    -- retired fibers
    while streamer[l].fiber_count > 0
          & streamer[l].fibers[0].owed = 0
          & streamer[l].fibers[0].closed do
      retired := streamer[l].fibers[0].slot;
      if !exists i : 1..FIBER_LIST-1 do
            i < streamer[l].fiber_count & streamer[l].fibers[i].slot = retired
          endexists then
        undefine streamer[l].gen[retired];
      endif;
      for i : 0..FIBER_LIST-2 do
        if i + 1 < streamer[l].fiber_count then
          streamer[l].fibers[i] := streamer[l].fibers[i+1];
        endif;
      endfor;
      streamer[l].fiber_count := streamer[l].fiber_count - 1;
      undefine streamer[l].fibers[streamer[l].fiber_count];
    endwhile;
  end;
endruleset;

-- ============================================================================
-- Streamer probes
-- ============================================================================

ruleset s : slot_t; shrink : boolean; last : boolean; reach : reach_t do
  rule "streamer sends a probe beat"
    (forall l : lane_t do lanes[l].probe_count < PROBE_DEPTH endforall)
    & probe_allowed(s, shrink, last, reach)
  ==>
  var
    index   : 0..PROBE_DEPTH;
    removed : 0..NUM_SLOTS;
  begin
    -- new pass
    if !pass_active then
      pass_active := true;
      pass_slot := s;
      pass_shrinking := false;
      for l : lane_t do
        pass_expect[l].present := streamer_holds(l, s);
        if pass_expect[l].present then
          pass_expect[l].gen := streamer[l].gen[s];
        else
          undefine pass_expect[l].gen;
        endif;
      endfor;
    endif;
    pass_reach := reach;
    pass_shrinking := pass_shrinking | shrink;

    -- broadcast
    for l : lane_t do
      index := lanes[l].probe_count;
      lanes[l].probes[index].slot := s;
      lanes[l].probes[index].shrink := shrink;
      lanes[l].probes[index].last := last;
      lanes[l].probes[index].reach := reach;
      lanes[l].probes[index].sequence := next_probe;
      lanes[l].probes[index].expect := pass_expect[l];
      lanes[l].probe_count := index + 1;
      begin_pass(l);
    endfor;
    next_probe := 1 - next_probe;

    -- pass end
    if last then
      if shrink then
        for l : lane_t do
          for i : 0..FIBER_LIST-1 do
            if i < streamer[l].fiber_count
               & streamer[l].fibers[i].slot = s
               & !streamer[l].fibers[i].shrunk then
              streamer[l].fibers[i].shrunk := true;
            endif;
          endfor;
        endfor;
        removed := job_index(s);
        if RULE_F7 & removed < NUM_SLOTS then
          for i : 0..NUM_SLOTS-2 do
            if i >= removed & i + 1 < job_count then
              jobs[i] := jobs[i+1];
            endif;
          endfor;
          job_count := job_count - 1;
          undefine jobs[job_count];
          for l : lane_t do
            if streamer[l].jobs_opened > 0 then
              streamer[l].jobs_opened := streamer[l].jobs_opened - 1;
            endif;
          endfor;
        endif;
      endif;
      pass_active := false;
      undefine pass_slot;
      undefine pass_reach;
      undefine pass_shrinking;
      undefine pass_expect;
    endif;
  end;
endruleset;

-- ============================================================================
-- Top: fill demux and credit manager
-- ============================================================================

rule "top passes a fill beat to its lane"
  fill_count > 0
==>
var
  b    : fill_beat_t;
  drop : boolean;
begin
  b := fill_stream[0];
  for i : 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill_stream[i] := fill_stream[i+1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_stream[fill_count];

  drop := balance[b.lane] = 0;
  if !drop then
    balance[b.lane] := balance[b.lane] - 1;
  endif;
  lane_fill(b, drop);
end;

ruleset l : lane_t do
  rule "top loads lane credit into the port"
    lanes[l].credit > 0
  ==>
  begin
    balance[l] := balance[l] + lanes[l].credit;
    port_credit[l] := port_credit[l] + lanes[l].credit;
    lanes[l].credit := 0;
  end;
endruleset;

-- ============================================================================
-- Lane search
-- ============================================================================

ruleset l : lane_t do
  rule "lane advances its window"
    lanes[l].probe_count > 0
    & !beat_error(l)
    & lanes[l].probes[0].reach > lanes[l].window
    & lanes[l].window + 1 < lanes[l].table[lanes[l].pass_slot].written
  ==>
  var
    s : slot_t;
  begin
    s := lanes[l].pass_slot;
    if !word_is_own(l, s, lanes[l].window + 1) then
      error "window reads a word that its fiber does not own";
    endif;
    lanes[l].window := lanes[l].window + 1;
    if lanes[l].probes[0].shrink then
      free_behind(l, s);
    endif;
  end;

  rule "lane resolves a probe beat"
    lanes[l].probe_count > 0
    & (beat_error(l)
       | lanes[l].probes[0].reach = lanes[l].window
       | (lanes[l].probes[0].reach > lanes[l].window
          & lanes[l].window + 1 >= lanes[l].table[lanes[l].pass_slot].written
          & lanes[l].table[lanes[l].pass_slot].state = COMPLETE))
  ==>
  var
    b        : probe_beat_t;
    s        : slot_t;
    failed   : boolean;
  begin
    b := lanes[l].probes[0];
    s := lanes[l].pass_slot;
    failed := beat_error(l);

    if b.slot != s then
      error "probe beat names another fiber than its pass";
    endif;

    -- data
    if !failed then
      if !word_is_own(l, s, lanes[l].window) then
        error "beat resolves against a word that its fiber does not own";
      endif;
      if lanes[l].window + 1 < lanes[l].table[s].written
         & !word_is_own(l, s, lanes[l].window + 1) then
        error "beat resolves against a word that its fiber does not own";
      endif;
      if b.shrink then
        free_behind(l, s);
      endif;
    endif;

    -- result
    if b.sequence != lanes[l].next_result then
      error "result out of probe order";
    endif;
    lanes[l].next_result := 1 - lanes[l].next_result;
    if b.expect.present then
      if failed then
        error "result carries error for a fiber the streamer filled";
      endif;
      if lanes[l].table[s].gen != b.expect.gen then
        error "result comes from another fiber than the streamer filled";
      endif;
    elsif !failed then
      error "result carries data for a fiber the streamer does not hold";
    endif;

    -- last beat
    if b.last then
      if b.shrink & !failed then
        while lanes[l].table[s].freed < lanes[l].table[s].written do
          free_word(l, s);
        endwhile;
        if lanes[l].table[s].state = COMPLETE then
          retire(l, s);
        else
          lanes[l].table[s].state := DRAINING;
        endif;
      endif;
      end_pass(l);
    endif;

    for i : 0..PROBE_DEPTH-2 do
      if i + 1 < lanes[l].probe_count then
        lanes[l].probes[i] := lanes[l].probes[i+1];
      endif;
    endfor;
    lanes[l].probe_count := lanes[l].probe_count - 1;
    undefine lanes[l].probes[lanes[l].probe_count];
    begin_pass(l);
  end;
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine lanes;
  for l : lane_t do
    for s : slot_t do
      lanes[l].table[s].state := ABSENT;
    endfor;
    for p : position_t do
      lanes[l].storage[p].used := false;
    endfor;
    lanes[l].order_count := 0;
    lanes[l].head := 0;
    lanes[l].tail := 0;
    lanes[l].stored := 0;
    lanes[l].probe_count := 0;
    lanes[l].pass_active := false;
    lanes[l].next_result := 0;
    lanes[l].credit := 0;
    balance[l] := CAPACITY;
    port_credit[l] := 0;
  endfor;

  undefine fill_stream;
  fill_count := 0;

  undefine streamer;
  for l : lane_t do
    streamer[l].credit := CAPACITY;
    streamer[l].fiber_count := 0;
    streamer[l].open := false;
    streamer[l].jobs_opened := 0;
  endfor;
  undefine jobs;
  job_count := 0;
  undefine fill_next_lane;
  pass_active := false;
  undefine pass_slot;
  undefine pass_reach;
  undefine pass_shrinking;
  undefine pass_expect;
  next_probe := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function paid_in_flight(l : lane_t) : 0..FILL_DEPTH;
var
  n : 0..FILL_DEPTH;
begin
  n := 0;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fill_stream[i].lane = l & fill_stream[i].paid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function word_owners(l : lane_t; p : position_t) : 0..NUM_SLOTS;
var
  n : 0..NUM_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if lanes[l].table[s].state != ABSENT then
      for k : word_t do
        if k >= lanes[l].table[s].freed
           & k < lanes[l].table[s].written
           & (lanes[l].table[s].start + k) % CAPACITY = p then
          n := n + 1;
          if !word_is_own(l, s, k) then
            return NUM_SLOTS;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

invariant "ownership: a word is free or owned by exactly one live fiber"
  forall l : lane_t do
    forall p : position_t do
      word_owners(l, p) = (lanes[l].storage[p].used ? 1 : 0)
    endforall
  endforall;

invariant "ownership: stored words run from head to tail"
  forall l : lane_t do
    lanes[l].tail = (lanes[l].head + lanes[l].stored) % CAPACITY
    & forall p : position_t do
        lanes[l].storage[p].used
          = ((p + CAPACITY - lanes[l].head) % CAPACITY < lanes[l].stored)
      endforall
  endforall;

invariant "credit: the balance plus stored and returning words is the capacity"
  forall l : lane_t do
    balance[l] + lanes[l].stored + lanes[l].credit = CAPACITY
  endforall;

invariant "credit: streamer credit plus words in flight and stored is the capacity"
  forall l : lane_t do
    streamer[l].credit + paid_in_flight(l) + port_credit[l]
      + lanes[l].credit + lanes[l].stored = CAPACITY
  endforall;

invariant "order: live fibers are listed in fill order"
  forall l : lane_t do
    forall s : slot_t do
      (lanes[l].table[s].state != ABSENT)
        = (exists i : 0..NUM_SLOTS-1 do
             i < lanes[l].order_count & lanes[l].order[i] = s
           endexists)
    endforall
  endforall;

function quiet() : boolean;
begin
  return fill_count = 0
         & !pass_active
         & forall l : lane_t do
             lanes[l].probe_count = 0
             & !streamer[l].open
             & streamer[l].credit = CAPACITY
           endforall;
end;

liveness "deadlock: every fiber can still retire and return its credit" quiet();
