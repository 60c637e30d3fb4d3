const
  PAGES: 3;
  TAGS: 6;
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

  page_state_t: enum {
    PAGE_FREE,
    PAGE_FILLING,
    PAGE_FULL,
    PAGE_COMMITTED,
    PAGE_DATA_ON_PORT,
    PAGE_DATA_SENT,
    PAGE_SENT
  };

  kind_t: enum { KIND_DATA, KIND_DESC };

  host_state_t: enum { HOST_EMPTY, HOST_DATA, HOST_READY };

  page_entry_t: record
    state: page_state_t;
    slot: count_t;
    first: boolean;
    last: boolean;
    data_outstanding: boolean;
    desc_outstanding: boolean;
  end;

  tag_entry_t: record
    in_flight: boolean;
    owed: boolean;
    page: page_t;
    kind: kind_t;
  end;

  host_slot_t: record
    state: host_state_t;
    count: count_t;
    first: boolean;
    last: boolean;
  end;

var
  pages: array [page_t] of page_entry_t;
  tags: array [tag_t] of tag_entry_t;
  free_tags: array [0..TAGS - 1] of tag_t;
  free_tag_count: tag_count_t;
  full_queue: array [0..PAGES - 1] of page_t;
  full_count: queue_count_t;
  port_tag: tag_t;
  block_open: boolean;
  fills: count_t;
  taken: count_t;
  core_cons: count_t;
  aborting: boolean;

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

-- producer index as the core computes it

function producer_index(): count_t;
var
  behind: count_t;
begin
  behind := 0;
  for p: page_t do
    if pages[p].state != PAGE_FREE & pages[p].desc_outstanding then
      if distance(taken, pages[p].slot) > behind then
        behind := distance(taken, pages[p].slot);
      end;
    end;
  end;
  return (taken + COUNT - behind) % COUNT;
end;

function filling_page_exists(): boolean;
begin
  return exists p: page_t do pages[p].state = PAGE_FILLING end;
end;

function port_busy(): boolean;
begin
  return exists p: page_t do
    pages[p].state = PAGE_DATA_ON_PORT | pages[p].state = PAGE_DATA_SENT
  end;
end;

function tags_in_flight(): boolean;
begin
  return exists t: tag_t do tags[t].in_flight end;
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
  assert !tags[head].in_flight "tag issued twice";
  return head;
end;

-- reset of the core and of the host's view of the ring

procedure reset_all();
var
  i: tag_count_t;
begin
  for p: page_t do
    undefine pages[p];
    pages[p].state := PAGE_FREE;
    pages[p].data_outstanding := false;
    pages[p].desc_outstanding := false;
  end;

  undefine free_tags;
  free_tag_count := 0;
  for t: tag_t do
    undefine tags[t];
    tags[t].in_flight := false;
    tags[t].owed := false;
    free_tags[free_tag_count] := t;
    free_tag_count := free_tag_count + 1;
  end;

  undefine full_queue;
  full_count := 0;
  undefine port_tag;
  block_open := false;
  fills := 0;
  taken := 0;
  core_cons := 0;
  aborting := false;

  for s: slot_t do
    undefine host[s];
    host[s].state := HOST_EMPTY;
  end;
  host_cons := 0;
  host_prod := 0;
  host_block_done := true;
end;

startstate "reset"
begin
  reset_all();
end;

-- page allocation and fill

ruleset p: page_t do
  rule "allocate page"
    !aborting & pages[p].state = PAGE_FREE & !filling_page_exists()
  ==>
  begin
    assert !pages[p].data_outstanding & !pages[p].desc_outstanding
      "page reused before both writes completed";
    assert forall t: tag_t do !(tags[t].in_flight & tags[t].page = p) end
      "page reused with a tag in flight";
    pages[p].state := PAGE_FILLING;
  end;
end;

ruleset p: page_t; last: boolean do
  rule "close page"
    pages[p].state = PAGE_FILLING
  ==>
  begin
    assert full_count < PAGES "full-page queue overflow";
    pages[p].state := PAGE_FULL;
    pages[p].slot := fills;
    pages[p].first := !block_open;
    pages[p].last := last;
    full_queue[full_count] := p;
    full_count := full_count + 1;
    fills := increment(fills);
    block_open := !last;
  end;
end;

-- commit against the credit

rule "commit page"
  !aborting
  & full_count > 0
  & !(exists p: page_t do pages[p].state = PAGE_COMMITTED end)
  & distance(taken, core_cons) < RING
==>
var
  p: page_t;
begin
  p := full_queue[0];
  if pages[p].state != PAGE_FULL then
    error "commit of a page that is not full";
  end;
  assert pages[p].slot = taken "pages committed out of fill order";
  assert host[ring_slot(taken)].state = HOST_EMPTY "commit to a slot the host still owns";

  for i: 0..PAGES - 2 do
    if i + 1 < full_count then
      full_queue[i] := full_queue[i + 1];
    end;
  end;
  full_count := full_count - 1;
  undefine full_queue[full_count];

  pages[p].state := PAGE_COMMITTED;
  pages[p].data_outstanding := true;
  pages[p].desc_outstanding := true;
  taken := increment(taken);
end;

-- data write request

ruleset p: page_t do
  rule "data write first beat"
    !aborting & pages[p].state = PAGE_COMMITTED & !port_busy()
  ==>
  var
    t: tag_t;
  begin
    t := pop_tag();
    tags[t].in_flight := true;
    tags[t].owed := false;
    tags[t].page := p;
    tags[t].kind := KIND_DATA;
    port_tag := t;
    pages[p].state := PAGE_DATA_ON_PORT;
  end;

  rule "data write last beat"
    pages[p].state = PAGE_DATA_ON_PORT
  ==>
  var
    s: slot_t;
  begin
    s := ring_slot(pages[p].slot);
    if host[s].state != HOST_EMPTY then
      error "data write into a slot the host still owns";
    end;
    host[s].state := HOST_DATA;
    host[s].count := pages[p].slot;
    host[s].first := pages[p].first;
    host[s].last := pages[p].last;

    tags[port_tag].owed := true;
    undefine port_tag;
    pages[p].state := PAGE_DATA_SENT;
  end;

  -- The descriptor is still sent during an abort once the data write has
  -- started, so the host never holds a data buffer without its descriptor.
  rule "descriptor write"
    pages[p].state = PAGE_DATA_SENT
  ==>
  var
    t: tag_t;
    s: slot_t;
  begin
    t := pop_tag();
    tags[t].in_flight := true;
    tags[t].owed := true;
    tags[t].page := p;
    tags[t].kind := KIND_DESC;

    s := ring_slot(pages[p].slot);
    if host[s].state != HOST_DATA | host[s].count != pages[p].slot then
      error "descriptor ahead of its data";
    end;
    host[s].state := HOST_READY;
    pages[p].state := PAGE_SENT;
  end;
end;

-- completions from the controller

ruleset t: tag_t do
  rule "completion"
    tags[t].owed
  ==>
  var
    p: page_t;
  begin
    if !tags[t].in_flight then
      error "completion owed for a tag not in flight";
    end;
    p := tags[t].page;

    switch tags[t].kind
    case KIND_DATA:
      if !pages[p].data_outstanding
         | !(pages[p].state = PAGE_DATA_SENT | pages[p].state = PAGE_SENT) then
        error "data completion in a page state that does not expect it";
      end;
      pages[p].data_outstanding := false;
    case KIND_DESC:
      if !pages[p].desc_outstanding | pages[p].state != PAGE_SENT then
        error "descriptor completion in a page state that does not expect it";
      end;
      pages[p].desc_outstanding := false;
    end;

    undefine tags[t];
    tags[t].in_flight := false;
    tags[t].owed := false;
    push_tag(t);

    if !pages[p].data_outstanding & !pages[p].desc_outstanding then
      undefine pages[p];
      pages[p].state := PAGE_FREE;
      pages[p].data_outstanding := false;
      pages[p].desc_outstanding := false;
    end;
  end;

  -- dropped and counted, no state changes
  rule "spurious completion"
    !tags[t].in_flight
  ==>
  begin
  end;
end;

-- host side

rule "producer index snapshot"
  !aborting & host_prod != producer_index()
==>
var
  next: count_t;
begin
  next := producer_index();
  assert distance(next, host_cons) >= distance(host_prod, host_cons)
    "producer index moved back";
  host_prod := next;
end;

rule "host consumes slot"
  !aborting & host_cons != host_prod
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
  !aborting & core_cons != host_cons
==>
begin
  core_cons := host_cons;
end;

-- APB reset as an abort of the core

rule "apb reset"
  !aborting
==>
begin
  aborting := true;
end;

rule "abort done"
  aborting & !port_busy() & !tags_in_flight()
==>
begin
  reset_all();
end;

-- properties

invariant "credit bounds the slots taken"
  distance(taken, host_cons) <= RING & distance(taken, core_cons) <= RING;

invariant "consumer index never passes the producer index"
  distance(host_prod, host_cons) <= distance(taken, host_cons);

invariant "producer index never passes an outstanding descriptor"
  forall p: page_t do
    (pages[p].state != PAGE_FREE & pages[p].desc_outstanding)
    -> distance(taken, pages[p].slot) <= distance(taken, host_prod)
  end;

invariant "slots below the producer index hold completed descriptors"
  forall k: slot_t do
    k < distance(producer_index(), host_cons)
    -> (host[ring_slot((host_cons + k) % COUNT)].state = HOST_READY
        & host[ring_slot((host_cons + k) % COUNT)].count = (host_cons + k) % COUNT
        & !(exists p: page_t do
              pages[p].state != PAGE_FREE & pages[p].desc_outstanding
              & pages[p].slot = (host_cons + k) % COUNT
            end))
  end;

invariant "tag table agrees with the free list"
  forall t: tag_t do
    tags[t].in_flight
    = !(exists i: 0..TAGS - 1 do i < free_tag_count & free_tags[i] = t end)
  end;

invariant "one tag per request"
  forall p: page_t do
    forall t: tag_t do
      forall u: tag_t do
        (t != u & tags[t].in_flight & tags[u].in_flight & tags[t].page = p & tags[u].page = p)
        -> tags[t].kind != tags[u].kind
      end
    end
  end;

invariant "a free page has no write outstanding"
  forall p: page_t do
    pages[p].state = PAGE_FREE -> !(exists t: tag_t do tags[t].in_flight & tags[t].page = p end)
  end;

liveness "the ring drains and every page returns"
  !aborting
  & taken = host_cons
  & full_count = 0
  & forall p: page_t do pages[p].state = PAGE_FREE end;

cover "later page reused while an earlier descriptor is delayed"
  exists p: page_t do
    exists q: page_t do
      p != q
      & pages[p].state = PAGE_SENT
      & pages[p].desc_outstanding
      & !pages[p].data_outstanding
      & (pages[q].state = PAGE_FILLING | pages[q].state = PAGE_FULL)
      & (forall r: page_t do
           r != p -> (!pages[r].data_outstanding & !pages[r].desc_outstanding)
         end)
      & host[ring_slot(increment(pages[p].slot))].state = HOST_READY
      & host[ring_slot(increment(pages[p].slot))].count = increment(pages[p].slot)
      & producer_index() = pages[p].slot
    end
  end;

cover "commit held by the credit with a page full"
  full_count > 0
  & !(exists p: page_t do pages[p].state = PAGE_COMMITTED end)
  & distance(taken, core_cons) = RING;

cover "abort with a data write on the port"
  aborting & exists p: page_t do pages[p].state = PAGE_DATA_ON_PORT end;
