const
  WAVES: 2;
  SLOTS: 3;
  NODES: SLOTS + WAVES;
  RET_CREDITS: 2;

  -- the two rules that close the head advance race, switched off only to
  -- show what each one prevents
  COMPARE_SECOND: true;
  TABLE_BYPASS: true;

type
  wave_t: scalarset(WAVES);
  slot_t: scalarset(SLOTS);
  node_t: scalarset(NODES);
  order_t: 0..SLOTS-1;

  second_state_t: enum { SECOND_UNWRITTEN, SECOND_READING, SECOND_VALID };

  life_t: enum { NODE_FREE, NODE_SPARE, NODE_SENT, NODE_LIVE, NODE_ARRIVING, NODE_DONE, NODE_RETURNED };

  row_t: record
    next: node_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    wave: wave_t;
    node: node_t;
    next: node_t;
    slot: slot_t;
  end;

  arrival_t: record
    valid: boolean;
    node: node_t;
    slot: slot_t;
  end;

  head_t: record
    node: node_t;
    slot: slot_t;
    next: node_t;
  end;

  second_t: record
    state: second_state_t;
    node: node_t;
    slot: slot_t;
    next: node_t;
  end;

  table_read_t: record
    valid: boolean;
    node: node_t;
    row: row_t;
  end;

  lane_state_t: record
    west_tail: array [wave_t] of node_t;
    node_free: array [node_t] of boolean;
    slot_free: array [slot_t] of boolean;

    request: request_t;
    arrival: arrival_t;
    table: array [node_t] of row_t;
    table_read: table_read_t;
    tail: array [wave_t] of node_t;
    head: array [wave_t] of head_t;
    second: array [wave_t] of second_t;
    awake: array [wave_t] of boolean;
    done: array [node_t] of boolean;
    buffer: array [slot_t] of node_t;
    output: arrival_t;
    free: arrival_t;
    credits: 0..RET_CREDITS;
    credit_in: boolean;
    filter_count: 0..RET_CREDITS;

    life: array [node_t] of life_t;
    owner_slot: array [node_t] of slot_t;
    owner_wave: array [node_t] of wave_t;
    order: array [node_t] of order_t;
  end;

var
  st: lane_state_t;

function wave_live(w: wave_t): boolean;
begin
  return st.head[w].node != st.tail[w];
end;

function eligible(w: wave_t): boolean;
begin
  return wave_live(w) & st.awake[w] & st.credits > 0;
end;

function outstanding(w: wave_t): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for n: node_t do
    if !isundefined(st.owner_wave[n]) & st.owner_wave[n] = w
       & st.life[n] != NODE_RETURNED then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "reset"
var
  found: boolean;
begin
  undefine st;
  for n: node_t do
    st.node_free[n] := true;
    st.done[n] := false;
    st.life[n] := NODE_FREE;
  end;
  for i: slot_t do
    st.slot_free[i] := true;
  end;

  -- node w is wave w's spare tail
  for w: wave_t do
    found := false;
    for n: node_t do
      if !found & st.node_free[n] then
        st.node_free[n] := false;
        st.life[n] := NODE_SPARE;
        st.west_tail[w] := n;
        st.tail[w] := n;
        st.head[w].node := n;
        st.awake[w] := false;
        found := true;
      end;
    end;
  end;

  st.request.valid := false;
  st.arrival.valid := false;
  st.table_read.valid := false;
  st.output.valid := false;
  st.free.valid := false;
  st.credits := RET_CREDITS;
  st.credit_in := false;
  st.filter_count := 0;
end;

-- one clock edge, with this edge's inputs and the select choice as parameters
ruleset send: boolean; send_wave: wave_t; arrive: boolean; arrive_node: node_t;
        credit: boolean; pick: wave_t do
  rule "edge"
    (!send | exists i: slot_t do st.slot_free[i] end)
    & (!arrive | st.life[arrive_node] = NODE_LIVE)
    & (!credit | st.filter_count > 0)
    & (eligible(pick) | !exists w: wave_t do eligible(w) end)
    & (send | send_wave = pick)
    & (arrive | arrive_node = st.west_tail[pick])
  ==>
  var
    p: lane_state_t;
    advance: boolean;
    position: 0..SLOTS;
    old_head: head_t;
    new_head: node_t;
    known: boolean;
    follow: node_t;
    spare: node_t;
    slot: slot_t;
  begin
    advance := eligible(pick);
    position := outstanding(send_wave);
    p := st;

    -- request input register and allocation (west stage)
    st.request.valid := send;
    if send then
      for n: node_t do
        if p.node_free[n] then
          spare := n;
        end;
      end;
      for i: slot_t do
        if p.slot_free[i] then
          slot := i;
        end;
      end;
      st.request.wave := send_wave;
      st.request.node := p.west_tail[send_wave];
      st.request.next := spare;
      st.request.slot := slot;
      st.west_tail[send_wave] := spare;
      st.node_free[spare] := false;
      st.slot_free[slot] := false;
      st.life[spare] := NODE_SPARE;

      alias n: p.west_tail[send_wave] do
        assert st.life[n] = NODE_SPARE "request on a node that is not a spare tail";
        st.life[n] := NODE_SENT;
        st.owner_slot[n] := slot;
        st.owner_wave[n] := send_wave;
        st.order[n] := position;
      end;
    else
      undefine st.request;
      st.request.valid := false;
    end;

    -- frees return to the west free lists
    if p.free.valid then
      st.node_free[p.free.node] := true;
      st.slot_free[p.free.slot] := true;
      st.life[p.free.node] := NODE_FREE;
      undefine st.owner_slot[p.free.node];
      undefine st.owner_wave[p.free.node];
      undefine st.order[p.free.node];
    end;

    -- arrival register from the return lane
    st.arrival.valid := arrive;
    if arrive then
      st.arrival.node := arrive_node;
      st.arrival.slot := p.owner_slot[arrive_node];
      st.life[arrive_node] := NODE_ARRIVING;
    else
      undefine st.arrival;
      st.arrival.valid := false;
    end;

    -- return buffer write and done flag
    if p.arrival.valid then
      assert isundefined(p.buffer[p.arrival.slot]) "return buffer slot written twice";
      assert !p.done[p.arrival.node] "second arrival for a node";
      st.buffer[p.arrival.slot] := p.arrival.node;
      st.done[p.arrival.node] := true;
      st.life[p.arrival.node] := NODE_DONE;
    end;

    -- completion table write
    if p.request.valid then
      assert p.request.node = p.tail[p.request.wave] "request does not fill the tail node";
      st.table[p.request.node].next := p.request.next;
      st.table[p.request.node].slot := p.request.slot;
      st.tail[p.request.wave] := p.request.next;
      st.life[p.request.node] := NODE_LIVE;
    end;

    -- table read port, one read per edge
    undefine st.table_read;
    st.table_read.valid := false;

    -- head, second and awake of every wave
    for w: wave_t do
      if advance & pick = w then
        old_head := p.head[w];
        new_head := p.second[w].node;
        known := true;
        switch p.second[w].state
          case SECOND_VALID:
            st.head[w].node := new_head;
            st.head[w].slot := p.second[w].slot;
            st.head[w].next := p.second[w].next;
          case SECOND_READING:
            assert p.table_read.valid & p.table_read.node = new_head "table read for another node";
            st.head[w].node := new_head;
            st.head[w].slot := p.table_read.row.slot;
            st.head[w].next := p.table_read.row.next;
          case SECOND_UNWRITTEN:
            undefine st.head[w];
            st.head[w].node := new_head;
            if p.request.valid & p.request.node = new_head then
              st.head[w].slot := p.request.slot;
              st.head[w].next := p.request.next;
            else
              known := false;
            end;
        end;

        undefine st.second[w];
        if known then
          follow := st.head[w].next;
          st.second[w].node := follow;
          if p.request.valid & p.request.node = follow & TABLE_BYPASS then
            -- the row is written at this edge, so the read would return the old row
            st.second[w].state := SECOND_VALID;
            st.second[w].slot := p.request.slot;
            st.second[w].next := p.request.next;
          elsif follow = st.tail[w] then
            -- the tail after this edge's request has no row yet
            st.second[w].state := SECOND_UNWRITTEN;
          else
            st.second[w].state := SECOND_READING;
            st.table_read.valid := true;
            st.table_read.node := follow;
            st.table_read.row := p.table[follow];
          end;

          -- new head is awake if its data is in, or arrives at this edge
          st.awake[w] := p.done[new_head]
                         | (COMPARE_SECOND & p.arrival.valid & p.arrival.node = new_head);
        else
          st.awake[w] := false;
        end;

      else
        if p.request.valid & p.request.wave = w & p.request.node = p.head[w].node then
          -- first request of an empty wave
          st.head[w].slot := p.request.slot;
          st.head[w].next := p.request.next;
          undefine st.second[w];
          st.second[w].state := SECOND_UNWRITTEN;
          st.second[w].node := p.request.next;
          assert !p.done[p.head[w].node] "data before its request";

        elsif p.head[w].node != p.tail[w] then
          if p.second[w].state = SECOND_UNWRITTEN
             & p.request.valid & p.request.node = p.second[w].node then
            st.second[w].state := SECOND_VALID;
            st.second[w].slot := p.request.slot;
            st.second[w].next := p.request.next;
          elsif p.second[w].state = SECOND_READING then
            assert p.table_read.valid & p.table_read.node = p.second[w].node "table read for another node";
            st.second[w].state := SECOND_VALID;
            st.second[w].slot := p.table_read.row.slot;
            st.second[w].next := p.table_read.row.next;
          end;
          if p.arrival.valid & p.arrival.node = p.head[w].node then
            st.awake[w] := true;
          end;
        end;
      end;
    end;

    -- writeback select
    if advance then
      old_head := p.head[pick];
      assert p.life[old_head.node] = NODE_DONE "return buffer read before its data is written";
      assert old_head.slot = p.owner_slot[old_head.node] "head register holds another request's slot";
      assert p.buffer[old_head.slot] = old_head.node "return buffer holds another request's data";
      assert p.order[old_head.node] = 0 "return out of order within the wave";

      st.output.valid := true;
      st.output.node := old_head.node;
      st.output.slot := old_head.slot;
      st.free := st.output;
      st.done[old_head.node] := false;
      undefine st.buffer[old_head.slot];
      st.life[old_head.node] := NODE_RETURNED;
      for n: node_t do
        if !isundefined(st.owner_wave[n]) & st.owner_wave[n] = pick & n != old_head.node then
          st.order[n] := st.order[n] - 1;
        end;
      end;
      undefine st.order[old_head.node];
    else
      undefine st.output;
      st.output.valid := false;
      undefine st.free;
      st.free.valid := false;
    end;

    -- credits
    st.credits := p.credits - (advance ? 1 : 0) + (p.credit_in ? 1 : 0);
    st.credit_in := credit;
    st.filter_count := p.filter_count + (p.output.valid ? 1 : 0) - (credit ? 1 : 0);

    -- head advance races
    cover advance & p.arrival.valid & p.arrival.node = p.second[pick].node
      "head advance onto a node whose data arrives at the same edge";
    cover advance & p.request.valid & !isundefined(st.second[pick].node)
          & st.second[pick].node = p.request.node
      "advance onto a node whose successor row is written at the same edge";
  end;
end;

invariant "credits are conserved"
  st.credits + (st.output.valid ? 1 : 0) + st.filter_count + (st.credit_in ? 1 : 0) = RET_CREDITS;

invariant "awake only with data"
  forall w: wave_t do
    st.awake[w] -> wave_live(w) & st.life[st.head[w].node] = NODE_DONE
  end;

cover "one wave returning on consecutive edges"
  exists w: wave_t do
    st.output.valid & st.owner_wave[st.output.node] = w & eligible(w)
  end;

liveness "every request returns"
  forall w: wave_t do !wave_live(w) end
  & !st.request.valid;
