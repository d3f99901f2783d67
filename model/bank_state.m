const
  SETS: 1;
  WAYS: 2;
  SECTORS: 2;
  LINES: 3;
  ENTRIES: 2;
  WAITERS: 2;
  IN_DEPTH: 2;

  -- a request that reads the tags at the edge of an allocation takes the
  -- new tag of the victim way from the write, and is off only to show why
  TAG_FORWARD: true;

type
  set_t: 0..SETS-1;
  way_t: scalarset(WAYS);
  sector_t: scalarset(SECTORS);
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_REPLAY };

  miss_entry_t: record
    state: entry_state_t;
    set: set_t;
    way: way_t;
    sector: sector_t;
    line: line_t;
    count: 0..WAITERS;
    l2: boolean;
  end;

  request_t: record
    set: set_t;
    line: line_t;
    sector: sector_t;
  end;

  queue_t: record
    count: 0..IN_DEPTH;
    items: array [0..IN_DEPTH-1] of request_t;
  end;

  tag_stage_t: record
    valid: boolean;
    set: set_t;
    line: line_t;
    sector: sector_t;
    tags: array [way_t] of line_t;
  end;

  fill_t: record
    valid: boolean;
    entry: entry_t;
  end;

  bank_state_t: record
    tag_ram: array [set_t] of array [way_t] of line_t;
    valid: array [set_t] of array [way_t] of array [sector_t] of boolean;
    data_ram: array [set_t] of array [way_t] of array [sector_t] of line_t;
    entries: array [entry_t] of miss_entry_t;
    input: queue_t;
    tag_stage: tag_stage_t;
    fill: fill_t;
    in_flight: 0..ENTRIES * WAITERS + IN_DEPTH + 1;
  end;

var
  st: bank_state_t;

function waiting(s: bank_state_t): 0..ENTRIES * WAITERS;
var
  count: 0..ENTRIES * WAITERS;
begin
  count := 0;
  for x: entry_t do
    if s.entries[x].state != ENTRY_FREE then
      count := count + s.entries[x].count;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  undefine st;
  for s: set_t do
    for w: way_t do
      for c: sector_t do
        st.valid[s][w][c] := false;
      end;
    end;
  end;
  for x: entry_t do
    st.entries[x].state := ENTRY_FREE;
  end;
  st.input.count := 0;
  st.tag_stage.valid := false;
  st.fill.valid := false;
  st.in_flight := 0;
end;

function replay_choice(replay: entry_t): boolean;
begin
  return st.fill.valid | st.entries[replay].state = ENTRY_REPLAY
         | !exists x: entry_t do st.entries[x].state = ENTRY_REPLAY end;
end;

function fill_possible(x: entry_t): boolean;
begin
  return st.entries[x].state = ENTRY_WAIT & st.entries[x].l2;
end;

-- one clock edge of the fill write, replay and compare stage, with the victim
-- and the replaying entry chosen by the caller
procedure clock(victim: way_t; replay: entry_t);
var
  p: bank_state_t;
  array_busy: boolean;
  hit: boolean;
  present: boolean;
  match_way: way_t;
  joined: boolean;
  leave: boolean;
  chosen: entry_t;
  found: boolean;
  tag_write: boolean;
  write_way: way_t;
  write_line: line_t;
begin
  p := st;
  array_busy := false;
  tag_write := false;
  undefine st.fill;
  st.fill.valid := false;

  -- data array: fill write first
  if p.fill.valid then
    alias e: st.entries[p.fill.entry] do
      if e.state != ENTRY_WAIT then
        error "fill for a miss entry that is not waiting";
      end;
      assert p.tag_ram[e.set][e.way] = e.line "way of an outstanding entry replaced";
      st.data_ram[e.set][e.way][e.sector] := e.line;
      st.valid[e.set][e.way][e.sector] := true;
      e.state := ENTRY_REPLAY;
    end;
    array_busy := true;
  end;

  -- then one replay
  if !array_busy & p.entries[replay].state = ENTRY_REPLAY then
    alias e: p.entries[replay] do
      assert p.valid[e.set][e.way][e.sector] "replay from an invalid sector";
      assert !isundefined(p.data_ram[e.set][e.way][e.sector])
             & p.data_ram[e.set][e.way][e.sector] = e.line "replay reads data that is not written";
    end;
    st.entries[replay].count := st.entries[replay].count - 1;
    if st.entries[replay].count = 0 then
      undefine st.entries[replay];
      st.entries[replay].state := ENTRY_FREE;
    end;
    st.in_flight := st.in_flight - 1;
    array_busy := true;
  end;

  -- compare stage, on the flops as they were before this edge
  leave := false;
  alias t: p.tag_stage do
    if t.valid then
      present := false;
      for w: way_t do
        if !isundefined(t.tags[w]) & t.tags[w] = t.line then
          present := true;
          match_way := w;
        end;
      end;
      hit := present & p.valid[t.set][match_way][t.sector];

      if hit then
        if !array_busy then
          assert !isundefined(p.data_ram[t.set][match_way][t.sector])
                 & p.data_ram[t.set][match_way][t.sector] = t.line "hit reads data that is not written";
          assert p.tag_ram[t.set][match_way] = t.line "hit on a way that holds another line";
          st.in_flight := st.in_flight - 1;
          leave := true;
        end;

      elsif present then
        assert p.tag_ram[t.set][match_way] = t.line "miss placed in a way that holds another line";
        joined := false;
        for x: entry_t do
          alias e: p.entries[x] do
            if !joined & e.state = ENTRY_WAIT & e.set = t.set & e.way = match_way
               & e.sector = t.sector & e.count < WAITERS then
              st.entries[x].count := st.entries[x].count + 1;
              joined := true;
            end;
          end;
        end;
        if !joined then
          found := false;
          for x: entry_t do
            if !found & p.entries[x].state = ENTRY_FREE then
              chosen := x;
              found := true;
            end;
          end;
          if found then
            alias e: st.entries[chosen] do
              e.state := ENTRY_WAIT;
              e.set := t.set;
              e.way := match_way;
              e.sector := t.sector;
              e.line := t.line;
              e.count := 1;
              e.l2 := true;
            end;
            joined := true;
          end;
        end;
        leave := joined;

      else
        -- line absent, and the victim may not have an entry outstanding
        found := false;
        for x: entry_t do
          if !found & p.entries[x].state = ENTRY_FREE then
            chosen := x;
            found := true;
          end;
        end;
        if found & !exists x: entry_t do
                      p.entries[x].state != ENTRY_FREE & p.entries[x].set = t.set
                      & p.entries[x].way = victim
                    end then
          tag_write := true;
          write_way := victim;
          write_line := t.line;
          st.tag_ram[t.set][victim] := t.line;
          for c: sector_t do
            st.valid[t.set][victim][c] := false;
            undefine st.data_ram[t.set][victim][c];
          end;
          alias e: st.entries[chosen] do
            e.state := ENTRY_WAIT;
            e.set := t.set;
            e.way := victim;
            e.sector := t.sector;
            e.line := t.line;
            e.count := 1;
            e.l2 := true;
          end;
          leave := true;
        end;
      end;
    end;
  end;

  -- tag read: a new request when the compare stage moves on, else the held
  -- one again, since tag read data is valid only in the cycle after the read
  if leave | !p.tag_stage.valid then
    undefine st.tag_stage;
    st.tag_stage.valid := p.input.count > 0;
    if p.input.count > 0 then
      st.tag_stage.set := p.input.items[0].set;
      st.tag_stage.line := p.input.items[0].line;
      st.tag_stage.sector := p.input.items[0].sector;
      for i: 0..IN_DEPTH-2 do
        st.input.items[i] := p.input.items[i + 1];
      end;
      undefine st.input.items[IN_DEPTH-1];
      st.input.count := p.input.count - 1;
    end;
  end;

  if st.tag_stage.valid then
    for w: way_t do
      if tag_write & TAG_FORWARD & w = write_way & st.tag_stage.set = p.tag_stage.set then
        st.tag_stage.tags[w] := write_line;
      elsif isundefined(p.tag_ram[st.tag_stage.set][w]) then
        undefine st.tag_stage.tags[w];
      else
        st.tag_stage.tags[w] := p.tag_ram[st.tag_stage.set][w];
      end;
    end;
  end;
  cover tag_write & st.tag_stage.valid & st.tag_stage.set = p.tag_stage.set
    "request reads the tags at the edge of an allocation in its set";
end;

procedure accept(set: set_t; line: line_t; sector: sector_t);
begin
  alias q: st.input do
    q.items[q.count].set := set;
    q.items[q.count].line := line;
    q.items[q.count].sector := sector;
    q.count := q.count + 1;
  end;
  st.in_flight := st.in_flight + 1;
end;

procedure take_fill(x: entry_t);
begin
  st.fill.valid := true;
  st.fill.entry := x;
  st.entries[x].l2 := false;
end;

ruleset victim: way_t; replay: entry_t do
  rule "edge"
    replay_choice(replay)
  ==>
  begin
    clock(victim, replay);
  end;

  ruleset set: set_t; line: line_t; sector: sector_t do
    rule "edge with request"
      replay_choice(replay) & st.input.count < IN_DEPTH
    ==>
    begin
      clock(victim, replay);
      accept(set, line, sector);
    end;

    ruleset x: entry_t do
      rule "edge with request and fill"
        replay_choice(replay) & st.input.count < IN_DEPTH & fill_possible(x)
      ==>
      begin
        clock(victim, replay);
        accept(set, line, sector);
        take_fill(x);
      end;
    end;
  end;

  ruleset x: entry_t do
    rule "edge with fill"
      replay_choice(replay) & fill_possible(x)
    ==>
    begin
      clock(victim, replay);
      take_fill(x);
    end;
  end;
end;

invariant "every request is held somewhere"
  st.in_flight = st.input.count + (st.tag_stage.valid ? 1 : 0) + waiting(st);

invariant "a valid sector holds its line"
  forall s: set_t do
    forall w: way_t do
      forall c: sector_t do
        st.valid[s][w][c] -> !isundefined(st.data_ram[s][w][c]) & st.data_ram[s][w][c] = st.tag_ram[s][w]
      end
    end
  end;

invariant "one way per line"
  forall s: set_t do
    forall v: way_t do
      forall w: way_t do
        (v != w & !isundefined(st.tag_ram[s][v]) & !isundefined(st.tag_ram[s][w]))
        -> st.tag_ram[s][v] != st.tag_ram[s][w]
      end
    end
  end;

liveness "every request returns"
  st.input.count = 0 & !st.tag_stage.valid
  & forall x: entry_t do st.entries[x].state = ENTRY_FREE end;
