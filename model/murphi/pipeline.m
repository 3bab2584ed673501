-- Apurimac-L2 bank pipeline, cycle level

const
  CORE_COUNT: 2;
  FABRIC: 2;
  LINE_COUNT: 2;
  WORD_COUNT: 2;
  ENTRY_COUNT: 2;
  BUFFER_COUNT: 2;
  WATCH_LINE: 0;
  WATCH_WORD: 0;
  ARRIVAL_COUNT: 11;

  -- Partial-store window (design review R2 and R4). Set false to let any
  -- access through in the cycle after a partial store's lookup.
  PARTIAL_WINDOW: true;

  -- Invalidation snapshot (design review R5). Set false to count only
  -- bursts whose beats have reached the buffer, not those still in the
  -- array and correct stages.
  SNAPSHOT_ALLOCATED: true;

  -- Set false to offer both buffers to the crossbar even when they hold
  -- two bursts for one port.
  SAME_PORT_OLDEST_FIRST: true;

type
  PortId: 0..FABRIC;
  CoreId: 0..CORE_COUNT - 1;
  LineId: 0..LINE_COUNT - 1;
  WordId: 0..WORD_COUNT - 1;
  EntryId: 0..ENTRY_COUNT - 1;
  BufferId: 0..BUFFER_COUNT - 1;
  Value: 0..3;
  ArrivalId: 0..ARRIVAL_COUNT;

  Operation: enum { READ, FULL_STORE, PARTIAL_STORE };

  Access: record
    valid: boolean;
    port: PortId;
    operation: Operation;
    line: LineId;
    word: WordId;
    value: Value;
  end;

  Entry: record
    valid: boolean;
    line: LineId;
    count: 0..CORE_COUNT;
    port: PortId;
    written: boolean;
  end;

  Buffer: record
    valid: boolean;
    port: PortId;
    line: LineId;
    word: WordId;
    issued: 0..WORD_COUNT;
    array_stage: boolean;
    correct_stage: boolean;
    ready: 0..WORD_COUNT;
    sent: 0..WORD_COUNT;
    draining: boolean;
    missing: array [EntryId] of boolean;
  end;

  PartialWrite: record
    valid: boolean;
    port: PortId;
    line: LineId;
    word: WordId;
    age: 0..2;
    has_entry: boolean;
    entry: EntryId;
    value: Value;
  end;

  Invalidation: record
    entry: EntryId;
    line: LineId;
    wait: array [BufferId] of boolean;
  end;

var
  -- bank queue head
  head: Access;

  -- lookup state
  sharers: array [LineId] of array [CoreId] of boolean;
  entries: array [EntryId] of Entry;

  -- array and response side
  buffers: array [BufferId] of Buffer;
  older: BufferId;
  partials: array [0..1] of PartialWrite;

  -- invalidation channels
  inv_queue: array [CoreId] of array [0..ENTRY_COUNT - 1] of Invalidation;
  inv_count: array [CoreId] of 0..ENTRY_COUNT;

  -- L1 copies with the entries whose stores they miss
  copy: array [CoreId] of array [LineId] of boolean;
  copy_missing: array [CoreId] of array [LineId] of array [EntryId] of boolean;

  -- watched word and its value in lookup order
  memory: Value;
  expected: Value;

  -- lookup decision for the next cycle, a function of the state above
  goes: boolean;

function watched(line: LineId; word: WordId): boolean;
begin
  return line = WATCH_LINE & word = WATCH_WORD;
end;

-- Lookup conditions, all on the state at the start of the cycle

function line_pending(line: LineId): boolean;
begin
  return exists e: EntryId do entries[e].valid & entries[e].line = line end;
end;

function free_entry(): boolean;
begin
  return exists e: EntryId do !entries[e].valid end;
end;

function free_buffer(): boolean;
begin
  return exists b: BufferId do !buffers[b].valid end;
end;

function write_now(): boolean;
begin
  return exists i: 0..1 do partials[i].valid & partials[i].age = 2 end;
end;

function write_next(): boolean;
begin
  return exists i: 0..1 do partials[i].valid & partials[i].age = 1 end;
end;

function same_word_partial(line: LineId; word: WordId): boolean;
begin
  return exists i: 0..1 do
    partials[i].valid & partials[i].line = line & partials[i].word = word
  end;
end;

function reading_line(): boolean;
begin
  return exists b: BufferId do buffers[b].valid & buffers[b].issued < WORD_COUNT end;
end;

function has_targets(access: Access): boolean;
begin
  return exists c: CoreId do sharers[access.line][c] & c != access.port end;
end;

function head_goes(): boolean;
begin
  if !head.valid then
    return false;
  end;
  if line_pending(head.line) | write_now() | reading_line() then
    return false;
  end;
  if PARTIAL_WINDOW then
    if same_word_partial(head.line, head.word) then
      return false;
    end;
    if head.operation = READ & write_next() then
      return false;
    end;
  end;
  if head.operation = READ & !free_buffer() then
    return false;
  end;
  if head.operation != READ & has_targets(head) & !free_entry() then
    return false;
  end;
  return true;
end;

function read_in_flight(c: CoreId; line: LineId): boolean;
begin
  return (head.valid & head.port = c & head.operation = READ & head.line = line)
    | exists b: BufferId do buffers[b].valid & buffers[b].port = c & buffers[b].line = line end;
end;

function inv_presented(c: CoreId): boolean;
begin
  return inv_count[c] > 0 & forall b: BufferId do !inv_queue[c][0].wait[b] end;
end;

function offered(b: BufferId): boolean;
begin
  if !buffers[b].valid | buffers[b].draining | buffers[b].ready = 0 then
    return false;
  end;
  if SAME_PORT_OLDEST_FIRST then
    return !exists o: BufferId do
      o != b & buffers[o].valid & buffers[o].port = buffers[b].port & older = o
    end;
  end;
  return true;
end;

function any_valid_buffers(): 0..BUFFER_COUNT;
var
  total: 0..BUFFER_COUNT;
begin
  total := 0;
  for b: BufferId do
    if buffers[b].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Arrivals. Line 0 holds the watched word and takes every kind of access
-- from core 0. Core 1 and the fabric take a subset, because the bank
-- treats every port alike and each extra kind multiplies the states.

function arrival_access(arrival: ArrivalId): Access;
var
  result: Access;
begin
  undefine result;
  result.valid := arrival != 0;
  if arrival = 0 then
    return result;
  end;
  result.line := 0;
  result.word := 0;
  switch arrival
    case 1, 2, 3, 4, 5, 6: result.port := 0;
    case 7, 8, 9, 10: result.port := 1;
    else result.port := FABRIC;
  end;
  switch arrival
    case 1, 7: result.operation := READ;
    case 2, 8: result.operation := READ; result.line := 1;
    case 3, 9: result.operation := FULL_STORE; result.value := 2;
    case 4: result.operation := FULL_STORE; result.word := 1;
    case 5, 10, 11: result.operation := FULL_STORE; result.line := 1;
    else result.operation := PARTIAL_STORE;
  end;
  return result;
end;

function arrival_allowed(arrival: ArrivalId): boolean;
var
  port: PortId;
  line: LineId;
begin
  if arrival = 0 then
    return true;
  end;
  if head.valid & !goes then
    return false;
  end;
  switch arrival
    case 1, 2, 7, 8:
      port := 0;
      if arrival >= 7 then
        port := 1;
      end;
      line := 0;
      if arrival = 2 | arrival = 8 then
        line := 1;
      end;
      return !copy[port][line] & !read_in_flight(port, line);
  end;
  return true;
end;

function queued(entry: EntryId): 0..CORE_COUNT * ENTRY_COUNT;
var
  total: 0..CORE_COUNT * ENTRY_COUNT;
begin
  total := 0;
  for c: CoreId do
    for i := 0 to ENTRY_COUNT - 1 do
      if i < inv_count[c] & inv_queue[c][i].entry = entry then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Ownership at a store acknowledge

procedure acknowledge(writer: PortId; line: LineId; has_entry: boolean; entry: EntryId);
begin
  for c: CoreId do
    if c != writer then
      if has_entry then
        assert !(copy[c][line] & copy_missing[c][line][entry])
          "ownership: store acknowledged while a copy misses it";
        for b: BufferId do
          assert !(buffers[b].valid & buffers[b].port = c & buffers[b].missing[entry])
            "ownership: store acknowledged while a burst misses it";
        end;
      else
        assert !copy[c][line] "ownership: store without entry left a copy";
        assert !exists b: BufferId do
          buffers[b].valid & buffers[b].port = c & buffers[b].line = line
        end "ownership: store without entry left a burst";
      end;
    end;
  end;
  if has_entry then
    for c: CoreId do
      for l: LineId do
        if copy[c][l] then
          copy_missing[c][l][entry] := false;
        end;
      end;
    end;
    for b: BufferId do
      if buffers[b].valid then
        buffers[b].missing[entry] := false;
      end;
    end;
  end;
end;

procedure free_buffer_slot(b: BufferId);
begin
  undefine buffers[b];
  buffers[b].valid := false;
end;

-- Reset

startstate "reset"
begin
  undefine head;
  head.valid := false;
  undefine inv_queue;
  undefine copy_missing;
  undefine older;
  for l: LineId do
    for c: CoreId do
      sharers[l][c] := false;
      copy[c][l] := false;
    end;
  end;
  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for b: BufferId do
    free_buffer_slot(b);
  end;
  for i: 0..1 do
    undefine partials[i];
    partials[i].valid := false;
  end;
  for c: CoreId do
    inv_count[c] := 0;
  end;
  memory := 0;
  expected := 0;
  goes := head_goes();
end;

-- One clock cycle of the bank. The environment picks an arrival at the
-- queue head, whether each core takes its presented invalidation, and at
-- most one offered burst for the crossbar to start. A core acknowledges in
-- the cycle it takes an invalidation. One that acknowledges late is covered
-- by one that holds inv_ready low for as long.

ruleset grant0: boolean; grant1: boolean; take0: boolean; take1: boolean;
        arrival: ArrivalId do
rule "cycle"
  (!take0 | inv_presented(0))
  & (!take1 | inv_presented(1))
  & (!grant0 | offered(0))
  & (!grant1 | offered(1))
  & !(grant0 & grant1)
  & arrival_allowed(arrival)
==>
var
  going: boolean;
  slot: EntryId;
  target: BufferId;
  decrement: array [EntryId] of 0..CORE_COUNT;
  take: boolean;
  grant: boolean;
  taken: Invalidation;
  writing: boolean;
  index: 0..1;
begin
  going := goes;
  for e: EntryId do
    decrement[e] := 0;
  end;

  -- lookup
  if going then
    alias access: head do

      if access.operation = READ then
        target := 0;
        if buffers[0].valid then
          target := 1;
        end;
        if any_valid_buffers() = 1 then
          older := 1 - target;
        end;
        buffers[target].valid := true;
        buffers[target].port := access.port;
        buffers[target].line := access.line;
        if access.line = WATCH_LINE then
          buffers[target].word := access.word;
        end;
        buffers[target].issued := 0;
        buffers[target].array_stage := false;
        buffers[target].correct_stage := false;
        buffers[target].ready := 0;
        buffers[target].sent := 0;
        buffers[target].draining := false;
        for e: EntryId do
          buffers[target].missing[e] := false;
        end;
        sharers[access.line][access.port] := true;
      end;

      if access.operation != READ then
        if has_targets(access) then
          for e: EntryId do
            if !entries[e].valid then
              slot := e;
            end;
          end;
          entries[slot].valid := true;
          entries[slot].line := access.line;
          entries[slot].count := 0;
          entries[slot].port := access.port;
          entries[slot].written := access.operation = FULL_STORE;
          for c: CoreId do
            if sharers[access.line][c] & c != access.port then
              entries[slot].count := entries[slot].count + 1;
              inv_queue[c][inv_count[c]].entry := slot;
              inv_queue[c][inv_count[c]].line := access.line;
              for b: BufferId do
                inv_queue[c][inv_count[c]].wait[b] :=
                  buffers[b].valid & buffers[b].port = c & buffers[b].sent < WORD_COUNT
                  & (SNAPSHOT_ALLOCATED | buffers[b].ready > 0 | buffers[b].sent > 0);
              end;
              inv_count[c] := inv_count[c] + 1;
              if copy[c][access.line] then
                copy_missing[c][access.line][slot] := true;
              end;
              for b: BufferId do
                if buffers[b].valid & buffers[b].port = c & buffers[b].line = access.line then
                  buffers[b].missing[slot] := true;
                end;
              end;
            end;
          end;
        end;

        -- store data
        if access.operation = FULL_STORE then
          if watched(access.line, access.word) then
            expected := access.value;
            memory := access.value;
          end;
          if !has_targets(access) then
            acknowledge(access.port, access.line, false, 0);
          end;
        else
          index := 0;
          if partials[0].valid then
            index := 1;
          end;
          partials[index].valid := true;
          partials[index].port := access.port;
          partials[index].line := access.line;
          partials[index].word := access.word;
          partials[index].age := 0;
          partials[index].has_entry := has_targets(access);
          if has_targets(access) then
            partials[index].entry := slot;
          end;
          if watched(access.line, access.word) then
            assert memory = expected "data: partial store read an old word";
            partials[index].value := (memory / 2) * 2 + 1;
            expected := (expected / 2) * 2 + 1;
          end;
        end;

        for c: CoreId do
          sharers[access.line][c] := (c = access.port);
        end;
      end;

    end;
  end;

  -- response buffers drain
  for b: BufferId do
    if b = 0 then grant := grant0; else grant := grant1; end;
    if grant then
      buffers[b].draining := true;
    end;
    if buffers[b].valid & buffers[b].draining then
      assert buffers[b].ready > 0 "burst beats not consecutive";
      buffers[b].ready := buffers[b].ready - 1;
      buffers[b].sent := buffers[b].sent + 1;
    end;
  end;

  -- invalidations
  for c: CoreId do
    if c = 0 then take := take0; else take := take1; end;
    if take then
      taken := inv_queue[c][0];
      assert !exists b: BufferId do
        buffers[b].valid & buffers[b].port = c & buffers[b].line = taken.line & buffers[b].sent > 0
      end "invalidation in the middle of a line read";
      copy[c][taken.line] := false;
      undefine copy_missing[c][taken.line];
      for i := 0 to ENTRY_COUNT - 1 do
        if i + 1 < inv_count[c] then
          inv_queue[c][i] := inv_queue[c][i + 1];
        else
          undefine inv_queue[c][i];
        end;
      end;
      inv_count[c] := inv_count[c] - 1;
      decrement[taken.entry] := decrement[taken.entry] + 1;
    end;
  end;

  -- array and correct stages
  for b: BufferId do
    if buffers[b].valid then
      if buffers[b].correct_stage then
        buffers[b].ready := buffers[b].ready + 1;
      end;
      buffers[b].correct_stage := buffers[b].array_stage;
      buffers[b].array_stage := false;
    end;
  end;

  -- macro port
  writing := false;
  for i: 0..1 do
    if partials[i].valid & partials[i].age = 2 then
      writing := true;
      if watched(partials[i].line, partials[i].word) then
        memory := partials[i].value;
      end;
      if partials[i].has_entry then
        entries[partials[i].entry].written := true;
      else
        acknowledge(partials[i].port, partials[i].line, false, 0);
      end;
      undefine partials[i];
      partials[i].valid := false;
    end;
  end;
  if !writing then
    for b: BufferId do
      if buffers[b].valid & buffers[b].issued < WORD_COUNT then
        if buffers[b].line = WATCH_LINE then
          if buffers[b].word = WATCH_WORD then
            assert memory = expected "data: read returned an old word";
          end;
          buffers[b].word := (buffers[b].word + 1) % WORD_COUNT;
        end;
        buffers[b].issued := buffers[b].issued + 1;
        buffers[b].array_stage := true;
        if buffers[b].issued = WORD_COUNT then
          undefine buffers[b].word;
        end;
      end;
    end;
  end;
  for i: 0..1 do
    if partials[i].valid then
      partials[i].age := partials[i].age + 1;
    end;
  end;

  -- acknowledges
  for e: EntryId do
    if decrement[e] > 0 then
      assert entries[e].valid & entries[e].count >= decrement[e] "acknowledge of no pending invalidation";
      entries[e].count := entries[e].count - decrement[e];
    end;
  end;
  for e: EntryId do
    if entries[e].valid & entries[e].written & entries[e].count = 0 then
      acknowledge(entries[e].port, entries[e].line, true, e);
      undefine entries[e];
      entries[e].valid := false;
    end;
  end;

  -- finished bursts
  for b: BufferId do
    if buffers[b].valid & buffers[b].sent = WORD_COUNT then
      copy[buffers[b].port][buffers[b].line] := true;
      copy_missing[buffers[b].port][buffers[b].line] := buffers[b].missing;
      for c: CoreId do
        for i := 0 to ENTRY_COUNT - 1 do
          if i < inv_count[c] then
            inv_queue[c][i].wait[b] := false;
          end;
        end;
      end;
      free_buffer_slot(b);
    end;
  end;
  if any_valid_buffers() < 2 | buffers[0].port != buffers[1].port then
    undefine older;
  end;

  -- queue head
  if going then
    undefine head;
    head.valid := false;
  end;
  if arrival != 0 then
    head := arrival_access(arrival);
  end;
  goes := head_goes();
end;
end;

-- Checks

invariant "data: the watched word holds the last store in lookup order"
  !exists i: 0..1 do partials[i].valid & watched(partials[i].line, partials[i].word) end
  -> memory = expected;

invariant "a line has at most one pending entry"
  forall e: EntryId do forall f: EntryId do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].line != entries[f].line
  end end;

invariant "order: bursts of one port leave oldest first and never interleave"
  forall b: BufferId do forall o: BufferId do
    (b != o & buffers[b].valid & buffers[o].valid & buffers[b].port = buffers[o].port)
    -> !(buffers[b].draining & (buffers[o].draining | older = o))
  end end;

invariant "progress: a pending count equals the invalidations still queued for it"
  forall e: EntryId do
    entries[e].valid -> entries[e].count = queued(e)
  end;

invariant "progress: an invalidation waits only on bursts for its own core"
  forall c: CoreId do forall i: 0..ENTRY_COUNT - 1 do forall b: BufferId do
    (i < inv_count[c] & inv_queue[c][i].wait[b]) -> (buffers[b].valid & buffers[b].port = c)
  end end end;

-- Coverage of the collisions the checks depend on

-- A full table needs more lines than entries, so this one is vacuous in the
-- two-entry run and is hit in the one-entry run.
cover "store waits for a free entry"
  LINE_COUNT <= ENTRY_COUNT
  | head.valid & head.operation != READ & has_targets(head) & !free_entry() & !line_pending(head.line);

cover "line read held by a partial store's window"
  head.valid & head.operation = READ & write_next() & !write_now() & !reading_line()
  & !line_pending(head.line);

cover "same-word store held by a partial store's window"
  head.valid & head.operation != READ & same_word_partial(head.line, head.word) & !write_now();

cover "other-word store beside a partial store"
  head.valid & goes & write_next() & !same_word_partial(head.line, head.word);

cover "invalidation waits for a burst that has not started"
  exists c: CoreId do exists b: BufferId do
    inv_count[c] > 0 & inv_queue[c][0].wait[b] & buffers[b].sent = 0
  end end;

cover "both cores offered an invalidation of one entry"
  inv_presented(0) & inv_presented(1) & inv_queue[0][0].entry = inv_queue[1][0].entry;

cover "partial store with invalidations pending"
  exists i: 0..1 do partials[i].valid & partials[i].has_entry end;

cover "two bursts of one port buffered"
  buffers[0].valid & buffers[1].valid & buffers[0].port = buffers[1].port;
