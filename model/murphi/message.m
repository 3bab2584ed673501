-- Apurimac-L2 coherence, message level

const
  CORE_COUNT: 2;
  FABRIC: 2;
  DEPTH: 2;
  RESPONSE_DEPTH: 4;
  ENTRY_COUNT: 2;

  -- Set false to get the lookup rule as first planned, where only reads
  -- stall on a pending line. The model must then fail (design review R1).
  STALL_ALL_ON_PENDING: true;

  -- Set false to let an invalidation overtake read beats that were already
  -- buffered for its core at the store's lookup.
  INV_AFTER_OLDER_BEATS: true;

type
  PortId: 0..FABRIC;
  CoreId: 0..CORE_COUNT - 1;
  Tag: 0..DEPTH - 1;
  Value: 0..1;
  EntryId: 0..ENTRY_COUNT - 1;

  Kind: enum { READ, STORE };
  MessageKind: enum { BEAT, LAST, STORE_ACK };

  -- Ghost set of stores, named by writer port and tag
  StoreSet: array [PortId] of array [Tag] of boolean;

  Request: record
    kind: Kind;
    value: Value;
    tag: Tag;
  end;

  Message: record
    kind: MessageKind;
    tag: Tag;
    value: Value;
    missing: StoreSet;
  end;

  Invalidation: record
    entry: EntryId;
    wait: 0..RESPONSE_DEPTH;
  end;

  Entry: record
    valid: boolean;
    count: 0..CORE_COUNT;
    writer: PortId;
    tag: Tag;
  end;

  Copy: record
    valid: boolean;
    value: Value;
    missing: StoreSet;
  end;

var
  -- ports
  request_queue: array [PortId] of array [0..DEPTH - 1] of Request;
  request_count: array [PortId] of 0..DEPTH;
  issued: array [PortId] of array [Tag] of Kind;
  next_tag: array [PortId] of Tag;
  expect_tag: array [PortId] of Tag;
  outstanding: array [PortId] of 0..DEPTH;

  -- bank
  memory: Value;
  sharers: array [CoreId] of boolean;
  entries: array [EntryId] of Entry;

  -- channels back to the ports
  response_queue: array [PortId] of array [0..RESPONSE_DEPTH - 1] of Message;
  response_count: array [PortId] of 0..RESPONSE_DEPTH;
  inv_queue: array [CoreId] of array [0..ENTRY_COUNT - 1] of Invalidation;
  inv_count: array [CoreId] of 0..ENTRY_COUNT;
  ack_queue: array [CoreId] of array [0..ENTRY_COUNT - 1] of EntryId;
  ack_count: array [CoreId] of 0..ENTRY_COUNT;

  -- L1 of each core
  copy: array [CoreId] of Copy;
  fill: array [CoreId] of Copy;
  merge: array [CoreId] of Value;
  read_outstanding: array [CoreId] of boolean;

function next(tag: Tag): Tag;
begin
  if tag = DEPTH - 1 then
    return 0;
  end;
  return tag + 1;
end;

function empty_set(): StoreSet;
var
  result: StoreSet;
begin
  for p: PortId do
    for t: Tag do
      result[p][t] := false;
    end;
  end;
  return result;
end;

function beats_queued(p: PortId): 0..RESPONSE_DEPTH;
var
  total: 0..RESPONSE_DEPTH;
begin
  total := 0;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < response_count[p] & response_queue[p][i].kind != STORE_ACK then
      total := total + 1;
    end;
  end;
  return total;
end;

function stores_outstanding(c: CoreId): boolean;
begin
  return exists t: Tag do !isundefined(issued[c][t]) & issued[c][t] = STORE end;
end;

function pending_line(): boolean;
begin
  return exists e: EntryId do entries[e].valid end;
end;

function free_entry(): boolean;
begin
  return exists e: EntryId do !entries[e].valid end;
end;

procedure push_response(p: PortId; kind: MessageKind; tag: Tag; value: Value);
begin
  assert response_count[p] < RESPONSE_DEPTH "response queue overflow";
  undefine response_queue[p][response_count[p]];
  response_queue[p][response_count[p]].kind := kind;
  response_queue[p][response_count[p]].tag := tag;
  if kind = BEAT | (kind = LAST & p = FABRIC) then
    response_queue[p][response_count[p]].value := value;
  end;
  if kind = BEAT then
    response_queue[p][response_count[p]].missing := empty_set();
  end;
  response_count[p] := response_count[p] + 1;
end;

procedure retire(p: PortId);
begin
  undefine issued[p][expect_tag[p]];
  expect_tag[p] := next(expect_tag[p]);
  outstanding[p] := outstanding[p] - 1;
end;

procedure issue(p: PortId; kind: Kind; value: Value);
begin
  request_queue[p][request_count[p]].kind := kind;
  request_queue[p][request_count[p]].tag := next_tag[p];
  if kind = STORE then
    request_queue[p][request_count[p]].value := value;
  end;
  request_count[p] := request_count[p] + 1;
  issued[p][next_tag[p]] := kind;
  next_tag[p] := next(next_tag[p]);
  outstanding[p] := outstanding[p] + 1;
end;

procedure pop_request(p: PortId);
begin
  for i := 0 to DEPTH - 2 do
    request_queue[p][i] := request_queue[p][i + 1];
  end;
  undefine request_queue[p][DEPTH - 1];
  request_count[p] := request_count[p] - 1;
end;

procedure drop_copy(c: CoreId);
begin
  undefine copy[c];
  copy[c].valid := false;
end;

-- Ghost marking of stale copies
procedure mark_missing(writer: PortId; tag: Tag);
begin
  for c: CoreId do
    if c != writer then
      if copy[c].valid then
        copy[c].missing[writer][tag] := true;
      end;
      if fill[c].valid then
        fill[c].missing[writer][tag] := true;
      end;
      for i := 0 to RESPONSE_DEPTH - 1 do
        if i < response_count[c] & response_queue[c][i].kind = BEAT then
          response_queue[c][i].missing[writer][tag] := true;
        end;
      end;
    end;
  end;
end;

procedure clear_missing(writer: PortId; tag: Tag);
begin
  for c: CoreId do
    if copy[c].valid then
      copy[c].missing[writer][tag] := false;
    end;
    if fill[c].valid then
      fill[c].missing[writer][tag] := false;
    end;
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < response_count[c] & response_queue[c][i].kind = BEAT then
        response_queue[c][i].missing[writer][tag] := false;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  undefine request_queue;
  undefine issued;
  undefine response_queue;
  undefine inv_queue;
  undefine ack_queue;
  undefine merge;
  for p: PortId do
    request_count[p] := 0;
    next_tag[p] := 0;
    expect_tag[p] := 0;
    outstanding[p] := 0;
    response_count[p] := 0;
  end;
  memory := 0;
  for c: CoreId do
    sharers[c] := false;
    inv_count[c] := 0;
    ack_count[c] := 0;
    drop_copy(c);
    undefine fill[c];
    fill[c].valid := false;
    read_outstanding[c] := false;
  end;
  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
  end;
end;

-- Cores

ruleset c: CoreId do

  rule "core read"
    outstanding[c] < DEPTH & !copy[c].valid & !read_outstanding[c]
  ==>
  begin
    issue(c, READ, 0);
    read_outstanding[c] := true;
  end;

  ruleset v: Value do
    rule "core store"
      outstanding[c] < DEPTH
    ==>
    begin
      -- Write-through. A fill already under way carries data from before
      -- this store, so the store is merged into it when it lands.
      if copy[c].valid then
        copy[c].value := v;
      end;
      if read_outstanding[c] then
        merge[c] := v;
      end;
      issue(c, STORE, v);
    end;
  end;

  rule "core evict"
    copy[c].valid
  ==>
  begin
    drop_copy(c);
  end;

  rule "core takes invalidation"
    inv_count[c] > 0 & (!INV_AFTER_OLDER_BEATS | inv_queue[c][0].wait = 0)
  ==>
  begin
    assert !fill[c].valid "invalidation in the middle of a line read";
    drop_copy(c);
    ack_queue[c][ack_count[c]] := inv_queue[c][0].entry;
    ack_count[c] := ack_count[c] + 1;
    for i := 0 to ENTRY_COUNT - 2 do
      inv_queue[c][i] := inv_queue[c][i + 1];
    end;
    undefine inv_queue[c][ENTRY_COUNT - 1];
    inv_count[c] := inv_count[c] - 1;
  end;

end;

-- Fabric port

rule "fabric read"
  outstanding[FABRIC] < DEPTH
==>
begin
  issue(FABRIC, READ, 0);
end;

ruleset v: Value do
  rule "fabric write"
    outstanding[FABRIC] < DEPTH
  ==>
  begin
    issue(FABRIC, STORE, v);
  end;
end;

-- Bank lookup

ruleset p: PortId do
  rule "bank lookup"
    request_count[p] > 0
    & !(pending_line() & (STALL_ALL_ON_PENDING | request_queue[p][0].kind = READ))
    & !(request_queue[p][0].kind = STORE
        & exists c: CoreId do c != p & sharers[c] end
        & !free_entry())
  ==>
  var
    targets: 0..CORE_COUNT;
    slot: EntryId;
  begin
    alias head: request_queue[p][0] do

      -- line read
      if head.kind = READ then
        if p = FABRIC then
          push_response(p, LAST, head.tag, memory);
        else
          push_response(p, BEAT, head.tag, memory);
          push_response(p, LAST, head.tag, 0);
          sharers[p] := true;
        end;
      end;

      -- store
      if head.kind = STORE then
        memory := head.value;
        mark_missing(p, head.tag);
        targets := 0;
        for c: CoreId do
          if c != p & sharers[c] then
            targets := targets + 1;
          end;
        end;
        if targets = 0 then
          push_response(p, STORE_ACK, head.tag, 0);
        else
          for e: EntryId do
            if !entries[e].valid then
              slot := e;
            end;
          end;
          entries[slot].valid := true;
          entries[slot].count := targets;
          entries[slot].writer := p;
          entries[slot].tag := head.tag;
          for c: CoreId do
            if c != p & sharers[c] then
              inv_queue[c][inv_count[c]].entry := slot;
              inv_queue[c][inv_count[c]].wait := beats_queued(c);
              inv_count[c] := inv_count[c] + 1;
            end;
          end;
        end;
        for c: CoreId do
          sharers[c] := (c = p);
        end;
      end;

    end;
    pop_request(p);
  end;
end;

-- Acknowledges, always accepted

ruleset c: CoreId do
  rule "bank takes acknowledge"
    ack_count[c] > 0
  ==>
  var
    slot: EntryId;
  begin
    slot := ack_queue[c][0];
    assert entries[slot].valid & entries[slot].count > 0 "acknowledge of no pending invalidation";
    entries[slot].count := entries[slot].count - 1;
    if entries[slot].count = 0 then
      push_response(entries[slot].writer, STORE_ACK, entries[slot].tag, 0);
      undefine entries[slot];
      entries[slot].valid := false;
    end;
    for i := 0 to ENTRY_COUNT - 2 do
      if i + 1 < ack_count[c] then
        ack_queue[c][i] := ack_queue[c][i + 1];
      else
        undefine ack_queue[c][i];
      end;
    end;
    undefine ack_queue[c][ENTRY_COUNT - 1];
    ack_count[c] := ack_count[c] - 1;
  end;
end;

-- Responses

ruleset p: PortId do
  rule "port takes response"
    response_count[p] > 0
  ==>
  var
    message: Message;
  begin
    message := response_queue[p][0];
    for i := 0 to RESPONSE_DEPTH - 2 do
      response_queue[p][i] := response_queue[p][i + 1];
    end;
    undefine response_queue[p][RESPONSE_DEPTH - 1];
    response_count[p] := response_count[p] - 1;

    -- order
    assert message.tag = expect_tag[p] "response out of order";
    assert (issued[p][message.tag] = STORE) = (message.kind = STORE_ACK) "response of the wrong kind";

    -- R5 snapshot countdown
    if p != FABRIC & message.kind != STORE_ACK then
      for i := 0 to ENTRY_COUNT - 1 do
        if i < inv_count[p] & inv_queue[p][i].wait > 0 then
          inv_queue[p][i].wait := inv_queue[p][i].wait - 1;
        end;
      end;
    end;

    if message.kind = BEAT then
      assert !fill[p].valid "beat without a line read";
      fill[p].valid := true;
      fill[p].value := message.value;
      fill[p].missing := message.missing;
    end;

    if message.kind = LAST & p != FABRIC then
      assert fill[p].valid "last beat without a first";
      copy[p] := fill[p];
      if !isundefined(merge[p]) then
        copy[p].value := merge[p];
      end;
      undefine merge[p];
      undefine fill[p];
      fill[p].valid := false;
      read_outstanding[p] := false;
      retire(p);
    end;

    if message.kind = LAST & p = FABRIC then
      retire(p);
    end;

    -- Ownership is checked as the acknowledge reaches its writer.
    if message.kind = STORE_ACK then
      for c: CoreId do
        if c != p then
          assert !(copy[c].valid & copy[c].missing[p][message.tag])
            "ownership: acknowledged store missing from a valid copy";
          assert !(fill[c].valid & fill[c].missing[p][message.tag])
            "ownership: acknowledged store missing from a line being filled";
          for i := 0 to RESPONSE_DEPTH - 1 do
            if i < response_count[c] & response_queue[c][i].kind = BEAT then
              assert !response_queue[c][i].missing[p][message.tag]
                "ownership: acknowledged store missing from a queued beat";
            end;
          end;
        end;
      end;
      clear_missing(p, message.tag);
      retire(p);
    end;
  end;
end;

-- Checks

invariant "data: a copy that misses no store holds the bank's value"
  forall c: CoreId do
    (copy[c].valid
     & !stores_outstanding(c)
     & !exists p: PortId do exists t: Tag do copy[c].missing[p][t] end end)
    -> copy[c].value = memory
  end;

invariant "a line has at most one pending entry"
  STALL_ALL_ON_PENDING -> forall e: EntryId do forall f: EntryId do
    (e != f & entries[e].valid) -> !entries[f].valid
  end end;

liveness "every request can complete"
  forall p: PortId do request_count[p] = 0 & response_count[p] = 0 & outstanding[p] = 0 end
  & forall c: CoreId do inv_count[c] = 0 & ack_count[c] = 0 end
  & !pending_line();

-- Coverage of the collisions the checks depend on

cover "an access stalls on a pending line"
  pending_line() & exists p: PortId do request_count[p] > 0 end;

cover "a store waits for a slow core"
  pending_line() & exists c: CoreId do inv_count[c] > 0 & copy[c].valid end;

cover "an invalidation waits behind read beats"
  exists c: CoreId do inv_count[c] > 0 & inv_queue[c][0].wait > 0 end;

cover "a fabric write invalidates both cores"
  exists e: EntryId do entries[e].valid & entries[e].count = 2 end;

cover "a store is merged into an outstanding fill"
  exists c: CoreId do !isundefined(merge[c]) end;
