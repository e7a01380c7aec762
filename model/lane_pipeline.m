-- ============================================================================
-- lane_pipeline.m: one lane's fill, table and search, cycle by cycle
-- ============================================================================

const
  CAPACITY    : 4;
  BANK_WORDS  : 2;
  NUM_SLOTS   : 2;
  MAX_WORDS   : 3;
  QUEUE_DEPTH : 2;
  ROOM_FREE   : 2;
  PROBE_GAP   : 2;

  -- lane choices
  SECOND_WORD_TAKES_BANK       : true;
  READ_YIELDS_TO_BUFFERED_WORD : true;
  STATUS_AT_COMPARE            : true;

type
  slot_t     : scalarset(NUM_SLOTS);
  position_t : 0..CAPACITY-1;
  bank_t     : 0..1;
  address_t  : 0..BANK_WORDS-1;
  word_t     : 0..MAX_WORDS-1;
  count_t    : 0..MAX_WORDS;
  credit_t   : 0..CAPACITY;
  reach_t    : 0..MAX_WORDS;
  sequence_t : 0..1;

  fiber_state_t : enum { ABSENT, OPEN, COMPLETE, DRAINING };

  -- fiber slot and word index of a stored word; undefined for stale data
  tag_t : record
    slot  : slot_t;
    index : word_t;
  end;

  fill_beat_t : record
    valid : boolean;
    slot  : slot_t;
    first : boolean;
    last  : boolean;
  end;

  probe_beat_t : record
    valid    : boolean;
    slot     : slot_t;
    shrink   : boolean;
    last     : boolean;
    reach    : reach_t;
    sequence : sequence_t;
    expect   : boolean;
  end;

  fiber_t : record
    state   : fiber_state_t;
    start   : position_t;
    length  : count_t;
    freed   : count_t;
  end;

  write_buffer_t : record
    valid   : boolean;
    address : address_t;
    tag     : tag_t;
  end;

  window_word_t : record
    loaded : boolean;
    tag    : tag_t;
  end;

  streamer_fiber_t : record
    slot   : slot_t;
    owed   : count_t;
    closed : boolean;
    shrunk : boolean;
  end;

var
  -- lane inputs and fill writer
  fill_input     : fill_beat_t;
  probe_input    : probe_beat_t;
  write_buffer   : array[bank_t] of write_buffer_t;
  sram           : array[bank_t] of array[address_t] of tag_t;

  -- pointer table
  table          : array[slot_t] of fiber_t;
  order          : array[0..NUM_SLOTS-1] of slot_t;
  order_count    : 0..NUM_SLOTS;
  head           : position_t;
  tail           : position_t;
  stored         : credit_t;

  -- probe queue and search unit
  queue          : array[0..QUEUE_DEPTH-1] of probe_beat_t;
  queue_count    : 0..QUEUE_DEPTH;
  probe_room     : boolean;
  beat           : probe_beat_t;
  pass_active    : boolean;
  pass_slot      : slot_t;
  pass_error     : boolean;
  beat_failed    : boolean;
  window_base    : word_t;
  window         : array[0..1] of window_word_t;
  next_result    : sequence_t;
  lane_credit    : credit_t;

  -- streamer
  credit         : credit_t;
  fibers         : array[0..NUM_SLOTS-1] of streamer_fiber_t;
  fiber_count    : 0..NUM_SLOTS;
  open           : boolean;
  planned        : count_t;
  sent           : count_t;
  stream_pass    : boolean;
  stream_slot    : slot_t;
  stream_reach   : reach_t;
  stream_shrink  : boolean;
  stream_expect  : boolean;
  next_probe     : sequence_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(p : position_t) : bank_t;
begin
  return p % 2;
end;

function address_of(p : position_t) : address_t;
begin
  return p / 2;
end;

function position_of(s : slot_t; k : word_t) : position_t;
begin
  return (table[s].start + k) % CAPACITY;
end;

function live(f : fiber_t) : boolean;
begin
  return f.state = OPEN | f.state = COMPLETE;
end;

function has_open() : boolean;
begin
  return exists s : slot_t do
           table[s].state = OPEN | table[s].state = DRAINING
         endexists;
end;

function streamer_holds(s : slot_t) : boolean;
begin
  return exists i : 0..NUM_SLOTS-1 do
           i < fiber_count & fibers[i].slot = s & !fibers[i].shrunk
         endexists;
end;

function streamer_oldest_is(s : slot_t) : boolean;
begin
  for i : 0..NUM_SLOTS-1 do
    if i < fiber_count & !fibers[i].shrunk then
      return fibers[i].slot = s;
    endif;
  endfor;
  return false;
end;

function slot_free(s : slot_t) : boolean;
begin
  return !exists i : 0..NUM_SLOTS-1 do
            i < fiber_count & fibers[i].slot = s
          endexists;
end;

function owner_count(p : position_t) : 0..NUM_SLOTS;
var
  n : 0..NUM_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if table[s].state != ABSENT then
      for k : word_t do
        if k >= table[s].freed & k < table[s].length & position_of(s, k) = p then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function owns(s : slot_t; k : word_t; p : position_t) : boolean;
begin
  return table[s].state != ABSENT
         & k >= table[s].freed
         & k < table[s].length
         & position_of(s, k) = p;
end;

function tag_is(t : tag_t; s : slot_t; k : word_t) : boolean;
begin
  return !isundefined(t.slot) & t.slot = s & t.index = k;
end;

procedure free_oldest_word(s : slot_t);
begin
  assert order_count > 0 & order[0] = s "words are freed only from the oldest fiber";
  assert head = position_of(s, table[s].freed) "the freed word is not at the head";
  head := (head + 1) % CAPACITY;
  stored := stored - 1;
  table[s].freed := table[s].freed + 1;
  lane_credit := lane_credit + 1;
end;

procedure retire(s : slot_t);
begin
  assert order_count > 0 & order[0] = s "fibers retire in fill order";
  assert table[s].freed = table[s].length "a retired fiber still holds words";
  if order_count > 1 then
    order[0] := order[1];
  endif;
  order_count := order_count - 1;
  undefine order[order_count];
  undefine table[s];
  table[s].state := ABSENT;
end;

-- ============================================================================
-- Streamer rules for the next probe beat
-- ============================================================================

-- PROBE_GAP is counted in streamer cycles from a fiber's first fill beat to
-- its first probe beat. The fill path has one register more than the probe
-- path, so at the lane inputs a gap of 2 becomes 1 and a gap of 1 becomes 0.
function probe_allowed(s : slot_t; shrink : boolean; reach : reach_t; first_now : boolean; first_slot : slot_t) : boolean;
begin
  if stream_pass then
    if s != stream_slot | reach < stream_reach | shrink != stream_shrink then
      return false;
    endif;
  elsif !streamer_holds(s) & !(PROBE_GAP < 2 & first_now & first_slot = s) then
    return false;
  endif;

  -- P1
  if open & fibers[fiber_count-1].slot = s & !fibers[fiber_count-1].shrunk & reach >= sent then
    if !((shrink & streamer_oldest_is(s)) | credit >= planned - sent) then
      return false;
    endif;
  endif;

  -- P2
  if shrink & !streamer_oldest_is(s) then
    return false;
  endif;
  return true;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Fill kind: none, the open fiber's next beat, or the first beat of a new
-- fiber of 1 to MAX_WORDS words. Probe kind: none, or one beat (shrink, last,
-- reach). The streamer sends a fiber's beats back to back while it has credit.
ruleset fill_kind : 0..(1 + MAX_WORDS); fill_slot : slot_t;
        probe_kind : 0..(4 * (MAX_WORDS + 1)); probe_slot : slot_t do
  alias
    fill_op      : (fill_kind < 2 ? fill_kind : 2);
    fill_length  : (fill_kind < 2 ? 1 : fill_kind - 1);
    probe_op     : probe_kind > 0;
    probe_shrink : (probe_kind = 0 ? false : ((probe_kind - 1) / (2 * (MAX_WORDS + 1))) = 1);
    probe_last   : (probe_kind = 0 ? false : ((probe_kind - 1) / (MAX_WORDS + 1)) % 2 = 1);
    probe_reach  : (probe_kind = 0 ? 0 : (probe_kind - 1) % (MAX_WORDS + 1))
  do
  rule "clock"
    ((fill_kind < 2 | probe_kind = 0) -> fill_slot = probe_slot)
    & ((fill_op = 1) = (open & sent < planned & credit > 0))
    & (fill_op = 2 -> (!open & fiber_count < NUM_SLOTS & slot_free(fill_slot) & credit > 0))
    & (probe_op -> (probe_room
                    & probe_allowed(probe_slot, probe_shrink, probe_reach,
                                    fill_op = 2, fill_slot)))
  ==>
  var
    old_table   : array[slot_t] of fiber_t;
    old_order0  : slot_t;
    old_count   : 0..NUM_SLOTS;
    s           : slot_t;
    p           : position_t;
    failed      : boolean;
    resolve     : boolean;
    advance     : boolean;
    take_next   : boolean;
    next_beat   : probe_beat_t;
    fill_word   : boolean;
    fill_bank   : bank_t;
    fill_tag    : tag_t;
    fill_addr   : address_t;
    read_want   : array[bank_t] of boolean;
    read_addr   : array[bank_t] of address_t;
    read_slot   : array[bank_t] of 0..1;
    read_grant  : array[bank_t] of boolean;
    write_now   : array[bank_t] of boolean;
    credit_out  : credit_t;
    top         : 0..NUM_SLOTS;
    rest        : credit_t;
    take        : credit_t;
  begin
    -- registered state seen by this cycle's logic
    old_table := table;
    old_count := order_count;
    if order_count > 0 then
      old_order0 := order[0];
    else
      undefine old_order0;
    endif;
    credit_out := lane_credit;
    lane_credit := 0;
    undefine read_addr;
    undefine fill_bank;
    undefine fill_addr;
    undefine fill_tag;
    for i : bank_t do
      read_want[i] := false;
      read_grant[i] := false;
      write_now[i] := false;
      read_slot[i] := 0;
    endfor;
    fill_word := false;

    -- ========================================================================
    -- Search compare
    -- ========================================================================
    resolve := false;
    advance := false;
    if beat.valid then
      s := pass_slot;
      if isundefined(pass_error) then
        pass_error := !live(old_table[s]);
        if !pass_error then
          window_base := 0;
        endif;
      endif;
      if STATUS_AT_COMPARE then
        failed := pass_error
                  | (beat.shrink & (old_count = 0 | old_order0 != s));
      else
        failed := beat_failed;
      endif;

      if failed then
        resolve := true;
      elsif window[0].loaded then
        if beat.reach = window_base then
          resolve := true;
        elsif old_table[s].state = COMPLETE & window_base + 1 = old_table[s].length then
          resolve := true;
        elsif window[1].loaded then
          advance := true;
          resolve := beat.reach = window_base + 1
                     | (old_table[s].state = COMPLETE & window_base + 2 = old_table[s].length);
        endif;
      endif;

      -- data
      if (resolve | advance) & !failed then
        if !tag_is(window[0].tag, s, window_base) then
          error "compare uses a word that is not the fiber's own";
        endif;
        if window[1].loaded & !tag_is(window[1].tag, s, window_base + 1) then
          error "compare uses a word that is not the fiber's own";
        endif;
      endif;

      -- result
      if resolve then
        if beat.sequence != next_result then
          error "result out of probe order";
        endif;
        next_result := 1 - next_result;
        if beat.expect & failed then
          error "result carries error for a fiber the streamer filled";
        endif;
        if !beat.expect & !failed then
          error "result carries data for a fiber the streamer does not hold";
        endif;
      endif;

      -- window advance and shrink
      if advance then
        window_base := window_base + 1;
        window[0] := window[1];
        undefine window[1];
        window[1].loaded := false;
        if beat.shrink then
          free_oldest_word(s);
        endif;
      endif;

      if resolve & beat.last then
        if beat.shrink & !failed then
          while table[s].freed < table[s].length do
            free_oldest_word(s);
          endwhile;
          if table[s].state = COMPLETE then
            retire(s);
          else
            table[s].state := DRAINING;
          endif;
        endif;
        pass_active := false;
        undefine pass_slot;
        undefine pass_error;
        undefine window_base;
        undefine window;
        window[0].loaded := false;
        window[1].loaded := false;
      endif;
    endif;

    -- ========================================================================
    -- Next beat: queue head, or the lane input register when the queue is empty
    -- ========================================================================
    take_next := !beat.valid | resolve;
    undefine next_beat;
    next_beat.valid := false;
    if take_next then
      if queue_count > 0 then
        next_beat := queue[0];
        for i : 0..QUEUE_DEPTH-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i+1];
          endif;
        endfor;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        queue[queue_count].valid := false;
      elsif probe_input.valid then
        next_beat := probe_input;
        probe_input.valid := false;
      endif;
    endif;
    if probe_input.valid then
      if queue_count = QUEUE_DEPTH then
        error "probe queue overflow";
      endif;
      queue[queue_count] := probe_input;
      queue_count := queue_count + 1;
    endif;

    if take_next then
      beat := next_beat;
      undefine beat_failed;
      if beat.valid & !pass_active then
        pass_active := true;
        pass_slot := beat.slot;
        undefine pass_error;
        undefine window_base;
        undefine window;
        window[0].loaded := false;
        window[1].loaded := false;
        if !STATUS_AT_COMPARE then
          pass_error := !live(old_table[beat.slot]);
          if !pass_error then
            window_base := 0;
          endif;
        endif;
      endif;

      -- with the status taken at load, the table is the one before this edge
      if beat.valid & !STATUS_AT_COMPARE then
        beat_failed := pass_error
                       | (beat.shrink & (old_count = 0 | old_order0 != beat.slot));
      endif;
      if !beat.valid then
        undefine beat;
        beat.valid := false;
      endif;
    endif;

    -- ========================================================================
    -- Window reads wanted this cycle
    -- ========================================================================
    if pass_active & (isundefined(pass_error) | pass_error = false) then
      s := pass_slot;
      for j : 0..1 do
        if !window[j].loaded
           & live(old_table[s])
           & (isundefined(window_base) | window_base + j < MAX_WORDS) then
          if (isundefined(window_base) & j < old_table[s].length)
             | (!isundefined(window_base) & window_base + j < old_table[s].length) then
            if isundefined(window_base) then
              p := (old_table[s].start + j) % CAPACITY;
            else
              p := (old_table[s].start + window_base + j) % CAPACITY;
            endif;
            read_want[bank_of(p)] := true;
            read_addr[bank_of(p)] := address_of(p);
            read_slot[bank_of(p)] := j;
          endif;
        endif;
      endfor;
    endif;

    -- ========================================================================
    -- Fill writer
    -- ========================================================================
    if fill_input.valid then
      s := fill_input.slot;
      if fill_input.first then
        if has_open() then
          error "first beat while another fiber is open";
        endif;
        if table[s].state != ABSENT then
          error "first beat for a slot whose fiber has not retired";
        endif;
        table[s].state := OPEN;
        table[s].start := tail;
        table[s].length := 0;
        table[s].freed := 0;
        order[order_count] := s;
        order_count := order_count + 1;
      elsif table[s].state != OPEN & table[s].state != DRAINING then
        error "beat outside the open fiber";
      endif;

      if table[s].state = DRAINING then
        lane_credit := lane_credit + 1;
        if fill_input.last then
          retire(s);
        endif;
      else
        if owner_count(tail) != 0 then
          error "fill overwrites a stored word";
        endif;
        fill_word := true;
        fill_bank := bank_of(tail);
        fill_addr := address_of(tail);
        fill_tag.slot := s;
        fill_tag.index := table[s].length;
        tail := (tail + 1) % CAPACITY;
        stored := stored + 1;
        table[s].length := table[s].length + 1;
        if fill_input.last then
          table[s].state := COMPLETE;
        endif;
      endif;
    endif;

    -- ========================================================================
    -- Bank arbitration
    -- ========================================================================
    for i : bank_t do
      if SECOND_WORD_TAKES_BANK & write_buffer[i].valid & fill_word & fill_bank = i then
        write_now[i] := true;
      elsif read_want[i] then
        if READ_YIELDS_TO_BUFFERED_WORD
           & write_buffer[i].valid & write_buffer[i].address = read_addr[i] then
          write_now[i] := true;
        else
          read_grant[i] := true;
        endif;
      elsif write_buffer[i].valid then
        write_now[i] := true;
      endif;
    endfor;

    for i : bank_t do
      if read_grant[i] then
        window[read_slot[i]].loaded := true;
        window[read_slot[i]].tag := sram[i][read_addr[i]];
      endif;

      -- buffered write, then the new word into the bank or the buffer
      if write_now[i] then
        sram[i][write_buffer[i].address] := write_buffer[i].tag;
        undefine write_buffer[i];
        write_buffer[i].valid := false;
      endif;
      if fill_word & fill_bank = i then
        if !write_now[i] & !read_grant[i] & !write_buffer[i].valid then
          sram[i][fill_addr] := fill_tag;
        else
          if write_buffer[i].valid then
            error "write buffer overflow";
          endif;
          write_buffer[i].valid := true;
          write_buffer[i].address := fill_addr;
          write_buffer[i].tag := fill_tag;
        endif;
      endif;
    endfor;

    -- the ghost content of freed words is stale
    for i : bank_t do
      for a : address_t do
        if !isundefined(sram[i][a].slot) then
          p := a * 2 + i;
          if !owns(sram[i][a].slot, sram[i][a].index, p) then
            undefine sram[i][a];
          endif;
        endif;
      endfor;
    endfor;

    -- ========================================================================
    -- Probe room and streamer
    -- ========================================================================
    probe_room := QUEUE_DEPTH - queue_count >= ROOM_FREE;

    -- credit
    credit := credit + credit_out;
    rest := credit_out;
    for i : 0..NUM_SLOTS-1 do
      if i < fiber_count & rest > 0 then
        take := fibers[i].owed < rest ? fibers[i].owed : rest;
        fibers[i].owed := fibers[i].owed - take;
        rest := rest - take;
      endif;
    endfor;
    if rest > 0 then
      error "credit returned for words that were never sent";
    endif;
    while fiber_count > 0 & fibers[0].owed = 0 & fibers[0].closed do
      if fiber_count > 1 then
        fibers[0] := fibers[1];
      endif;
      fiber_count := fiber_count - 1;
      undefine fibers[fiber_count];
    endwhile;

    -- fill beat into the lane input register
    undefine fill_input;
    fill_input.valid := fill_op != 0;
    if fill_op = 2 then
      fibers[fiber_count].slot := fill_slot;
      fibers[fiber_count].owed := 0;
      fibers[fiber_count].closed := false;
      fibers[fiber_count].shrunk := false;
      fiber_count := fiber_count + 1;
      open := true;
      planned := fill_length;
      sent := 0;
    endif;
    if fill_op != 0 then
      top := fiber_count - 1;
      fill_input.slot := fibers[top].slot;
      fill_input.first := fill_op = 2;
      fill_input.last := sent + 1 = planned;
      credit := credit - 1;
      fibers[top].owed := fibers[top].owed + 1;
      sent := sent + 1;
      if fill_input.last then
        fibers[top].closed := true;
        open := false;
        undefine planned;
        undefine sent;
      endif;
    endif;

    -- probe beat into the lane input register
    undefine probe_input;
    probe_input.valid := probe_op;
    if probe_op then
      if !stream_pass then
        stream_pass := true;
        stream_slot := probe_slot;
        stream_shrink := probe_shrink;
        stream_expect := streamer_holds(probe_slot) | fill_op = 2;
      endif;
      stream_reach := probe_reach;
      probe_input.slot := probe_slot;
      probe_input.shrink := probe_shrink;
      probe_input.last := probe_last;
      probe_input.reach := probe_reach;
      probe_input.sequence := next_probe;
      probe_input.expect := stream_expect;
      next_probe := 1 - next_probe;
      if probe_last then
        if probe_shrink then
          for i : 0..NUM_SLOTS-1 do
            if i < fiber_count & fibers[i].slot = probe_slot then
              fibers[i].shrunk := true;
            endif;
          endfor;
        endif;
        stream_pass := false;
        undefine stream_slot;
        undefine stream_reach;
        undefine stream_shrink;
        undefine stream_expect;
      endif;
    endif;
  end;
  endalias;
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine fill_input;
  fill_input.valid := false;
  undefine probe_input;
  probe_input.valid := false;

  undefine write_buffer;
  for i : bank_t do
    write_buffer[i].valid := false;
  endfor;
  undefine sram;

  undefine table;
  for s : slot_t do
    table[s].state := ABSENT;
  endfor;
  undefine order;
  order_count := 0;
  head := 0;
  tail := 0;
  stored := 0;

  undefine queue;
  for i : 0..QUEUE_DEPTH-1 do
    queue[i].valid := false;
  endfor;
  queue_count := 0;
  probe_room := true;
  undefine beat;
  beat.valid := false;
  pass_active := false;
  undefine pass_slot;
  undefine pass_error;
  undefine beat_failed;
  undefine window_base;
  undefine window;
  window[0].loaded := false;
  window[1].loaded := false;
  next_result := 0;
  lane_credit := 0;

  credit := CAPACITY;
  undefine fibers;
  fiber_count := 0;
  open := false;
  undefine planned;
  undefine sent;
  stream_pass := false;
  undefine stream_slot;
  undefine stream_reach;
  undefine stream_shrink;
  undefine stream_expect;
  next_probe := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: a word is free or owned by exactly one live fiber"
  forall p : position_t do
    owner_count(p) = ((p + CAPACITY - head) % CAPACITY < stored ? 1 : 0)
  endforall;

invariant "ownership: the tail follows the stored words"
  tail = (head + stored) % CAPACITY;

invariant "credit: streamer credit plus words in flight and stored is the capacity"
  credit + (fill_input.valid ? 1 : 0) + lane_credit + stored
  = CAPACITY;

invariant "order: live fibers are listed in fill order"
  forall s : slot_t do
    (table[s].state != ABSENT)
      = (exists i : 0..NUM_SLOTS-1 do i < order_count & order[i] = s endexists)
  endforall;

function quiet() : boolean;
begin
  return !fill_input.valid & !probe_input.valid & queue_count = 0
         & !beat.valid & !stream_pass & !open & credit = CAPACITY;
end;

liveness "deadlock: every fiber can still retire and return its credit" quiet();
