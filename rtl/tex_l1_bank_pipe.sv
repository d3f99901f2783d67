module tex_l1_bank_pipe
  import tex_l1_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 head_valid,
  input  logic [1:0]                 head_fresh,
  input  logic [1:0][BADDR_W-1:0]    head_addr,
  input  logic [1:0][NODE_W-1:0]     head_node,
  input  logic [1:0][SLOT_W-1:0]     head_slot,
  output logic [1:0]                 issue,
  output logic [1:0]                 commit,
  input  logic [1:0]                 room,

  input  logic                       fill_valid,
  input  logic [ENTRY_W-1:0]         fill_entry,

  // set state
  output logic [SET_W-1:0]           request_set,
  output logic                       look_request,
  output logic [SET_W-1:0]           look_set,
  output logic                       look_sector,
  input  logic [WAYS-1:0]            sector_valid,
  input  logic [WAYS-1:0]            line_valid,
  input  logic [1:0]                 victim,
  input  logic                       victim_ok,
  output logic                       set_fill,
  output logic [1:0]                 set_fill_way,
  output logic                       set_clear,
  output logic                       set_touch,
  output logic [1:0]                 set_touch_way,

  // miss entries
  output logic [WAYS-1:0]            look_hold,
  output logic                       look_hit,
  output logic                       recent_allocate,
  output logic [ENTRY_W-1:0]         recent_entry,
  output logic                       recent_same_set,
  output logic [1:0]                 recent_way,
  input  logic [WAYS-1:0]            busy_way,
  input  logic                       join_found,
  input  logic                       free_found,
  input  logic [ENTRY_W-1:0]         free_entry,
  output logic                       allocate,
  output logic [1:0]                 allocate_way,
  output logic                       add_waiter,
  output logic                       waiter_lane,
  output logic [NODE_W-1:0]          waiter_node,
  output logic [SLOT_W-1:0]          waiter_slot,
  output logic                       entry_fill,
  output logic [ENTRY_W-1:0]         entry_fill_entry,
  output logic                       release_now,
  output logic [ENTRY_W-1:0]         release_entry,
  output logic                       unsent_mark,
  output logic [ENTRY_W-1:0]         unsent_mark_entry,
  output logic                       sent,
  output logic [ENTRY_W-1:0]         sent_entry,
  output logic [ENTRY_W-1:0]         read_entry,
  input  logic                       read_busy,
  input  logic                       read_filled,
  input  logic [SET_W-1:0]           read_set,
  input  logic [1:0]                 read_way,
  input  logic                       read_sector,
  output logic                       replaying,
  output logic [ENTRY_W-1:0]         replay_entry,
  output logic [1:0]                 replay_position,
  input  logic [NODE_W-1:0]          replay_node,
  input  logic [SLOT_W-1:0]          replay_slot,
  input  logic                       following_lane,
  input  logic                       filled_found,
  input  logic [ENTRY_W-1:0]         filled_entry,
  input  logic                       filled_lane,
  input  logic [1:0]                 filled_last,
  output logic                       candidate,
  input  logic                       unsent_found,
  input  logic [ENTRY_W-1:0]         unsent_entry,
  input  logic [SET_W-1:0]           unsent_set,
  input  logic [1:0]                 unsent_way,
  input  logic                       unsent_sector,

  // tag and data macros
  output logic [WAYS-1:0]            tag_ce,
  output logic [WAYS-1:0]            tag_we,
  output logic [SET_W-1:0]           tag_addr,
  output logic [LTAG_W-1:0]          tag_wdata,
  input  logic [WAYS-1:0][LTAG_W-1:0] tag_rdata,
  output logic                       data_ce,
  output logic                       data_we,
  output logic [SET_W+2:0]           data_addr,

  // data read in flight
  output logic [1:0]                 reserved,
  output logic [1:0]                 arrival_valid,
  output logic                       arrival_fresh,
  output logic [NODE_W-1:0]          arrival_node,
  output logic [SLOT_W-1:0]          arrival_slot,

  output logic                       miss_valid,
  output logic [BADDR_W-1:0]         miss_addr,
  output logic [ENTRY_W-1:0]         miss_entry,
  input  logic                       miss_credit,

  output logic                       stat_hit,
  output logic                       stat_miss
);

  localparam int CREDIT_W = $clog2(MISS_QUEUE_DEPTH + 1);

  // request address fields
  logic [1:0][LTAG_W-1:0] head_tag;
  logic [1:0][SET_W-1:0]  head_set;
  logic [1:0]             head_sector;

  for (genvar l = 0; l < 2; l++) begin : g_head
    assign {head_tag[l], head_set[l], head_sector[l]} = head_addr[l];
  end

  // tag stage register
  logic                op_request;
  logic                op_fill;
  logic                op_fill_ok;
  logic                op_replay;
  logic                op_send;
  logic                op_lane;
  logic                op_fresh;
  logic [LTAG_W-1:0]   op_tag;
  logic [SET_W-1:0]    op_set;
  logic                op_sector;
  logic [1:0]          op_way;
  logic [ENTRY_W-1:0]  op_entry;
  logic [NODE_W-1:0]   op_node;
  logic [SLOT_W-1:0]   op_slot;

  // allocation of the last edge, whose tag is written at the next edge
  logic                alloc_valid;
  logic                alloc_tag_write;
  logic [LTAG_W-1:0]   alloc_tag;
  logic [SET_W-1:0]    alloc_set;
  logic                alloc_sector;
  logic [1:0]          alloc_way;
  logic [ENTRY_W-1:0]  alloc_entry;

  logic                stall_r;
  logic                stalled;
  logic                priority_lane;
  logic                cursor_active;
  logic [ENTRY_W-1:0]  cursor_entry;
  logic [1:0]          cursor_position;
  logic                cursor_lane;
  logic [1:0]          cursor_last;
  logic                send_ready;
  logic [ENTRY_W-1:0]  send_entry;
  logic [SET_W-1:0]    send_set;
  logic [1:0]          send_way;
  logic                send_sector;
  logic [CREDIT_W-1:0] miss_credits;
  logic                miss_credit_r;

  // slot arbitration: fill write, replay, L2 send, new request
  logic       tag_write;
  logic       fill_ok;
  logic       replay_take;
  logic       replay_final;
  logic       direct_send;
  logic       send_room;
  logic       send_take;
  logic       request_open;
  logic [1:0] want;
  logic [1:0] grant;
  logic       granted_lane;

  assign tag_write = alloc_valid && alloc_tag_write;

  assign read_entry = fill_valid ? fill_entry : cursor_entry;
  assign fill_ok = read_busy && !read_filled && !(op_fill && op_entry == fill_entry);

  assign replaying = cursor_active;
  assign replay_entry = cursor_entry;
  assign replay_position = cursor_position;
  assign replay_take = !fill_valid && cursor_active && room[cursor_lane];
  assign replay_final = cursor_position == cursor_last;

  assign direct_send = alloc_valid && !op_send && miss_credits != '0;
  assign send_room = miss_credits > CREDIT_W'(1) || (miss_credits == CREDIT_W'(1) && !direct_send);
  assign send_take = !fill_valid && !replay_take && !tag_write && send_ready && send_room;

  assign request_open = !fill_valid && !replay_take && !send_take && !tag_write && !stalled && !stall_r;
  // a fresh head needs no room, since a hit from it goes straight to the output register
  assign want = head_valid & (head_fresh | room);
  // the lane that wins if a request goes; set state for the tag stage is looked up
  // from it before the grant is known
  assign granted_lane = want[1] && (!want[0] || priority_lane);
  assign grant[0] = request_open && want[0] && !granted_lane;
  assign grant[1] = request_open && granted_lane;
  assign request_set = head_set[granted_lane];
  assign issue = grant;

  // tag macros: request read of all ways, tag write, or a read of one way for a delayed send
  always_comb begin
    if (tag_write) begin
      tag_addr = alloc_set;
    end else if (send_take) begin
      tag_addr = send_set;
    end else begin
      tag_addr = head_set[granted_lane];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_port
    assign tag_we[w] = tag_write && alloc_way == 2'(w);
    assign tag_ce[w] = tag_we[w] || (send_take && send_way == 2'(w)) || grant != 2'b00;
  end

  assign tag_wdata = alloc_tag;

  logic [SET_W-1:0] next_set;
  logic             next_sector;

  always_comb begin
    if (grant != 2'b00) begin
      next_set = head_set[granted_lane];
      next_sector = head_sector[granted_lane];
    end else if (send_take) begin
      next_set = send_set;
      next_sector = send_sector;
    end else begin
      next_set = read_set;
      next_sector = read_sector;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_request <= 1'b0;
      op_fill <= 1'b0;
      op_replay <= 1'b0;
      op_send <= 1'b0;
    end else begin
      op_request <= grant != 2'b00;
      op_fill <= fill_valid;
      op_replay <= replay_take;
      op_send <= send_take;
    end
  end

  always_ff @(posedge clk) begin
    op_fill_ok <= fill_ok;
    op_lane <= replay_take ? cursor_lane : granted_lane;
    op_fresh <= head_fresh[granted_lane];
    op_tag <= head_tag[granted_lane];
    op_set <= next_set;
    op_sector <= next_sector;
    op_way <= send_take ? send_way : read_way;
    op_entry <= send_take ? send_entry : read_entry;
    op_node <= replay_take ? replay_node : head_node[granted_lane];
    op_slot <= replay_take ? replay_slot : head_slot[granted_lane];
  end

  // tag stage: compare, forwarding of the tag written at the next edge, way select
  logic            request_live;
  logic            forward_equal;
  logic [WAYS-1:0] forward;
  logic [WAYS-1:0] tag_equal;
  logic [WAYS-1:0] hit_bits;
  logic [WAYS-1:0] hold_bits;
  logic            hit;
  logic            hold;
  logic [1:0]      hit_way;
  logic [1:0]      hold_way;
  logic            need_entry;
  logic            stall;
  logic            proceed;

  assign request_live = op_request && !stall_r;
  assign look_request = request_live;
  assign look_set = op_set;
  assign look_sector = op_sector;
  assign forward_equal = alloc_tag == op_tag;
  assign recent_allocate = alloc_valid;
  assign recent_entry = alloc_entry;
  assign recent_same_set = alloc_set == op_set;
  assign recent_way = alloc_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic present;

    assign forward[w] = tag_write && recent_same_set && alloc_way == 2'(w);
    assign present = line_valid[w] || busy_way[w];
    assign tag_equal[w] = tag_rdata[w] == op_tag;
    // a way allocated at the last edge has both sectors invalid, so it never hits
    assign hit_bits[w] = request_live && sector_valid[w] && !forward[w] && tag_equal[w];
    assign hold_bits[w] = request_live && present && (forward[w] ? forward_equal : tag_equal[w]);
  end

  assign hit = hit_bits != '0;
  assign hold = hold_bits != '0;
  assign hit_way = {hit_bits[2] | hit_bits[3], hit_bits[1] | hit_bits[3]};
  assign hold_way = {hold_bits[2] | hold_bits[3], hold_bits[1] | hold_bits[3]};
  assign look_hold = hold_bits;
  assign look_hit = hit;

  assign add_waiter = request_live && !hit && join_found;
  assign need_entry = request_live && !hit && !join_found;
  assign stall = need_entry && (!free_found || (!hold && !victim_ok));
  assign allocate = need_entry && !stall;
  assign proceed = hit || join_found || (free_found && (hold || victim_ok));
  assign allocate_way = hold ? hold_way : victim;

  assign waiter_lane = op_lane;
  assign waiter_node = op_node;
  assign waiter_slot = op_slot;

  for (genvar l = 0; l < 2; l++) begin : g_commit
    assign commit[l] = request_live && op_lane == 1'(l) && proceed;
  end

  assign set_fill = op_fill && op_fill_ok;
  assign set_fill_way = op_way;
  // a line allocation never waits on the waiter lookup, since that needs a way holding the line
  assign set_clear = request_live && !hold && free_found && victim_ok;
  assign set_touch = hit || set_clear;
  assign set_touch_way = hit ? hit_way : victim;

  assign entry_fill = op_fill && op_fill_ok;
  assign entry_fill_entry = op_entry;

  // data macros: word {set, way, sector}
  assign data_ce = hit || op_replay || (op_fill && op_fill_ok);
  assign data_we = op_fill && op_fill_ok;
  assign data_addr = {op_set, op_request ? hit_way : op_way, op_sector};

  // data stage register
  logic arrival;
  logic arrival_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= hit || op_replay;
    end
  end

  always_ff @(posedge clk) begin
    arrival_lane <= op_lane;
    arrival_fresh <= op_fresh && hit;
    arrival_node <= op_node;
    arrival_slot <= op_slot;
  end

  assign arrival_valid = {arrival && arrival_lane, arrival && !arrival_lane};

  // a read in the tag stage that may return into an output queue
  logic op_reserve;

  assign op_reserve = op_replay || (op_request && !op_fresh);
  assign reserved = {op_reserve && op_lane, op_reserve && !op_lane};

  // allocation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_write <= !hold;
    alloc_tag <= op_tag;
    alloc_set <= op_set;
    alloc_sector <= op_sector;
    alloc_way <= allocate_way;
    alloc_entry <= free_entry;
  end

  // a stalled request and the one behind it go back to their queues until an entry frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_r <= 1'b0;
      stalled <= 1'b0;
      priority_lane <= 1'b0;
    end else begin
      stall_r <= stall;
      stalled <= (stalled || stall) && !release_now;
      if (grant != 2'b00) begin
        priority_lane <= !granted_lane;
      end
    end
  end

  // replay cursor over filled entries
  assign release_now = replay_take && replay_final;
  assign release_entry = cursor_entry;

  // the lane and waiter count of the next replay are kept in registers, off the path
  // to the tag macros
  logic reload;

  assign reload = !cursor_active || release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_active <= 1'b0;
    end else if (reload) begin
      cursor_active <= filled_found;
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      cursor_entry <= filled_entry;
      cursor_position <= 2'd0;
      cursor_lane <= filled_lane;
      cursor_last <= filled_last;
    end else if (replay_take) begin
      cursor_position <= cursor_position + 2'd1;
      cursor_lane <= following_lane;
    end
  end

  // L2 requests: straight from the allocation register, or later from a tag read
  assign unsent_mark = alloc_valid && !direct_send;
  assign unsent_mark_entry = alloc_entry;
  assign sent = send_take;
  assign sent_entry = send_entry;

  // next entry to send, picked a cycle ahead and held until it is sent
  assign candidate = send_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_ready <= 1'b0;
    end else if (!send_ready || send_take) begin
      send_ready <= unsent_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!send_ready || send_take) begin
      send_entry <= unsent_entry;
      send_set <= unsent_set;
      send_way <= unsent_way;
      send_sector <= unsent_sector;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_credit_r <= 1'b0;
      miss_credits <= CREDIT_W'(MISS_QUEUE_DEPTH);
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      miss_valid <= op_send || direct_send;
      miss_credit_r <= miss_credit;
      miss_credits <= miss_credits - CREDIT_W'(direct_send) - CREDIT_W'(send_take) + CREDIT_W'(miss_credit_r);
      stat_hit <= hit;
      stat_miss <= op_send || direct_send;
    end
  end

  always_ff @(posedge clk) begin
    if (op_send) begin
      miss_addr <= {tag_rdata[op_way], op_set, op_sector};
      miss_entry <= op_entry;
    end else begin
      miss_addr <= {alloc_tag, alloc_set, alloc_sector};
      miss_entry <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((hit_bits & (hit_bits - 1'b1)) == '0);
      assert ((hold_bits & (hold_bits - 1'b1)) == '0);
      assert (!hit || hold);
      assert (32'(op_request) + 32'(op_fill) + 32'(op_replay) + 32'(op_send) <= 1);
      assert (!(allocate && !hold) || !busy_way[victim]);
      assert (set_clear == (allocate && !hold));
      assert (!request_live || proceed == !stall);
      assert (32'(miss_credits) + 32'(miss_credit_r) <= MISS_QUEUE_DEPTH);
      assert (32'(direct_send) + 32'(send_take) <= 32'(miss_credits));
      assert (!op_send || !direct_send);
    end
  end

endmodule
