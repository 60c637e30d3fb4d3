const
  PAGES: 2;
  TAGS: 4;
  RING: 2;

  -- Slot counters wrap at 2 x RING instead of 8192. Every difference that the
  -- design takes lies in 0 to RING, so they behave as the 13-bit counters do.
  COUNT: 4;

type
  page_t: scalarset(PAGES);
  tag_t: scalarset(TAGS);
  count_t: 0..COUNT - 1;
  slot_t: 0..RING - 1;
  tag_count_t: 0..TAGS;
  queue_count_t: 0..PAGES;

  kind_t: enum { KIND_DATA, KIND_DESC };
  beat_t: enum { BEAT_NONE, BEAT_MORE, BEAT_CLOSE, BEAT_CLOSE_LAST };
  port_event_t: enum { PORT_HOLD, PORT_STEP, PORT_LAST };
  port_phase_t: enum { PHASE_FIRST, PHASE_DATA, PHASE_DESC };
  wire_state_t: enum { WIRE_IDLE, WIRE_ON_PORT, WIRE_OWED };
  host_state_t: enum { HOST_EMPTY, HOST_DATA, HOST_READY };

  page_entry_t: record
    first: boolean;
    last: boolean;
    slot: count_t;
    data_outstanding: boolean;
    desc_outstanding: boolean;
  end;

  tag_entry_t: record
    valid: boolean;
    in_flight: boolean;
    page: page_t;
    kind: kind_t;
  end;

  wire_entry_t: record
    state: wire_state_t;
    page: page_t;
  end;

  host_slot_t: record
    state: host_state_t;
    count: count_t;
    first: boolean;
    last: boolean;
  end;

var
  -- allocator
  free_mask: array [page_t] of boolean;
  next_valid: boolean;
  next_page: page_t;
  fill_valid: boolean;
  fill_page: page_t;
  write_valid: boolean;
  write_page: page_t;
  write_close: boolean;
  block_open: boolean;
  full_queue: array [0..PAGES - 1] of page_t;
  full_count: queue_count_t;
  page_table: array [page_t] of page_entry_t;

  -- tracker
  tag_table: array [tag_t] of tag_entry_t;
  free_tags: array [0..TAGS - 1] of tag_t;
  free_tag_count: tag_count_t;
  completion_valid: boolean;
  completion_tag: tag_t;
  cleared_valid: boolean;
  cleared_page: page_t;
  cleared_kind: kind_t;
  issued_valid: boolean;
  issued_tag: tag_t;

  -- dma writer and port
  taken: count_t;
  core_cons: count_t;
  committed_valid: boolean;
  committed_page: page_t;
  committed_tag: tag_t;
  port_valid: boolean;
  port_page: page_t;
  port_tag: tag_t;
  port_phase: port_phase_t;
  prod_stage: count_t;
  prod_idx: count_t;

  -- controller and host, outside the block
  wire: array [tag_t] of wire_entry_t;
  fills: count_t;
  host: array [slot_t] of host_slot_t;
  host_cons: count_t;
  host_prod: count_t;
  host_block_done: boolean;

-- counter arithmetic

function increment(x: count_t): count_t;
begin
  return (x + 1) % COUNT;
end;

function distance(newer: count_t; older: count_t): count_t;
begin
  return (newer + COUNT - older) % COUNT;
end;

function ring_slot(x: count_t): slot_t;
begin
  return x % RING;
end;

-- queries

function producer_index(): count_t;
var
  behind: count_t;
begin
  behind := 0;
  for p: page_t do
    if page_table[p].desc_outstanding then
      if distance(taken, page_table[p].slot) > behind then
        behind := distance(taken, page_table[p].slot);
      end;
    end;
  end;
  return (taken + COUNT - behind) % COUNT;
end;

function page_on_wire(p: page_t): boolean;
begin
  return (exists t: tag_t do wire[t].state != WIRE_IDLE & wire[t].page = p end)
    | (committed_valid & committed_page = p)
    | (port_valid & port_page = p);
end;

function tag_held(t: tag_t): boolean;
begin
  return wire[t].state != WIRE_IDLE
    | (committed_valid & committed_tag = t)
    | (port_valid & port_tag = t);
end;

-- tag free list

procedure push_tag(t: tag_t);
begin
  assert free_tag_count < TAGS "tag free list overflow";
  free_tags[free_tag_count] := t;
  free_tag_count := free_tag_count + 1;
end;

function pop_tag(): tag_t;
var
  head: tag_t;
begin
  assert free_tag_count > 0 "tag free list empty at a request";
  head := free_tags[0];
  for i: 0..TAGS - 2 do
    if i + 1 < free_tag_count then
      free_tags[i] := free_tags[i + 1];
    end;
  end;
  free_tag_count := free_tag_count - 1;
  undefine free_tags[free_tag_count];
  assert !tag_table[head].valid & !tag_held(head) "tag taken while its request is outstanding";
  return head;
end;

-- allocation into the write register

procedure allocate(p: page_t);
begin
  assert !page_table[p].data_outstanding & !page_table[p].desc_outstanding
    "page reused before both writes completed";
  assert !page_on_wire(p) "page reused while a write of it is outstanding";
  assert !(fill_valid & fill_page = p) & !(write_valid & write_page = p)
    & !(exists i: 0..PAGES - 1 do i < full_count & full_queue[i] = p end)
    "page allocated twice";
  undefine page_table[p];
  page_table[p].first := !block_open;
  page_table[p].data_outstanding := false;
  page_table[p].desc_outstanding := false;
end;

-- one clock edge of the core

procedure clock(beat: beat_t; event: port_event_t);
var
  old_free: array [page_t] of boolean;
  old_next_valid: boolean;
  old_full_count: queue_count_t;
  old_committed_valid: boolean;
  old_port_valid: boolean;
  old_prod: count_t;
  hit: boolean;
  hit_page: page_t;
  hit_kind: kind_t;
  next_taken: boolean;
  bypass_taken: boolean;
  pick_valid: boolean;
  pick: page_t;
  p: page_t;
  t: tag_t;
  s: slot_t;
begin
  old_free := free_mask;
  old_next_valid := next_valid;
  old_full_count := full_count;
  old_committed_valid := committed_valid;
  old_port_valid := port_valid;
  old_prod := prod_idx;
  next_taken := false;
  bypass_taken := false;

  -- Free pages hold no state that tells them apart, so taking the first
  -- one covers every choice of the encoder.
  pick_valid := false;
  for q: page_t do
    if !pick_valid & free_mask[q] then
      pick_valid := true;
      pick := q;
    end;
  end;

  hit := false;
  if completion_valid then
    if tag_table[completion_tag].valid & tag_table[completion_tag].in_flight then
      hit := true;
      hit_page := tag_table[completion_tag].page;
      hit_kind := tag_table[completion_tag].kind;
    end;
  end;

  -- producer index, two stages
  prod_idx := prod_stage;
  prod_stage := producer_index();
  assert distance(prod_idx, old_prod) <= RING "producer index moved back";

  -- outstanding bits and free mask (t + 3)
  if cleared_valid then
    p := cleared_page;
    if cleared_kind = KIND_DATA then
      assert page_table[p].data_outstanding "data completion for a page without one outstanding";
      page_table[p].data_outstanding := false;
    else
      assert page_table[p].desc_outstanding "descriptor completion for a page without one outstanding";
      page_table[p].desc_outstanding := false;
      undefine page_table[p].slot;
    end;
    if !page_table[p].data_outstanding & !page_table[p].desc_outstanding then
      assert !page_on_wire(p) "page freed while a write of it is outstanding";
      undefine page_table[p];
      page_table[p].data_outstanding := false;
      page_table[p].desc_outstanding := false;
      free_mask[p] := true;
    end;
  end;

  -- The in-flight bit is set in the cycle after the first beat, so that a
  -- completion on the port in or before that cycle finds the tag not in
  -- flight and is dropped. A bit set at commit lets a spurious completion
  -- free a page whose data write has not yet started.
  if issued_valid then
    assert tag_table[issued_tag].valid "first beat of a tag without a table entry";
    tag_table[issued_tag].in_flight := true;
  end;
  issued_valid := false;
  undefine issued_tag;

  -- port
  if old_port_valid then
    s := ring_slot(page_table[port_page].slot);
    switch port_phase
    case PHASE_FIRST:
      if event != PORT_HOLD then
        if wire[port_tag].state != WIRE_IDLE then
          error "tag issued on the port while in flight";
        end;
        wire[port_tag].state := WIRE_ON_PORT;
        wire[port_tag].page := port_page;
        if host[s].state != HOST_EMPTY then
          error "data write into a slot the host still owns";
        end;
        host[s].state := HOST_DATA;
        host[s].count := page_table[port_page].slot;
        host[s].first := page_table[port_page].first;
        host[s].last := page_table[port_page].last;
        issued_valid := true;
        issued_tag := port_tag;
        port_phase := PHASE_DATA;
      end;
    case PHASE_DESC:
      if event != PORT_HOLD then
        if wire[port_tag].state != WIRE_IDLE then
          error "tag issued on the port while in flight";
        end;
        wire[port_tag].state := WIRE_OWED;
        wire[port_tag].page := port_page;
        if host[s].state != HOST_DATA | host[s].count != page_table[port_page].slot then
          error "descriptor ahead of its data";
        end;
        host[s].state := HOST_READY;
        issued_valid := true;
        issued_tag := port_tag;
        port_valid := false;
        undefine port_page;
        undefine port_tag;
        undefine port_phase;
      end;
    end;
  end;

  -- last data beat, and the descriptor takes its tag
  if port_valid & event = PORT_LAST then
    if port_phase = PHASE_DATA then
      wire[port_tag].state := WIRE_OWED;
      t := pop_tag();
      tag_table[t].valid := true;
      tag_table[t].in_flight := false;
      tag_table[t].page := port_page;
      tag_table[t].kind := KIND_DESC;
      port_tag := t;
      port_phase := PHASE_DESC;
    end;
  end;

  if !old_port_valid & old_committed_valid then
    port_valid := true;
    port_page := committed_page;
    port_tag := committed_tag;
    port_phase := PHASE_FIRST;
    committed_valid := false;
    undefine committed_page;
    undefine committed_tag;
  end;

  -- commit against the credit
  if !old_committed_valid & old_full_count > 0 & distance(taken, core_cons) < RING then
    p := full_queue[0];
    for i: 0..PAGES - 2 do
      if i + 1 < full_count then
        full_queue[i] := full_queue[i + 1];
      end;
    end;
    full_count := full_count - 1;
    undefine full_queue[full_count];

    assert page_table[p].slot = taken "pages committed out of fill order";
    assert host[ring_slot(taken)].state = HOST_EMPTY "commit to a slot the host still owns";
    page_table[p].data_outstanding := true;
    page_table[p].desc_outstanding := true;
    taken := increment(taken);

    t := pop_tag();
    tag_table[t].valid := true;
    tag_table[t].in_flight := false;
    tag_table[t].page := p;
    tag_table[t].kind := KIND_DATA;
    committed_valid := true;
    committed_page := p;
    committed_tag := t;
  end;

  -- tag table entry cleared and tag pushed (t + 2)
  if hit then
    undefine tag_table[completion_tag];
    tag_table[completion_tag].valid := false;
    tag_table[completion_tag].in_flight := false;
    push_tag(completion_tag);
    cleared_valid := true;
    cleared_page := hit_page;
    cleared_kind := hit_kind;
  else
    cleared_valid := false;
    undefine cleared_page;
    undefine cleared_kind;
  end;

  -- close of the page in the write register
  if write_valid & write_close then
    assert full_count < PAGES "full-page queue overflow";
    full_queue[full_count] := write_page;
    full_count := full_count + 1;
    page_table[write_page].slot := fills;
    fills := increment(fills);
  end;

  -- beat into the write register, with single-cycle allocation
  write_valid := false;
  undefine write_page;
  undefine write_close;
  if beat != BEAT_NONE then
    if !fill_valid then
      if old_next_valid then
        allocate(next_page);
        fill_valid := true;
        fill_page := next_page;
        next_taken := true;
      elsif pick_valid then
        allocate(pick);
        fill_valid := true;
        fill_page := pick;
        bypass_taken := true;
      end;
      if fill_valid then
        block_open := true;
      end;
    end;

    if fill_valid then
      write_valid := true;
      write_page := fill_page;
      write_close := beat != BEAT_MORE;
      if beat != BEAT_MORE then
        page_table[fill_page].last := beat = BEAT_CLOSE_LAST;
        if beat = BEAT_CLOSE_LAST then
          block_open := false;
        end;
        fill_valid := false;
        undefine fill_page;
      end;
    end;
  end;

  if next_taken then
    next_valid := false;
    undefine next_page;
  end;
  if bypass_taken then
    assert !(exists q: page_t do q != pick & old_free[q] end) "two pages free while the writer waits";
    free_mask[pick] := false;
  end;

  -- next page chosen in advance
  if (!old_next_valid | next_taken) & !bypass_taken & pick_valid then
    next_valid := true;
    next_page := pick;
    free_mask[pick] := false;
  end;
end;

procedure reset_all();
begin
  for p: page_t do
    free_mask[p] := true;
    undefine page_table[p];
    page_table[p].data_outstanding := false;
    page_table[p].desc_outstanding := false;
  end;
  next_valid := false;
  undefine next_page;
  fill_valid := false;
  undefine fill_page;
  write_valid := false;
  undefine write_page;
  undefine write_close;
  block_open := false;
  undefine full_queue;
  full_count := 0;

  undefine free_tags;
  free_tag_count := 0;
  for t: tag_t do
    undefine tag_table[t];
    tag_table[t].valid := false;
    tag_table[t].in_flight := false;
    free_tags[free_tag_count] := t;
    free_tag_count := free_tag_count + 1;
    undefine wire[t];
    wire[t].state := WIRE_IDLE;
  end;
  completion_valid := false;
  undefine completion_tag;
  cleared_valid := false;
  undefine cleared_page;
  undefine cleared_kind;
  issued_valid := false;
  undefine issued_tag;

  taken := 0;
  core_cons := 0;
  committed_valid := false;
  undefine committed_page;
  undefine committed_tag;
  port_valid := false;
  undefine port_page;
  undefine port_tag;
  undefine port_phase;
  prod_stage := 0;
  prod_idx := 0;

  fills := 0;
  for s: slot_t do
    undefine host[s];
    host[s].state := HOST_EMPTY;
  end;
  host_cons := 0;
  host_prod := 0;
  host_block_done := true;
end;

-- The next-page register loads in the first cycle after reset, long before
-- ENABLE can cross, so the model starts with it loaded.
ruleset p: page_t do
  startstate "reset"
  begin
    reset_all();
    next_valid := true;
    next_page := p;
    free_mask[p] := false;
  end;
end;

-- core cycles, with and without a completion on the port

-- The port event is fixed to a hold while the port is idle, and a last beat
-- on a descriptor is the same as a step, so that no two rules of a state
-- lead to the same cycle.
function port_event_used(event: port_event_t): boolean;
begin
  if !port_valid then
    return event = PORT_HOLD;
  elsif port_phase = PHASE_DESC then
    return event != PORT_LAST;
  else
    return true;
  end;
end;

ruleset beat: beat_t; event: port_event_t do
  rule "cycle"
    port_event_used(event)
  ==>
  begin
    clock(beat, event);
    completion_valid := false;
    undefine completion_tag;
  end;

  -- Completions for tags that are not in flight are allowed at any time.
  -- The controller never completes a request before its last beat.
  ruleset t: tag_t do
    rule "cycle with completion"
      port_event_used(event) & wire[t].state != WIRE_ON_PORT
    ==>
    var
      owed: boolean;
    begin
      owed := wire[t].state = WIRE_OWED;
      clock(beat, event);
      if owed then
        undefine wire[t];
        wire[t].state := WIRE_IDLE;
      end;
      completion_valid := true;
      completion_tag := t;
    end;
  end;
end;

-- host, on its own time

rule "producer index snapshot"
  host_prod != prod_idx
==>
begin
  assert distance(prod_idx, host_cons) >= distance(host_prod, host_cons)
    "producer index moved back at the host";
  host_prod := prod_idx;
end;

rule "host consumes slot"
  host_cons != host_prod
==>
var
  s: slot_t;
begin
  s := ring_slot(host_cons);
  if host[s].state != HOST_READY | host[s].count != host_cons then
    error "host read a slot below the producer index without its descriptor";
  end;
  assert host[s].first = host_block_done "block pages out of order at the host";
  host_block_done := host[s].last;
  undefine host[s];
  host[s].state := HOST_EMPTY;
  host_cons := increment(host_cons);
end;

rule "consumer index write"
  core_cons != host_cons
==>
begin
  core_cons := host_cons;
end;

-- properties

invariant "credit bounds the slots taken"
  distance(taken, host_cons) <= RING & distance(taken, core_cons) <= RING;

invariant "producer index never passes an outstanding descriptor"
  forall p: page_t do
    page_table[p].desc_outstanding
    -> (distance(taken, page_table[p].slot) <= distance(taken, prod_idx)
        & distance(taken, page_table[p].slot) <= distance(taken, host_prod))
  end;

invariant "slots below the producer index hold completed descriptors"
  forall k: slot_t do
    k < distance(prod_idx, host_cons)
    -> (host[ring_slot((host_cons + k) % COUNT)].state = HOST_READY
        & host[ring_slot((host_cons + k) % COUNT)].count = (host_cons + k) % COUNT)
  end;

invariant "tag table agrees with the free list"
  forall t: tag_t do
    tag_table[t].valid
    = !(exists i: 0..TAGS - 1 do i < free_tag_count & free_tags[i] = t end)
  end;

invariant "a free page has no write outstanding"
  forall p: page_t do
    (free_mask[p] | (next_valid & next_page = p)) -> !page_on_wire(p)
  end;

liveness "the ring drains and every page returns"
  full_count = 0
  & !committed_valid
  & !port_valid
  & taken = host_cons
  & host_prod = taken
  & forall p: page_t do !page_table[p].data_outstanding & !page_table[p].desc_outstanding end;

cover "later page reused while an earlier descriptor is delayed"
  exists p: page_t do
    exists q: page_t do
      p != q
      & page_table[p].desc_outstanding
      & !page_table[p].data_outstanding
      & ((fill_valid & fill_page = q)
         | (exists i: 0..PAGES - 1 do i < full_count & full_queue[i] = q end))
      & host[ring_slot(increment(page_table[p].slot))].state = HOST_READY
      & host[ring_slot(increment(page_table[p].slot))].count = increment(page_table[p].slot)
      & prod_idx = page_table[p].slot
    end
  end;

cover "spurious completion for the tag at the head of the free list"
  completion_valid & !tag_table[completion_tag].valid
  & free_tag_count > 0 & free_tags[0] = completion_tag;

cover "two completions of one page in consecutive cycles"
  cleared_valid & completion_valid & tag_table[completion_tag].valid
  & tag_table[completion_tag].in_flight & tag_table[completion_tag].page = cleared_page;
