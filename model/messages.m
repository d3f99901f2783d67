const
  -- one run has one bank and three requests in flight, the other two banks
  -- and two requests, whose returns share the lane through the output queues
  SPREAD: false;

  WAVES: 2;
  SLOTS: SPREAD ? 2 : 3;
  NODES: SLOTS + WAVES;
  BANKS: SPREAD ? 2 : 1;
  WAYS: 2;
  SECTORS: 2;
  TAGS: 3;
  FAR_TAGS: 1;
  ENTRIES: 2;
  WAITERS: 2;
  IN_DEPTH: 1;
  OUTPUT_QUEUES: SPREAD;
  OUT_DEPTH: 2;
  RET_CREDITS: 1;

  -- resets in one run, whether a reset may leave reads of the epoch that
  -- comes next outstanding in L2, and whether fills are checked for epoch
  RESETS: 1;
  STALE_SAME_EPOCH: false;
  EPOCH_CHECK: true;

type
  wave_t: scalarset(WAVES);
  slot_t: scalarset(SLOTS);
  node_t: scalarset(NODES);
  bank_t: 0..BANKS-1;
  way_t: scalarset(WAYS);
  sector_t: scalarset(SECTORS);
  ltag_t: 0..TAGS-1;
  entry_t: scalarset(ENTRIES);
  waiter_index_t: 0..WAITERS-1;
  epoch_t: 0..1;
  rtag_t: 0..SLOTS-1;

  address_t: record
    bank: bank_t;
    ltag: ltag_t;
    sector: sector_t;
  end;

  request_t: record
    node: node_t;
    slot: slot_t;
    addr: address_t;
  end;

  waiter_t: record
    node: node_t;
    slot: slot_t;
  end;

  data_t: record
    bank: bank_t;
    ltag: ltag_t;
    sector: sector_t;
    stale: boolean;
  end;

  return_t: record
    node: node_t;
    slot: slot_t;
    data: data_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_REPLAY };

  miss_entry_t: record
    state: entry_state_t;
    way: way_t;
    sector: sector_t;
    addr: address_t;
    count: 0..WAITERS;
    waiters: array [waiter_index_t] of waiter_t;
  end;

  in_queue_t: record
    count: 0..IN_DEPTH;
    items: array [0..IN_DEPTH-1] of request_t;
  end;

  out_queue_t: record
    count: 0..OUT_DEPTH;
    items: array [0..OUT_DEPTH-1] of return_t;
  end;

  bank_state_t: record
    ltag: array [way_t] of ltag_t;
    valid: array [way_t] of array [sector_t] of boolean;
    data: array [way_t] of array [sector_t] of data_t;
  end;

  table_entry_t: record
    wave: wave_t;
    next: node_t;
    slot: slot_t;
    rtag: rtag_t;
    addr: address_t;
  end;

  lane_state_t: record
    head: array [wave_t] of node_t;
    tail: array [wave_t] of node_t;
    table: array [node_t] of table_entry_t;
    done: array [node_t] of boolean;
    buffer: array [slot_t] of data_t;
    node_free: array [node_t] of boolean;
    slot_free: array [slot_t] of boolean;
    credits: 0..RET_CREDITS;
    outstanding: array [wave_t] of 0..SLOTS;
  end;

var
  epoch: epoch_t;
  resets_left: 0..RESETS;
  banks: array [bank_t] of bank_state_t;
  entries: array [bank_t] of array [entry_t] of miss_entry_t;
  in_queues: array [bank_t] of in_queue_t;
  out_queues: array [bank_t] of out_queue_t;
  lane_unit: lane_state_t;
  l2: array [epoch_t] of array [bank_t] of array [entry_t] of boolean;

function holds(d: data_t; a: address_t): boolean;
begin
  return d.bank = a.bank & d.ltag = a.ltag & d.sector = a.sector;
end;

function tag_match(b: bank_t; w: way_t; t: ltag_t): boolean;
begin
  return !isundefined(banks[b].ltag[w]) & banks[b].ltag[w] = t;
end;

function way_busy(b: bank_t; w: way_t): boolean;
begin
  return exists x: entry_t do
    entries[b][x].state != ENTRY_FREE & entries[b][x].way = w
  end;
end;

function free_entry_exists(b: bank_t): boolean;
begin
  return exists x: entry_t do entries[b][x].state = ENTRY_FREE end;
end;

function out_room(b: bank_t): boolean;
begin
  return !OUTPUT_QUEUES | out_queues[b].count < OUT_DEPTH;
end;

procedure deliver(r: return_t);
begin
  alias lane: lane_unit do
    if lane.node_free[r.node] | isundefined(lane.table[r.node].slot) then
      error "return for a node that is not outstanding";
    end;
    assert !lane.done[r.node] "second return for one node";
    assert lane.table[r.node].slot = r.slot "return with another request's slot";
    assert isundefined(lane.buffer[r.slot].stale) "return buffer slot written twice";
    lane.buffer[r.slot] := r.data;
    lane.done[r.node] := true;
  end;
end;

-- a fresh hit takes its reserved slot on the return lane, and everything
-- else waits in the bank's output queue for a granted slot
procedure send_return(b: bank_t; node: node_t; slot: slot_t; data: data_t; fresh: boolean);
var
  r: return_t;
begin
  r.node := node;
  r.slot := slot;
  r.data := data;
  if fresh | !OUTPUT_QUEUES then
    deliver(r);
  else
    alias q: out_queues[b] do
      assert q.count < OUT_DEPTH "output queue overrun";
      q.items[q.count] := r;
      q.count := q.count + 1;
    end;
  end;
end;

procedure in_queue_pop(b: bank_t);
begin
  alias q: in_queues[b] do
    for i: 0..IN_DEPTH-1 do
      if i < IN_DEPTH-1 then
        q.items[i] := q.items[i + 1];
      end;
    end;
    undefine q.items[IN_DEPTH-1];
    q.count := q.count - 1;
  end;
end;

procedure allocate_entry(b: bank_t; w: way_t; r: request_t);
var
  chosen: entry_t;
  found: boolean;
begin
  found := false;
  for x: entry_t do
    if !found & entries[b][x].state = ENTRY_FREE then
      chosen := x;
      found := true;
    end;
  end;
  assert found "no free miss entry";
  assert !l2[epoch][b][chosen] "L2 id reused while outstanding";

  alias e: entries[b][chosen] do
    e.state := ENTRY_WAIT;
    e.way := w;
    e.sector := r.addr.sector;
    e.addr := r.addr;
    e.count := 1;
    e.waiters[0].node := r.node;
    e.waiters[0].slot := r.slot;
  end;

  -- the miss queue and l2_req port are folded into the L2 request set,
  -- which already delays and reorders without bound
  l2[epoch][b][chosen] := true;
end;

procedure reset_bank(b: bank_t);
begin
  undefine banks[b];
  undefine entries[b];
  undefine in_queues[b];
  undefine out_queues[b];
  for w: way_t do
    for s: sector_t do
      banks[b].valid[w][s] := false;
    end;
  end;
  for x: entry_t do
    entries[b][x].state := ENTRY_FREE;
    entries[b][x].count := 0;
  end;
  in_queues[b].count := 0;
  out_queues[b].count := 0;
end;

procedure reset_lane();
var
  found: boolean;
begin
  undefine lane_unit;
  for n: node_t do
    lane_unit.done[n] := false;
    lane_unit.node_free[n] := true;
  end;
  for w: wave_t do
    found := false;
    for n: node_t do
      if !found & lane_unit.node_free[n] then
        lane_unit.head[w] := n;
        lane_unit.tail[w] := n;
        lane_unit.node_free[n] := false;
        found := true;
      end;
    end;
    lane_unit.outstanding[w] := 0;
  end;
  for s: slot_t do
    lane_unit.slot_free[s] := true;
  end;
  lane_unit.credits := RET_CREDITS;
end;

startstate "power up"
begin
  epoch := 0;
  resets_left := RESETS;
  for b: bank_t do
    reset_bank(b);
  end;
  reset_lane();
  for e: epoch_t do
    for b: bank_t do
      for x: entry_t do
        l2[e][b][x] := false;
      end;
    end;
  end;
end;

-- request accepted by the west input stage
ruleset w: wave_t; b: bank_t; t: ltag_t; s: sector_t do
  rule "request"
    (exists i: slot_t do lane_unit.slot_free[i] end)
    & in_queues[b].count < IN_DEPTH
    & (b = 0 | t < FAR_TAGS)
  ==>
  var
    node: node_t;
    spare: node_t;
    slot: slot_t;
  begin
    -- any free one stands for all, since nodes and slots are symmetric
    for n: node_t do
      if lane_unit.node_free[n] then
        spare := n;
      end;
    end;
    for i: slot_t do
      if lane_unit.slot_free[i] then
        slot := i;
      end;
    end;

    alias lane: lane_unit do
      node := lane.tail[w];
      assert forall n: node_t do
          isundefined(lane.table[n].slot) | lane.table[n].slot != slot
        end "slot given to two requests";
      assert forall n: node_t do
          isundefined(lane.table[n].next) | lane.table[n].next != spare
        end "node given to two requests";
      assert !lane.node_free[node] & isundefined(lane.table[node].slot) "tail node not a spare";
      lane.node_free[spare] := false;
      lane.slot_free[slot] := false;
      lane.table[node].next := spare;
      lane.table[node].slot := slot;
      lane.table[node].wave := w;
      lane.table[node].rtag := lane.outstanding[w];
      lane.table[node].addr.bank := b;
      lane.table[node].addr.ltag := t;
      lane.table[node].addr.sector := s;
      lane.tail[w] := spare;
      lane.outstanding[w] := lane.outstanding[w] + 1;
    end;

    alias q: in_queues[b] do
      q.items[q.count].node := node;
      q.items[q.count].slot := slot;
      q.items[q.count].addr := lane_unit.table[node].addr;
      q.count := q.count + 1;
    end;
  end;
end;

-- tag lookup of the head of the input queue
ruleset b: bank_t; victim: way_t; fresh: boolean do
  rule "lookup"
    in_queues[b].count > 0
  ==>
  var
    r: request_t;
    hit_way: way_t;
    present: boolean;
    joined: boolean;
    stalled: boolean;
    open_waits: 0..ENTRIES;
  begin
    r := in_queues[b].items[0];
    assert r.addr.bank = b "request in the wrong bank";
    stalled := false;

    present := false;
    for w: way_t do
      if tag_match(b, w, r.addr.ltag) then
        assert !present "line tag in two ways";
        present := true;
        hit_way := w;
      end;
    end;

    if present & banks[b].valid[hit_way][r.addr.sector] then
      -- hit
      if fresh | out_room(b) then
        send_return(b, r.node, r.slot, banks[b].data[hit_way][r.addr.sector], fresh);
      else
        stalled := true;
      end;

    elsif present then
      -- sector absent, line present
      joined := false;
      open_waits := 0;
      for x: entry_t do
        alias e: entries[b][x] do
          if e.state = ENTRY_WAIT & e.way = hit_way & e.sector = r.addr.sector & e.count < WAITERS then
            open_waits := open_waits + 1;
            e.waiters[e.count].node := r.node;
            e.waiters[e.count].slot := r.slot;
            e.count := e.count + 1;
            joined := true;
          end;
        end;
      end;
      assert open_waits <= 1 "two entries of one sector take waiters";
      if !joined then
        if free_entry_exists(b) then
          allocate_entry(b, hit_way, r);
        else
          stalled := true;
        end;
      end;

    else
      -- line absent, any way without an outstanding entry may be the victim
      if way_busy(b, victim) | !free_entry_exists(b) then
        stalled := true;
      else
        banks[b].ltag[victim] := r.addr.ltag;
        for s: sector_t do
          banks[b].valid[victim][s] := false;
          undefine banks[b].data[victim][s];
        end;
        allocate_entry(b, victim, r);
      end;
    end;

    if !stalled then
      in_queue_pop(b);
    end;
  end;
end;

-- fill from L2, any order, any delay
ruleset e: epoch_t; b: bank_t; x: entry_t do
  rule "fill"
    l2[e][b][x]
  ==>
  begin
    l2[e][b][x] := false;

    alias entry: entries[b][x] do
      if e = epoch & entry.state != ENTRY_WAIT then
        error "fill for a miss entry that is not waiting";
      end;

      -- the fill port drops the other epoch, and the bank drops a fill for
      -- an entry that is not waiting
      if (e = epoch | !EPOCH_CHECK) & entry.state = ENTRY_WAIT then
        assert tag_match(b, entry.way, entry.addr.ltag) "way of an outstanding entry replaced";

        -- L2 answers with the data of the address it was sent, which the
        -- entry still holds unless the fill belongs to an older epoch
        banks[b].data[entry.way][entry.sector].bank := entry.addr.bank;
        banks[b].data[entry.way][entry.sector].ltag := entry.addr.ltag;
        banks[b].data[entry.way][entry.sector].sector := entry.addr.sector;
        banks[b].data[entry.way][entry.sector].stale := e != epoch;
        banks[b].valid[entry.way][entry.sector] := true;
        entry.state := ENTRY_REPLAY;
      end;
    end;
  end;
end;

-- replay of the oldest waiter as a hit on the entry's way
ruleset b: bank_t; x: entry_t do
  rule "replay"
    entries[b][x].state = ENTRY_REPLAY
    & out_room(b)
  ==>
  var
    waiter: waiter_t;
  begin
    alias e: entries[b][x] do
      assert banks[b].valid[e.way][e.sector] "replay from an invalid sector";
      waiter := e.waiters[0];
      send_return(b, waiter.node, waiter.slot, banks[b].data[e.way][e.sector], false);
      for i: 0..WAITERS-2 do
        e.waiters[i] := e.waiters[i + 1];
      end;
      undefine e.waiters[WAITERS-1];
      e.count := e.count - 1;
      if e.count = 0 then
        undefine e;
        e.state := ENTRY_FREE;
        e.count := 0;
      end;
    end;
  end;
end;

-- the oldest queued return of a bank takes a granted slot
ruleset b: bank_t do
  rule "grant"
    out_queues[b].count > 0
  ==>
  var
    r: return_t;
  begin
    alias q: out_queues[b] do
      r := q.items[0];
      for i: 0..OUT_DEPTH-1 do
        if i < OUT_DEPTH-1 then
          q.items[i] := q.items[i + 1];
        end;
      end;
      undefine q.items[OUT_DEPTH-1];
      q.count := q.count - 1;
    end;
    deliver(r);
  end;
end;

-- writeback select of one wave's head
ruleset w: wave_t do
  rule "select"
    lane_unit.head[w] != lane_unit.tail[w]
    & lane_unit.done[lane_unit.head[w]]
    & lane_unit.credits > 0
  ==>
  var
    node: node_t;
    slot: slot_t;
  begin
    alias lane: lane_unit do
      node := lane.head[w];
      slot := lane.table[node].slot;
      assert lane.table[node].rtag = 0 "return out of order within the wave";
      assert !lane.buffer[slot].stale "return carries data of a stale fill";
      assert holds(lane.buffer[slot], lane.table[node].addr) "return carries data of another address";
      lane.credits := lane.credits - 1;
      lane.head[w] := lane.table[node].next;
      lane.node_free[node] := true;
      lane.slot_free[slot] := true;
      lane.done[node] := false;
      undefine lane.buffer[slot];
      undefine lane.table[node];
      lane.outstanding[w] := lane.outstanding[w] - 1;
      for n: node_t do
        if !isundefined(lane.table[n].wave) & lane.table[n].wave = w then
          lane.table[n].rtag := lane.table[n].rtag - 1;
        end;
      end;
    end;
  end;
end;

rule "credit"
  lane_unit.credits < RET_CREDITS
==>
begin
  lane_unit.credits := lane_unit.credits + 1;
end;

-- rst_n: flush and flip the epoch, while L2 keeps one of the reads it owes
ruleset b: bank_t; x: entry_t; keep: boolean do
  rule "reset"
    resets_left > 0
    & (!keep | l2[epoch][b][x])
    & (STALE_SAME_EPOCH | !exists c: bank_t do exists y: entry_t do l2[1 - epoch][c][y] end end)
  ==>
  begin
    resets_left := resets_left - 1;

    -- the other reads are answered while rst_n is low and dropped, which
    -- leaves at most one stale fill to arrive after the reset
    for c: bank_t do
      for y: entry_t do
        l2[epoch][c][y] := keep & c = b & y = x;
      end;
    end;
    epoch := 1 - epoch;

    for c: bank_t do
      reset_bank(c);
    end;
    reset_lane();
  end;
end;

liveness "every request returns"
  forall w: wave_t do lane_unit.head[w] = lane_unit.tail[w] end
  & forall e: epoch_t do
      forall b: bank_t do
        forall x: entry_t do !l2[e][b][x] end
      end
    end;
