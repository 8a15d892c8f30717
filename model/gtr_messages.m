-- Coesite-GTR parking, fill and migration messages

const
  PAGE_COUNT: 2;
  PARK_DEPTH: 2;
  VERSION_COUNT: 3;

type
  page_t: scalarset(PAGE_COUNT);
  way_t: 0..1;
  version_t: 0..VERSION_COUNT-1;
  park_index_t: 0..PARK_DEPTH-1;
  park_count_t: 0..PARK_DEPTH;
  generation_t: 0..1;

  mark_t: enum { PLAIN, FIRST, LATER };
  fill_state_t: enum { FILL_FREE, FILL_WAIT, FILL_HELD, FILL_WRITTEN };
  slot_state_t: enum { SLOT_FREE, SLOT_FETCH, SLOT_STARTED, SLOT_COMMITTED, SLOT_ABORTED };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_FRAMED, ENGINE_START, ENGINE_COPY, ENGINE_ABORT };

  descriptor_t: record
    page: page_t;
    version: version_t;
  end;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    data: descriptor_t;
  end;

  parked_t: record
    page: page_t;
    mark: mark_t;
  end;

  fill_entry_t: record
    state: fill_state_t;
    page: page_t;
    data: descriptor_t;
    unsent: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    frame_valid: boolean;
    page: page_t;
    has_data: boolean;
    data: descriptor_t;
    needs_fill: boolean;
    cache_write: boolean;
  end;

  writeback_t: record
    valid: boolean;
    page: page_t;
    version: version_t;
    unsent: boolean;
  end;

  packet_t: record
    valid: boolean;
    page: page_t;
    version: version_t;
  end;

  engine_t: record
    state: engine_state_t;
    page: page_t;
    lost: boolean;
  end;

var
  -- block
  ready: boolean;
  ways: array [way_t] of way_entry_t;
  lru: way_t;
  park: array [park_index_t] of parked_t;
  park_count: park_count_t;
  needs_fill: array [page_t] of boolean;
  fill: fill_entry_t;
  slot: slot_entry_t;
  writeback: writeback_t;
  generation: generation_t;

  -- NoC fabric and memory, one place per kind and generation
  net_fill_request: array [generation_t] of packet_t;
  net_fill_data: array [generation_t] of packet_t;
  net_writeback: array [generation_t] of packet_t;
  net_writeback_ack: array [generation_t] of packet_t;
  memory: array [page_t] of version_t;

  -- migration engine
  engine: engine_t;

  -- reference state for the properties
  truth: array [page_t] of version_t;
  copying: array [page_t] of boolean;
  tracked_active: boolean;
  tracked_page: page_t;
  draining: boolean;

-- Page lookups

function cached(p: page_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].page = p endexists;
end;

function slot_matches(p: page_t): boolean;
begin
  return slot.state != SLOT_FREE & slot.page = p;
end;

function fill_matches(p: page_t): boolean;
begin
  return fill.state != FILL_FREE & fill.page = p;
end;

function has_parked(p: page_t): boolean;
begin
  return exists i: park_index_t do i < park_count & park[i].page = p endexists;
end;

-- a page is blocked while its slot is not committed or aborted, or its fill has no data
function page_blocked(p: page_t): boolean;
begin
  if slot_matches(p) then
    return slot.state = SLOT_FETCH | slot.state = SLOT_STARTED;
  end;
  if fill_matches(p) then
    return fill.state = FILL_WAIT;
  end;
  return false;
end;

function table_supplies(p: page_t): boolean;
begin
  if slot_matches(p) then
    return slot.state = SLOT_COMMITTED | slot.state = SLOT_ABORTED;
  end;
  return fill_matches(p) & fill.state != FILL_WAIT;
end;

function table_descriptor(p: page_t): descriptor_t;
begin
  if slot_matches(p) then
    return slot.data;
  end;
  return fill.data;
end;

function cached_descriptor(p: page_t): descriptor_t;
var d: descriptor_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].page = p then
      d := ways[w].data;
    end;
  end;
  return d;
end;

function network_idle(): boolean;
begin
  return !writeback.valid
       & !net_fill_request[generation].valid
       & !net_fill_data[generation].valid;
end;

function old_requests_in_flight(): boolean;
begin
  return net_fill_request[1 - generation].valid | net_writeback[1 - generation].valid;
end;

-- Request departure and its checks

procedure clear_marks();
begin
  for i: park_index_t do
    if i < park_count then
      park[i].mark := PLAIN;
    end;
  end;
  tracked_active := false;
  undefine tracked_page;
end;

procedure leave(p: page_t; mark: mark_t; d: descriptor_t);
begin
  assert d.page = p "request leaves with another page's descriptor";
  assert d.version = truth[p] "request leaves with a descriptor not in force";
  assert !copying[p] "request reaches the old frame while the page is copied";
  assert !(mark = LATER & tracked_active) "request passes an older request to its page";
  if mark = FIRST then
    clear_marks();
  end;
end;

procedure park_request(p: page_t; mark: mark_t);
begin
  assert park_count < PARK_DEPTH "parking buffer overflow";
  park[park_count].page := p;
  park[park_count].mark := mark;
  park_count := park_count + 1;
end;

procedure remove_parked(i: park_index_t);
begin
  for j: park_index_t do
    if j >= i & j + 1 < park_count then
      park[j] := park[j + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park[park_count];
end;

procedure allocate_fill(p: page_t);
begin
  fill.state := FILL_WAIT;
  fill.page := p;
  fill.unsent := true;
  needs_fill[p] := false;
  if slot_matches(p) then
    slot.needs_fill := false;
  end;
end;

procedure free_fill();
var waiting: boolean;
begin
  undefine fill;
  fill.state := FILL_FREE;

  -- hand the entry to the slot first, then to a parked page
  if slot.state = SLOT_FETCH & slot.needs_fill then
    allocate_fill(slot.page);
  else
    waiting := false;
    for p: page_t do
      if needs_fill[p] & !waiting then
        waiting := true;
        allocate_fill(p);
      end;
    end;
  end;
end;

procedure free_slot();
var frame_valid: boolean;
begin
  frame_valid := slot.frame_valid;
  undefine slot;
  slot.state := SLOT_FREE;
  slot.frame_valid := frame_valid;
end;

procedure core_reset();
begin
  ready := false;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lru := 0;
  undefine park;
  park_count := 0;
  for p: page_t do
    needs_fill[p] := false;
  end;
  undefine fill;
  fill.state := FILL_FREE;
  undefine slot;
  slot.state := SLOT_FREE;
  slot.frame_valid := false;
  tracked_active := false;
  undefine tracked_page;

  -- a started migration is forgotten, and the engine's done will be ignored
  if engine.state = ENGINE_COPY | engine.state = ENGINE_ABORT then
    engine.lost := true;
    copying[engine.page] := false;
  end;
end;

startstate
begin
  ready := true;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lru := 0;
  undefine park;
  park_count := 0;
  for p: page_t do
    needs_fill[p] := false;
    memory[p] := 0;
    truth[p] := 0;
    copying[p] := false;
  end;
  undefine fill;
  fill.state := FILL_FREE;
  undefine slot;
  slot.state := SLOT_FREE;
  slot.frame_valid := false;
  undefine writeback;
  writeback.valid := false;
  generation := 0;
  for g: generation_t do
    undefine net_fill_request[g];
    net_fill_request[g].valid := false;
    undefine net_fill_data[g];
    net_fill_data[g].valid := false;
    undefine net_writeback[g];
    net_writeback[g].valid := false;
    undefine net_writeback_ack[g];
    net_writeback_ack[g].valid := false;
  end;
  undefine engine;
  engine.state := ENGINE_IDLE;
  engine.lost := false;
  tracked_active := false;
  undefine tracked_page;
  draining := false;
end;

-- M2S request and its decision

ruleset p: page_t; track: boolean do
  rule "m2s request"
    !draining & ready & park_count < PARK_DEPTH & (track -> !tracked_active)
  ==>
  var mark: mark_t;
  begin
    mark := PLAIN;
    if track then
      tracked_active := true;
      tracked_page := p;
      mark := FIRST;
    elsif tracked_active then
      if tracked_page = p then
        mark := LATER;
      end;
    end;

    if page_blocked(p) | has_parked(p) then
      park_request(p, mark);
    elsif table_supplies(p) then
      leave(p, mark, table_descriptor(p));
    elsif cached(p) then
      for w: way_t do
        if ways[w].valid & ways[w].page = p then
          lru := 1 - w;
        end;
      end;
      leave(p, mark, cached_descriptor(p));
    else
      park_request(p, mark);
      if fill.state = FILL_FREE then
        allocate_fill(p);
      else
        needs_fill[p] := true;
      end;
    end;
  end;
end;

-- Release of parked requests, oldest first within a page

ruleset i: park_index_t do
  rule "release"
    i < park_count
    & !page_blocked(park[i].page)
    & table_supplies(park[i].page)
    & !(exists j: park_index_t do j < i & park[j].page = park[i].page endexists)
  ==>
  var p: page_t;
  var mark: mark_t;
  begin
    p := park[i].page;
    mark := park[i].mark;
    remove_parked(i);
    leave(p, mark, table_descriptor(p));
  end;
end;

-- Fill: request, cache write, retirement

rule "send fill request"
  fill.state = FILL_WAIT & fill.unsent
==>
begin
  assert !net_fill_request[generation].valid "second fill request in flight";
  net_fill_request[generation].valid := true;
  net_fill_request[generation].page := fill.page;
  fill.unsent := false;
end;

rule "write filled descriptor"
  fill.state = FILL_HELD
==>
var victim: way_t;
begin
  victim := lru;
  if ways[1 - lru].valid & ways[1 - lru].page = fill.page then
    victim := 1 - lru;
  elsif ways[lru].valid & ways[lru].page = fill.page then
    victim := lru;
  elsif ways[lru].valid & slot_matches(ways[lru].page) then
    victim := 1 - lru;
  end;
  assert !(ways[victim].valid & slot_matches(ways[victim].page) & ways[victim].page != fill.page)
    "fill evicts a page that holds the migration slot";
  ways[victim].valid := true;
  ways[victim].page := fill.page;
  ways[victim].data := fill.data;
  lru := 1 - victim;
  fill.state := FILL_WRITTEN;
end;

rule "free fill entry"
  fill.state = FILL_WRITTEN
  & (!has_parked(fill.page) | (slot_matches(fill.page) & slot.has_data))
==>
begin
  free_fill();
end;

-- Migration commands

rule "FRAME"
  !draining & engine.state = ENGINE_IDLE & ready & slot.state = SLOT_FREE
==>
begin
  slot.frame_valid := true;
  engine.state := ENGINE_FRAMED;
end;

ruleset p: page_t do
  rule "START offered"
    engine.state = ENGINE_FRAMED
  ==>
  begin
    engine.state := ENGINE_START;
    engine.page := p;
  end;
end;

rule "START allocates slot"
  engine.state = ENGINE_START & ready & slot.state = SLOT_FREE & slot.frame_valid
==>
var p: page_t;
begin
  p := engine.page;
  slot.state := SLOT_FETCH;
  slot.frame_valid := false;
  slot.page := p;
  slot.has_data := false;
  slot.needs_fill := false;
  slot.cache_write := false;

  -- fetch from the page's fill entry, the cache or a new fill
  if fill_matches(p) & fill.state != FILL_WAIT then
    slot.has_data := true;
    slot.data := fill.data;
  elsif cached(p) then
    slot.has_data := true;
    slot.data := cached_descriptor(p);
  elsif !fill_matches(p) then
    if fill.state = FILL_FREE then
      allocate_fill(p);
    else
      slot.needs_fill := true;
    end;
  end;
end;

-- a START whose FRAME was lost in a core reset is completed and ignored
rule "START without FRAME"
  engine.state = ENGINE_START & ready & slot.state = SLOT_FREE & !slot.frame_valid
==>
begin
  engine.state := ENGINE_COPY;
  engine.lost := true;
end;

rule "START completes"
  engine.state = ENGINE_START & slot.state = SLOT_FETCH & slot.has_data
==>
begin
  assert slot.page = engine.page "START completes for another page";
  assert slot.data.version = truth[slot.page] "slot fetched a stale descriptor";
  slot.state := SLOT_STARTED;
  engine.state := ENGINE_COPY;
  copying[slot.page] := true;
end;

rule "done"
  engine.state = ENGINE_COPY
==>
var p: page_t;
begin
  p := engine.page;
  if ready & slot.state = SLOT_STARTED & slot.page = p & !engine.lost then
    truth[p] := (truth[p] + 1) % VERSION_COUNT;
    copying[p] := false;
    slot.state := SLOT_COMMITTED;
    slot.data.version := truth[p];
    slot.cache_write := true;
    if fill_matches(p) & fill.state != FILL_WAIT then
      fill.data.version := truth[p];
    end;
    assert !writeback.valid "write-back queue has no room for the commit";
    writeback.valid := true;
    writeback.page := p;
    writeback.version := truth[p];
    writeback.unsent := true;
  else
    assert engine.lost "done for a migration that the block never lost";
  end;
  engine.state := ENGINE_IDLE;
  engine.lost := false;
  undefine engine.page;
end;

rule "ABORT offered"
  engine.state = ENGINE_COPY
==>
begin
  engine.state := ENGINE_ABORT;
end;

rule "ABORT"
  engine.state = ENGINE_ABORT & ready
==>
var p: page_t;
begin
  p := engine.page;
  if slot.state = SLOT_STARTED & slot.page = p & !engine.lost then
    copying[p] := false;
    slot.state := SLOT_ABORTED;
  else
    assert engine.lost "ABORT for a migration that the block never lost";
  end;
  engine.state := ENGINE_IDLE;
  engine.lost := false;
  undefine engine.page;
end;

rule "commit writes cache"
  slot.state = SLOT_COMMITTED & slot.cache_write & cached(slot.page)
==>
begin
  for w: way_t do
    if ways[w].valid & ways[w].page = slot.page then
      ways[w].data := slot.data;
    end;
  end;
  slot.cache_write := false;
end;

rule "free slot"
  ((slot.state = SLOT_COMMITTED & !slot.cache_write & !(writeback.valid & writeback.page = slot.page))
   | slot.state = SLOT_ABORTED)
  & !has_parked(slot.page)
==>
begin
  free_slot();
end;

-- Write-back

rule "send write-back"
  writeback.valid & writeback.unsent
==>
begin
  assert !net_writeback[generation].valid "second write-back in flight";
  net_writeback[generation].valid := true;
  net_writeback[generation].page := writeback.page;
  net_writeback[generation].version := writeback.version;
  writeback.unsent := false;
end;

-- Memory side

ruleset g: generation_t do
  rule "memory answers fill"
    net_fill_request[g].valid & (g = generation -> !old_requests_in_flight())
  ==>
  begin
    assert !net_fill_data[g].valid "second fill answer in flight";
    net_fill_data[g].valid := true;
    net_fill_data[g].page := net_fill_request[g].page;
    net_fill_data[g].version := memory[net_fill_request[g].page];
    undefine net_fill_request[g];
    net_fill_request[g].valid := false;
  end;

  rule "memory takes write-back"
    net_writeback[g].valid & (g = generation -> !old_requests_in_flight())
  ==>
  begin
    assert !net_writeback_ack[g].valid "second write-back acknowledgement in flight";
    memory[net_writeback[g].page] := net_writeback[g].version;
    net_writeback_ack[g].valid := true;
    net_writeback_ack[g].page := net_writeback[g].page;
    undefine net_writeback[g];
    net_writeback[g].valid := false;
  end;

  rule "fill data arrives"
    net_fill_data[g].valid
  ==>
  var p: page_t;
  begin
    p := net_fill_data[g].page;
    if g = generation & ready then
      assert fill.state = FILL_WAIT & fill.page = p & !fill.unsent "unexpected fill data";
      fill.state := FILL_HELD;
      fill.data.page := p;
      fill.data.version := net_fill_data[g].version;
      if slot.state = SLOT_FETCH & slot.page = p & !slot.has_data then
        slot.has_data := true;
        slot.data := fill.data;
      end;
    end;
    undefine net_fill_data[g];
    net_fill_data[g].valid := false;
  end;

  rule "write-back acknowledgement arrives"
    net_writeback_ack[g].valid
  ==>
  begin
    if g = generation then
      assert writeback.valid & !writeback.unsent & writeback.page = net_writeback_ack[g].page
        "unexpected write-back acknowledgement";
      undefine writeback;
      writeback.valid := false;
    end;
    undefine net_writeback_ack[g];
    net_writeback_ack[g].valid := false;
  end;

  -- a NoC reset may lose packets that were in flight before it
  rule "stale packets lost"
    g != generation
    & (net_fill_request[g].valid | net_fill_data[g].valid
       | net_writeback[g].valid | net_writeback_ack[g].valid)
  ==>
  begin
    undefine net_fill_request[g];
    net_fill_request[g].valid := false;
    undefine net_fill_data[g];
    net_fill_data[g].valid := false;
    undefine net_writeback[g];
    net_writeback[g].valid := false;
    undefine net_writeback_ack[g];
    net_writeback_ack[g].valid := false;
  end;
end;

-- Resets

-- The 4-bit generation is modelled with two values, so a NoC reset waits until no packet of the
-- previous generation is left in flight.
rule "NoC reset"
  !draining
  & !(net_fill_request[1 - generation].valid | net_fill_data[1 - generation].valid
      | net_writeback[1 - generation].valid | net_writeback_ack[1 - generation].valid)
==>
begin
  generation := 1 - generation;
  if fill.state = FILL_WAIT then
    fill.unsent := true;
  end;
  if writeback.valid then
    writeback.unsent := true;
  end;
end;

rule "core reset"
  !draining
==>
begin
  core_reset();
end;

rule "ready after sweep and drain"
  !ready & network_idle()
==>
begin
  ready := true;
end;

-- Drain check: stop new work and resets, and let everything retire

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & park_count = 0 & fill.state = FILL_FREE & slot.state = SLOT_FREE
  & engine.state = ENGINE_IDLE & !writeback.valid & ready
==>
begin
  draining := false;
end;

-- Properties

invariant "page never in both ways"
  !(ways[0].valid & ways[1].valid & ways[0].page = ways[1].page);

invariant "way data belongs to its tag"
  forall w: way_t do ways[w].valid -> ways[w].data.page = ways[w].page endforall;

invariant "cached descriptor never reverts"
  forall w: way_t do
    ways[w].valid
    -> (ways[w].data.version = truth[ways[w].page]
        | (slot_matches(ways[w].page) & slot.state = SLOT_COMMITTED & slot.cache_write))
  endforall;

invariant "memory holds the committed descriptor or its write-back is queued"
  forall p: page_t do
    memory[p] = truth[p] | (writeback.valid & writeback.page = p & writeback.version = truth[p])
  endforall;

invariant "no fill while the page is cached"
  fill.state = FILL_WAIT -> !cached(fill.page);

invariant "every parked page has a way out"
  forall i: park_index_t do
    i < park_count
    -> (slot_matches(park[i].page) | fill_matches(park[i].page) | needs_fill[park[i].page])
  endforall;

liveness "parked requests, fills and migrations drain"
  draining & park_count = 0 & fill.state = FILL_FREE & slot.state = SLOT_FREE
  & engine.state = ENGINE_IDLE & !writeback.valid & ready;
