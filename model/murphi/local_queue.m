const
  DESTS: 3;
  SLOTS: 4;
  PHASES: 3;
  STAGING: 2;
  BUFFER: 2;
  FLITS: 6;

  -- 0 writes the held head back at every phase end
  WRITEBACK_RULE: 1;

  -- 0 leaves a refill of the current or upcoming destination to the table
  REFILL_BYPASS: 1;

  -- 0 reloads the head from the table when a phase repeats its destination
  CARRY_OVER: 1;

  -- 0 follows the link word read from the tail slot
  TAIL_BYPASS: 1;

  -- 1 gives a refill write the pointer table ahead of the write-back and head read
  REFILL_FIRST: 0;

  -- 1 fetches the upcoming destination's first flit into the shared second entry
  PREFETCH: 1;

  -- 1 lets a head fetch with room go ahead of an enqueue
  READ_FIRST: 1;

  -- 0 leaves a refill of the upcoming destination after its head read out of the table
  REFILL_NEXT_TABLE: 1;

  -- 1 lets the prefetch be dropped and the head read redone (entry rewritten, run stopped)
  DROP: 0;

  -- 0 leaves the next fetch pointer invalid after a prefetched tail
  NEXT_TAIL_BYPASS: 1;

type
  dest_t: scalarset(DESTS);
  slot_t: 0 .. SLOTS - 1;
  phase_t: 0 .. PHASES - 1;
  seq_t: 0 .. FLITS - 1;
  flit_count_t: 0 .. FLITS;
  queue_count_t: 0 .. SLOTS;

  flit_t: record
    dest: dest_t;
    seq: seq_t;
  end;

  entry_t: record
    slot: slot_t;
    flit: flit_t;
  end;

var
  -- staging fifo from the spine
  staging: array [0 .. STAGING - 1] of flit_t;
  staging_count: 0 .. STAGING;

  -- single-port memories
  data: array [slot_t] of flit_t;
  link: array [slot_t] of slot_t;
  head_table: array [dest_t] of slot_t;

  -- flops
  used: array [slot_t] of boolean;
  tail: array [dest_t] of slot_t;
  count: array [dest_t] of queue_count_t;

  -- phase table and sequencer
  phase_dest: array [phase_t] of dest_t;
  phase: phase_t;

  -- head registers
  head_read_done: boolean;
  prefetched_head: slot_t;
  prefetched_valid: boolean;
  next_held: boolean;
  next_entry: entry_t;
  read_pointer: slot_t;
  read_valid: boolean;
  buffer: array [0 .. BUFFER - 1] of entry_t;
  buffer_count: 0 .. BUFFER;
  writeback_pending: boolean;
  writeback_dest: dest_t;
  writeback_head: slot_t;

  -- scoreboard
  arrived: flit_count_t;
  next_arrival: array [dest_t] of flit_count_t;
  next_send: array [dest_t] of flit_count_t;

function current(): dest_t;
begin
  return phase_dest[phase];
end;

function upcoming(): dest_t;
begin
  return phase_dest[(phase + 1) % PHASES];
end;

function in_table(d: dest_t): boolean;
begin
  return exists p: phase_t do phase_dest[p] = d end;
end;

function free_slots(): 0 .. SLOTS;
var total: 0 .. SLOTS;
begin
  total := 0;
  for s: slot_t do
    if !used[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if !used[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

procedure pop_staging();
begin
  for i := 0 to STAGING - 2 do
    if i + 1 < staging_count then
      staging[i] := staging[i + 1];
    end;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER - 2 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure flush_buffer();
begin
  undefine buffer;
  buffer_count := 0;
end;

procedure clear_read_pointer();
begin
  undefine read_pointer;
  read_valid := false;
end;

-- one clk cycle
procedure clock(take: boolean; phase_end: boolean; prefetch: boolean; drop: boolean);
var read_done_before: boolean;
    can_enqueue: boolean;
    refill_table: boolean;
    table_refill: boolean;
    enqueue: boolean;
    d: dest_t;
    s: slot_t;
    before: queue_count_t;
    e: entry_t;
    f: flit_t;
    held_next: 0 .. 1;
    fetch_wanted: boolean;
    prefetch_wanted: boolean;
    port_taken: boolean;
begin
  -- the drop cover holds trivially in a run without drops
  cover "prefetch dropped" DROP = 0 | (drop & next_held);

  -- what the staging head needs
  read_done_before := head_read_done;
  can_enqueue := staging_count > 0 & free_slots() > 0;
  refill_table := false;
  if can_enqueue then
    d := staging[0].dest;
    before := count[d];
    refill_table := before = 0
      & (REFILL_BYPASS = 0
         | (d != current() & (REFILL_NEXT_TABLE = 1 | !(d = upcoming() & read_done_before))));
  end;

  -- pointer table port: write-back first, then the upcoming head read
  table_refill := false;
  if can_enqueue & refill_table & REFILL_FIRST = 1 then
    table_refill := true;
  elsif writeback_pending then
    if isundefined(writeback_head) then
      undefine head_table[writeback_dest];
    else
      head_table[writeback_dest] := writeback_head;
    end;
    writeback_pending := false;
    undefine writeback_dest;
    undefine writeback_head;
  elsif !head_read_done then
    if upcoming() = current() & CARRY_OVER = 1 then
      prefetched_valid := false;
    elsif count[upcoming()] > 0 then
      prefetched_head := head_table[upcoming()];
      prefetched_valid := true;
    else
      prefetched_valid := false;
    end;
    head_read_done := true;
  elsif can_enqueue & refill_table then
    table_refill := true;
  end;

  -- head fetches with room go ahead of an enqueue
  held_next := next_held ? 1 : 0;
  fetch_wanted := read_valid & buffer_count + held_next < BUFFER
    & count[current()] > buffer_count;
  prefetch_wanted := PREFETCH = 1 & prefetch & read_done_before & prefetched_valid
    & upcoming() != current() & !next_held & buffer_count < BUFFER & count[upcoming()] > 0;
  -- a prefetch ahead of a wanted current fetch stands for a budget covered by the held flits
  if prefetch_wanted then
    fetch_wanted := false;
  end;
  port_taken := READ_FIRST = 1 & (fetch_wanted | prefetch_wanted);

  enqueue := false;
  if can_enqueue & port_taken then
    cover "enqueue waits for a head fetch" true;
  end;
  if can_enqueue & !port_taken then
    if refill_table & !table_refill then
      cover "refill waits for the pointer table" true;
    else
      enqueue := true;
      s := lowest_free();
      data[s] := staging[0];
      used[s] := true;
      if before > 0 then
        link[tail[d]] := s;
      end;
      tail[d] := s;
      count[d] := before + 1;
      if refill_table then
        head_table[d] := s;
      end;

      -- keep the head registers coherent
      if d = current() & REFILL_BYPASS = 1 & before = 0 then
        cover "refill of the current destination" true;
        read_pointer := s;
        read_valid := true;
      end;
      if d = current() & TAIL_BYPASS = 1 & before > 0 & !read_valid then
        cover "enqueue behind a fetched tail" true;
        read_pointer := s;
        read_valid := true;
      end;
      if d = upcoming() & d != current() & REFILL_BYPASS = 1 & read_done_before & before = 0 then
        cover "refill of the upcoming destination after its head read" true;
        prefetched_head := s;
        prefetched_valid := true;
      end;
      if d = upcoming() & d != current() & NEXT_TAIL_BYPASS = 1 & read_done_before
         & before > 0 & next_held & !prefetched_valid then
        cover "enqueue behind a prefetched tail" true;
        prefetched_head := s;
        prefetched_valid := true;
      end;
      pop_staging();
    end;
  end;

  -- head fetch when the port is free, the current destination first
  if !enqueue & fetch_wanted then
    e.slot := read_pointer;
    e.flit := data[read_pointer];
    buffer[buffer_count] := e;
    buffer_count := buffer_count + 1;
    if TAIL_BYPASS = 1 & read_pointer = tail[current()] then
      clear_read_pointer();
    else
      read_pointer := link[read_pointer];
    end;
  elsif !enqueue & prefetch_wanted then
    cover "first flit of the upcoming destination prefetched" true;
    if buffer_count > 0 then
      cover "prefetch while the current head is held" true;
    end;
    e.slot := prefetched_head;
    e.flit := data[prefetched_head];
    next_entry := e;
    next_held := true;
    if TAIL_BYPASS = 1 & prefetched_head = tail[upcoming()] then
      cover "prefetch of the upcoming tail" true;
      undefine prefetched_head;
      prefetched_valid := false;
    else
      prefetched_head := link[prefetched_head];
    end;
  elsif enqueue & read_valid & buffer_count + held_next < BUFFER then
    cover "head fetch waits for an enqueue" true;
  end;

  -- admission takes the local head
  if take then
    e := buffer[0];
    f := e.flit;
    assert f.dest = current() "flit sent outside its destination's phase";
    assert f.seq = next_send[f.dest] "flit sent twice, skipped or out of host order";
    assert used[e.slot] "flit sent from a free slot";
    assert data[e.slot] = f "flit sent from a slot that was reused";
    next_send[f.dest] := next_send[f.dest] + 1;
    used[e.slot] := false;
    undefine data[e.slot];
    undefine link[e.slot];
    count[current()] := count[current()] - 1;
    pop_buffer();
    if count[current()] = 0 then
      undefine head_table[current()];
    end;
  end;

  -- phase end: write back the held head, then load the next one
  if phase_end then
    if count[current()] > 0 | WRITEBACK_RULE = 0 then
      writeback_pending := true;
      writeback_dest := current();
      if buffer_count > 0 then
        writeback_head := buffer[0].slot;
      elsif read_valid then
        writeback_head := read_pointer;
      else
        assert count[current()] = 0 "queue holds flits but its head is lost";
        undefine writeback_head;
      end;
    else
      cover "phase ends as its queue empties" true;
    end;

    if upcoming() = current() & CARRY_OVER = 1 then
      if count[current()] > 0 then
        cover "phase repeats its destination with flits queued" true;
      end;
    else
      flush_buffer();
      if next_held then
        cover "phase starts with its first flit held" true;
        buffer[0] := next_entry;
        buffer_count := 1;
      end;
      if prefetched_valid then
        read_pointer := prefetched_head;
        read_valid := true;
      else
        clear_read_pointer();
      end;
    end;
    phase := (phase + 1) % PHASES;
    undefine prefetched_head;
    prefetched_valid := false;
    next_held := false;
    undefine next_entry;
    head_read_done := false;
  elsif drop then
    undefine prefetched_head;
    prefetched_valid := false;
    next_held := false;
    undefine next_entry;
    head_read_done := false;
  end;
end;

procedure host_flit(d: dest_t);
var f: flit_t;
begin
  f.dest := d;
  f.seq := next_arrival[d];
  staging[staging_count] := f;
  staging_count := staging_count + 1;
  next_arrival[d] := next_arrival[d] + 1;
  arrived := arrived + 1;
end;

-- true head of a destination's queue, wherever it is held
function true_head(d: dest_t): slot_t;
begin
  if d = current() then
    if buffer_count > 0 then
      return buffer[0].slot;
    end;
    return read_pointer;
  end;
  if writeback_pending then
    if writeback_dest = d then
      return writeback_head;
    end;
  end;
  if d = upcoming() & head_read_done then
    if next_held then
      return next_entry.slot;
    end;
    return prefetched_head;
  end;
  return head_table[d];
end;

function head_known(d: dest_t): boolean;
begin
  if d = current() then
    return buffer_count > 0 | read_valid;
  end;
  if writeback_pending then
    if writeback_dest = d then
      return !isundefined(writeback_head);
    end;
  end;
  if d = upcoming() & head_read_done then
    return next_held | prefetched_valid;
  end;
  return !isundefined(head_table[d]);
end;

-- the prefetched flit and the pointer after it follow the upcoming queue
function next_consistent(): boolean;
var s: slot_t;
begin
  if !next_held then
    return true;
  end;
  if upcoming() = current() | !head_read_done | count[upcoming()] = 0 then
    return false;
  end;
  s := next_entry.slot;
  if next_entry.flit != data[s] then
    return false;
  end;
  if count[upcoming()] = 1 then
    return !prefetched_valid;
  end;
  return prefetched_valid & prefetched_head = link[s];
end;

-- walks every queue from its head and checks it against the free slots
function queues_consistent(): boolean;
var owned: array [slot_t] of boolean;
    s: slot_t;
begin
  for t: slot_t do
    owned[t] := false;
  end;
  for d: dest_t do
    if count[d] > 0 then
      if !head_known(d) then
        return false;
      end;
      s := true_head(d);
      for k := 0 to SLOTS - 1 do
        if k < count[d] then
          if owned[s] | !used[s] then
            return false;
          end;
          if data[s].dest != d | data[s].seq != next_send[d] + k then
            return false;
          end;
          owned[s] := true;
          if k + 1 < count[d] then
            if isundefined(link[s]) then
              return false;
            end;
            s := link[s];
          elsif s != tail[d] then
            return false;
          end;
        end;
      end;
    end;
  end;
  for t: slot_t do
    if used[t] != owned[t] then
      return false;
    end;
  end;
  return true;
end;

-- the fetched flits and the read pointer follow the current queue
function fetch_consistent(): boolean;
var s: slot_t;
begin
  if buffer_count > count[current()] then
    return false;
  end;
  if count[current()] = 0 then
    return !read_valid;
  end;
  if !head_known(current()) then
    return false;
  end;
  s := true_head(current());
  for k := 0 to BUFFER - 1 do
    if k < buffer_count then
      if buffer[k].slot != s | buffer[k].flit != data[s] then
        return false;
      end;
      if k + 1 < count[current()] then
        s := link[s];
      end;
    end;
  end;
  if buffer_count < count[current()] then
    return read_valid & read_pointer = s;
  end;
  return !read_valid;
end;

function queued(): 0 .. FLITS;
var total: 0 .. FLITS;
begin
  total := 0;
  for d: dest_t do
    total := total + count[d];
  end;
  return total;
end;

function sent(): 0 .. FLITS;
var total: 0 .. FLITS;
begin
  total := 0;
  for d: dest_t do
    total := total + next_send[d];
  end;
  return total;
end;

ruleset first: dest_t; second: dest_t; third: dest_t do
  startstate "phase table loaded"
  begin
    phase_dest[0] := first;
    phase_dest[1] := second;
    phase_dest[2] := third;
    phase := 0;
    undefine staging;
    staging_count := 0;
    undefine data;
    undefine link;
    undefine head_table;
    for s: slot_t do
      used[s] := false;
    end;
    undefine tail;
    for d: dest_t do
      count[d] := 0;
      next_arrival[d] := 0;
      next_send[d] := 0;
    end;
    head_read_done := false;
    undefine prefetched_head;
    prefetched_valid := false;
    next_held := false;
    undefine next_entry;
    clear_read_pointer();
    undefine buffer;
    buffer_count := 0;
    writeback_pending := false;
    undefine writeback_dest;
    undefine writeback_head;
    arrived := 0;
  end;
end;

-- a phase ends only after its write-back and head read, which its 8 cycles cover
ruleset take: boolean; phase_end: boolean; prefetch: boolean; drop: boolean do
  rule "clock"
    (!take | buffer_count > 0) & (!phase_end | (head_read_done & !writeback_pending))
    & (!drop | (DROP = 1 & head_read_done & !phase_end))
  ==>
  begin
    clock(take, phase_end, prefetch, drop);
  end;

  ruleset d: dest_t do
    rule "clock with a host flit"
      (!take | buffer_count > 0) & (!phase_end | (head_read_done & !writeback_pending))
      & (!drop | (DROP = 1 & head_read_done & !phase_end))
      & arrived < FLITS & staging_count < STAGING & in_table(d)
    ==>
    begin
      clock(take, phase_end, prefetch, drop);
      host_flit(d);
    end;
  end;
end;

invariant "free slots and queues never share a slot"
  queues_consistent();

invariant "fetched flits follow the current queue"
  fetch_consistent();

invariant "the prefetched flit follows the upcoming queue"
  next_consistent();

invariant "every host flit is staged, queued or sent once"
  staging_count + queued() + sent() = arrived;

liveness "every queued flit can still leave"
  staging_count = 0 & queued() = 0;
