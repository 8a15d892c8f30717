-- Coesite-GTR decision pipeline, cycle by cycle

const
  PAGE_COUNT: 2;
  PARK_DEPTH: 2;
  BANK_STAGES: 3;
  QUEUE_DEPTH: 2;
  VERSION_COUNT: 3;

type
  page_t: scalarset(PAGE_COUNT);
  way_t: 0..1;
  version_t: 0..VERSION_COUNT-1;
  stage_t: 1..BANK_STAGES;
  park_index_t: 0..PARK_DEPTH-1;
  park_count_t: 0..PARK_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  mark_t: enum { PLAIN, FIRST, LATER };
  fill_state_t: enum { FILL_FREE, FILL_WAIT, FILL_HELD, FILL_READ, FILL_WRITTEN };
  slot_state_t: enum { SLOT_FREE, SLOT_FETCH, SLOT_STARTED, SLOT_COMMITTED, SLOT_ABORTED };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_FRAME, ENGINE_FRAMED, ENGINE_START, ENGINE_COPY,
                         ENGINE_DONE, ENGINE_ABORT };
  port_t: enum { PORT_IDLE, PORT_TAG_WRITE, PORT_COMMIT_WRITE, PORT_TAG_READ, PORT_START_READ,
                 PORT_REREAD, PORT_PIPELINE_READ };
  outcome_t: enum { GO_TABLE, GO_CACHE, PARK, PARK_FILL, PARK_NEED };

  descriptor_t: record
    page: page_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    page: page_t;
  end;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    data: descriptor_t;
  end;

  -- strip stage and parking buffer
  request_t: record
    valid: boolean;
    page: page_t;
    mark: mark_t;
  end;

  -- bank stages, from the read edge to the decision edge
  bank_request_t: record
    valid: boolean;
    page: page_t;
    mark: mark_t;
    hit: boolean;
    way: way_t;
    data: descriptor_t;
    fill_dependent: boolean;
    slot_dependent: boolean;
  end;

  -- decision register and tier output queue
  decided_t: record
    valid: boolean;
    page: page_t;
    mark: mark_t;
    data: descriptor_t;
  end;

  fill_entry_t: record
    state: fill_state_t;
    page: page_t;
    data: descriptor_t;
    word: array [way_t] of tag_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    frame_valid: boolean;
    page: page_t;
    has_data: boolean;
    data: descriptor_t;
    read_pending: boolean;
    needs_fill: boolean;
    cache_write: boolean;
  end;

  writeback_t: record
    valid: boolean;
    page: page_t;
    version: version_t;
  end;

  engine_t: record
    state: engine_state_t;
    page: page_t;
  end;

var
  strip: request_t;
  stages: array [stage_t] of bank_request_t;
  decided: decided_t;
  queue: array [queue_index_t] of decided_t;
  queue_count: queue_count_t;
  almost_full: boolean;
  park: array [park_index_t] of request_t;
  park_count: park_count_t;
  needs_fill: array [page_t] of boolean;
  ways: array [way_t] of way_entry_t;
  lru: way_t;
  fill: fill_entry_t;
  slot: slot_entry_t;
  writeback: writeback_t;
  memory: array [page_t] of version_t;
  engine: engine_t;

  -- reference state for the properties
  truth: array [page_t] of version_t;
  copying: array [page_t] of boolean;
  tracked_active: boolean;
  tracked_page: page_t;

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

function past_decision(p: page_t): boolean;
begin
  return (decided.valid & decided.page = p)
       | exists i: queue_index_t do i < queue_count & queue[i].page = p endexists;
end;

function decide(r: bank_request_t): outcome_t;
begin
  if page_blocked(r.page) | has_parked(r.page) then
    return PARK;
  end;
  if table_supplies(r.page) then
    return GO_TABLE;
  end;
  if r.hit then
    return GO_CACHE;
  end;
  if fill.state = FILL_FREE then
    return PARK_FILL;
  end;
  return PARK_NEED;
end;

function releasable(i: park_index_t): boolean;
begin
  return i < park_count
       & !page_blocked(park[i].page)
       & table_supplies(park[i].page)
       & !(exists j: park_index_t do j < i & park[j].page = park[i].page endexists);
end;

-- Request departure and its checks

procedure check_descriptor(p: page_t; d: descriptor_t);
begin
  assert d.page = p "request carries another page's descriptor";
  assert d.version = truth[p] "request carries a descriptor not in force";
  assert !copying[p] "request reaches the old frame while the page is copied";
end;

procedure clear_marks();
begin
  if strip.valid then
    strip.mark := PLAIN;
  end;
  for s: stage_t do
    if stages[s].valid then
      stages[s].mark := PLAIN;
    end;
  end;
  if decided.valid then
    decided.mark := PLAIN;
  end;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].mark := PLAIN;
    end;
  end;
  for i: park_index_t do
    if i < park_count then
      park[i].mark := PLAIN;
    end;
  end;
  tracked_active := false;
  undefine tracked_page;
end;

procedure tier_transfer();
var leaving: decided_t;
begin
  leaving := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  queue[queue_count].valid := false;

  check_descriptor(leaving.page, leaving.data);
  assert !(leaving.mark = LATER & tracked_active) "request passes an older request to its page";
  if leaving.mark = FIRST then
    clear_marks();
  end;
end;

procedure enqueue(item: decided_t);
begin
  assert queue_count < QUEUE_DEPTH "tier output queue overflow";
  queue[queue_count] := item;
  queue[queue_count].valid := true;
  queue_count := queue_count + 1;
end;

procedure park_request(p: page_t; mark: mark_t);
begin
  assert park_count < PARK_DEPTH "parking buffer overflow";
  park[park_count].valid := true;
  park[park_count].page := p;
  park[park_count].mark := mark;
  park_count := park_count + 1;
end;

procedure allocate_fill(p: page_t);
begin
  assert fill.state = FILL_FREE "fill entry allocated twice";
  assert !cached(p) "fill for a cached page";
  fill.state := FILL_WAIT;
  fill.page := p;
  needs_fill[p] := false;
  if slot.state = SLOT_FETCH & slot.page = p then
    slot.needs_fill := false;
  end;
end;

procedure free_fill();
var handed: boolean;
begin
  undefine fill;
  fill.state := FILL_FREE;

  -- hand the entry to the slot first, then to the parked page
  if slot.state = SLOT_FETCH & slot.needs_fill then
    allocate_fill(slot.page);
  else
    handed := false;
    for p: page_t do
      if needs_fill[p] then
        assert !handed "two pages wait for one fill entry";
        handed := true;
        allocate_fill(p);
      end;
    end;
  end;
end;

procedure free_slot();
begin
  undefine slot;
  slot.state := SLOT_FREE;
  slot.frame_valid := false;
end;

-- Fetch for START on a miss: share the page's fill, or take or wait for the entry
procedure slot_fill();
begin
  if fill_matches(slot.page) then
    if fill.state != FILL_WAIT then
      slot.has_data := true;
      slot.data := fill.data;
    end;
  elsif fill.state = FILL_FREE then
    allocate_fill(slot.page);
  else
    slot.needs_fill := true;
  end;
end;

procedure read_bank(var r: bank_request_t);
begin
  r.hit := false;
  undefine r.way;
  undefine r.data;
  for w: way_t do
    if ways[w].valid & ways[w].page = r.page then
      r.hit := true;
      r.way := w;
      r.data := ways[w].data;
    end;
  end;
  r.fill_dependent := false;
  r.slot_dependent := false;
end;

startstate
begin
  undefine strip;
  strip.valid := false;
  for s: stage_t do
    undefine stages[s];
    stages[s].valid := false;
  end;
  undefine decided;
  decided.valid := false;
  for i: queue_index_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  queue_count := 0;
  almost_full := false;
  for i: park_index_t do
    undefine park[i];
    park[i].valid := false;
  end;
  park_count := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lru := 0;
  undefine fill;
  fill.state := FILL_FREE;
  undefine slot;
  slot.state := SLOT_FREE;
  slot.frame_valid := false;
  undefine writeback;
  writeback.valid := false;
  for p: page_t do
    needs_fill[p] := false;
    memory[p] := 0;
    truth[p] := 0;
    copying[p] := false;
  end;
  undefine engine;
  engine.state := ENGINE_IDLE;
  tracked_active := false;
  undefine tracked_page;
end;

-- M2S request into the strip stage

ruleset p: page_t; track: boolean do
  rule "M2S request"
    !strip.valid & park_count < PARK_DEPTH & (track -> !tracked_active)
  ==>
  begin
    strip.valid := true;
    strip.page := p;
    strip.mark := PLAIN;
    if track then
      tracked_active := true;
      tracked_page := p;
      strip.mark := FIRST;
    elsif tracked_active then
      if tracked_page = p then
        strip.mark := LATER;
      end;
    end;
  end;
end;

-- Migration engine commands, registered at the block's inputs

rule "engine sends FRAME"
  engine.state = ENGINE_IDLE
==>
begin
  engine.state := ENGINE_FRAME;
end;

ruleset p: page_t do
  rule "engine sends START"
    engine.state = ENGINE_FRAMED
  ==>
  begin
    engine.state := ENGINE_START;
    engine.page := p;
  end;
end;

rule "engine signals done"
  engine.state = ENGINE_COPY
==>
begin
  engine.state := ENGINE_DONE;
end;

rule "engine sends ABORT"
  engine.state = ENGINE_COPY
==>
begin
  engine.state := ENGINE_ABORT;
end;

-- One core clock edge

ruleset tier_ready: boolean; fill_answer: boolean; writeback_ack: boolean do
  rule "clock"
    (tier_ready -> queue_count > 0)
    & (fill_answer -> fill.state = FILL_WAIT)
    & (writeback_ack -> writeback.valid)
  ==>
  var
    fill_may_free: boolean;
    slot_may_free: boolean;
    start_may_complete: boolean;
    slot_was_free: boolean;
    release: boolean;
    release_index: park_index_t;
    released: decided_t;
    head: bank_request_t;
    outcome: outcome_t;
    fires: boolean;
    advance: boolean;
    port: port_t;
    victim: way_t;
  begin
    -- evaluate the registered conditions
    fill_may_free := fill.state = FILL_WRITTEN
                   & !(exists s: stage_t do stages[s].valid & stages[s].fill_dependent endexists)
                   & (!has_parked(fill.page) | (slot_matches(fill.page) & slot.has_data));
    slot_may_free := ((slot.state = SLOT_COMMITTED & !slot.cache_write
                       & !(writeback.valid & writeback.page = slot.page))
                      | slot.state = SLOT_ABORTED)
                   & !(exists s: stage_t do stages[s].valid & stages[s].slot_dependent endexists)
                   & !has_parked(slot.page);
    start_may_complete := engine.state = ENGINE_START & slot.state = SLOT_FETCH & slot.has_data
                        & !past_decision(slot.page);
    slot_was_free := slot.state = SLOT_FREE;

    -- send the head of the tier output queue
    if tier_ready then
      tier_transfer();
    end;

    -- take the NoC answers of this cycle
    if writeback_ack then
      memory[writeback.page] := writeback.version;
      undefine writeback;
      writeback.valid := false;
    end;
    if fill_answer then
      fill.state := FILL_HELD;
      fill.data.page := fill.page;
      fill.data.version := memory[fill.page];
      if slot.state = SLOT_FETCH & slot.page = fill.page & !slot.has_data then
        slot.has_data := true;
        slot.data := fill.data;
      end;
    end;

    -- take the registered migration command
    if engine.state = ENGINE_FRAME & slot_was_free then
      slot.frame_valid := true;
      engine.state := ENGINE_FRAMED;
    elsif engine.state = ENGINE_START & start_may_complete then
      slot.state := SLOT_STARTED;
      copying[slot.page] := true;
      engine.state := ENGINE_COPY;
    elsif engine.state = ENGINE_START & slot_was_free & slot.frame_valid then
      slot.state := SLOT_FETCH;
      slot.frame_valid := false;
      slot.page := engine.page;
      slot.has_data := false;
      slot.read_pending := false;
      slot.needs_fill := false;
      slot.cache_write := false;
      if fill_matches(slot.page) then
        slot_fill();
      else
        slot.read_pending := true;
      end;
    elsif engine.state = ENGINE_DONE then
      assert slot.state = SLOT_STARTED & slot.page = engine.page "done for a slot that is not started";
      truth[slot.page] := (truth[slot.page] + 1) % VERSION_COUNT;
      copying[slot.page] := false;
      slot.state := SLOT_COMMITTED;
      slot.data.version := truth[slot.page];
      slot.cache_write := true;
      if fill_matches(slot.page) & fill.state != FILL_WAIT then
        fill.data.version := truth[slot.page];
      end;
      assert !writeback.valid "write-back queue has no room for the commit";
      writeback.valid := true;
      writeback.page := slot.page;
      writeback.version := truth[slot.page];
      engine.state := ENGINE_IDLE;
      undefine engine.page;
    elsif engine.state = ENGINE_ABORT then
      assert slot.state = SLOT_STARTED & slot.page = engine.page "ABORT for a slot that is not started";
      copying[slot.page] := false;
      slot.state := SLOT_ABORTED;
      engine.state := ENGINE_IDLE;
      undefine engine.page;
    end;

    -- choose a release, oldest first, while the output queue has room
    release := false;
    undefine release_index;
    if !almost_full then
      for i: park_index_t do
        if !release & releasable(i) then
          release := true;
          release_index := i;
        end;
      end;
    end;

    -- decide the request at the decision edge against the live tables
    head := stages[BANK_STAGES];
    fires := false;
    undefine outcome;
    if !release & head.valid then
      outcome := decide(head);
      if outcome = GO_TABLE | outcome = GO_CACHE then
        fires := !almost_full;
      else
        fires := park_count < PARK_DEPTH;
      end;
    end;
    advance := !release & (fires | !head.valid);

    -- claim the bank port by priority
    port := PORT_IDLE;
    if fill.state = FILL_READ then
      port := PORT_TAG_WRITE;
    elsif slot.state = SLOT_COMMITTED & slot.cache_write & cached(slot.page) then
      port := PORT_COMMIT_WRITE;
    elsif fill.state = FILL_HELD then
      port := PORT_TAG_READ;
    elsif slot.state = SLOT_FETCH & slot.read_pending then
      port := PORT_START_READ;
    elsif !advance & (exists s: stage_t do
                        stages[s].valid & (stages[s].fill_dependent | stages[s].slot_dependent)
                      endexists) then
      port := PORT_REREAD;
    elsif advance & strip.valid then
      port := PORT_PIPELINE_READ;
    end;

    -- move the tier output queue
    if release then
      released.valid := true;
      released.page := park[release_index].page;
      released.mark := park[release_index].mark;
      released.data := table_descriptor(released.page);
      check_descriptor(released.page, released.data);
      for j: park_index_t do
        if j >= release_index & j + 1 < park_count then
          park[j] := park[j + 1];
        end;
      end;
      park_count := park_count - 1;
      undefine park[park_count];
      park[park_count].valid := false;
      enqueue(released);
    elsif decided.valid then
      enqueue(decided);
      undefine decided;
      decided.valid := false;
    end;

    -- act on the decision
    if fires then
      switch outcome
      case GO_TABLE:
        decided.valid := true;
        decided.page := head.page;
        decided.mark := head.mark;
        decided.data := table_descriptor(head.page);
        check_descriptor(decided.page, decided.data);
      case GO_CACHE:
        decided.valid := true;
        decided.page := head.page;
        decided.mark := head.mark;
        decided.data := head.data;
        check_descriptor(decided.page, decided.data);
        lru := 1 - head.way;
      case PARK:
        park_request(head.page, head.mark);
      case PARK_FILL:
        park_request(head.page, head.mark);
        allocate_fill(head.page);
      case PARK_NEED:
        park_request(head.page, head.mark);
        needs_fill[head.page] := true;
      end;
    end;

    -- shift the bank stages and read the bank for the strip stage
    if advance then
      for s: stage_t do
        if s < BANK_STAGES then
          stages[BANK_STAGES + 1 - s] := stages[BANK_STAGES - s];
        end;
      end;
      undefine stages[1];
      stages[1].valid := false;
      if port = PORT_PIPELINE_READ then
        stages[1].valid := true;
        stages[1].page := strip.page;
        stages[1].mark := strip.mark;
        read_bank(stages[1]);
        undefine strip;
        strip.valid := false;
      end;
    end;

    -- use the bank port
    switch port
    case PORT_TAG_WRITE:
      victim := lru;
      if fill.word[1 - lru].valid & fill.word[1 - lru].page = fill.page then
        victim := 1 - lru;
      elsif fill.word[lru].valid & fill.word[lru].page = fill.page then
        victim := lru;
      elsif fill.word[lru].valid & slot_matches(fill.word[lru].page) then
        victim := 1 - lru;
      end;
      assert !(ways[victim].valid & slot_matches(ways[victim].page)) "fill evicts a page that holds the slot";
      ways[victim].valid := true;
      ways[victim].page := fill.page;
      ways[victim].data := fill.data;
      lru := 1 - victim;
      fill.state := FILL_WRITTEN;
      undefine fill.word;
      for s: stage_t do
        if stages[s].valid then
          stages[s].fill_dependent := true;
        end;
      end;
    case PORT_COMMIT_WRITE:
      for w: way_t do
        if ways[w].valid & ways[w].page = slot.page then
          ways[w].data := slot.data;
        end;
      end;
      slot.cache_write := false;
      for s: stage_t do
        if stages[s].valid then
          stages[s].slot_dependent := true;
        end;
      end;
    case PORT_TAG_READ:
      for w: way_t do
        fill.word[w].valid := ways[w].valid;
        if ways[w].valid then
          fill.word[w].page := ways[w].page;
        end;
      end;
      fill.state := FILL_READ;
    case PORT_START_READ:
      slot.read_pending := false;
      if cached(slot.page) then
        for w: way_t do
          if ways[w].valid & ways[w].page = slot.page then
            slot.has_data := true;
            slot.data := ways[w].data;
          end;
        end;
      else
        slot_fill();
      end;
    case PORT_REREAD:
      for s: stage_t do
        if stages[s].valid & (stages[s].fill_dependent | stages[s].slot_dependent) then
          read_bank(stages[s]);
        end;
      end;
    end;

    -- free entries whose last dependant has gone
    if fill_may_free then
      free_fill();
    end;
    if slot_may_free then
      free_slot();
    end;

    almost_full := queue_count >= QUEUE_DEPTH - 1;
  end;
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

invariant "migrating page stays cached"
  (slot.state = SLOT_STARTED | slot.state = SLOT_COMMITTED) -> (cached(slot.page) | fill_matches(slot.page));

invariant "every parked page has a way out"
  forall i: park_index_t do
    i < park_count
    -> (slot_matches(park[i].page) | fill_matches(park[i].page) | needs_fill[park[i].page])
  endforall;

liveness "parked requests, fills and migrations drain"
  !strip.valid
  & (forall s: stage_t do !stages[s].valid endforall)
  & !decided.valid & queue_count = 0 & park_count = 0
  & fill.state = FILL_FREE & slot.state = SLOT_FREE & !writeback.valid
  & engine.state = ENGINE_IDLE;
