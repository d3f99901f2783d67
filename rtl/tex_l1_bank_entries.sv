module tex_l1_bank_entries
  import tex_l1_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [SET_W-1:0]   request_set,
  input  logic [SET_W-1:0]   look_set,
  input  logic               recent_allocate,
  input  logic [ENTRY_W-1:0] recent_entry,
  input  logic               recent_same_set,
  input  logic [1:0]         recent_way,
  input  logic               look_sector,
  input  logic [WAYS-1:0]    look_hold,
  input  logic               look_hit,
  output logic [WAYS-1:0]    busy_way,
  output logic               join_found,
  output logic               free_found,
  output logic [ENTRY_W-1:0] free_entry,

  input  logic               allocate,
  input  logic [1:0]         allocate_way,
  input  logic               add_waiter,
  input  logic               waiter_lane,
  input  logic [NODE_W-1:0]  waiter_node,
  input  logic [SLOT_W-1:0]  waiter_slot,

  input  logic               fill,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               release_now,
  input  logic [ENTRY_W-1:0] release_entry,
  input  logic               unsent_mark,
  input  logic [ENTRY_W-1:0] unsent_mark_entry,
  input  logic               sent,
  input  logic [ENTRY_W-1:0] sent_entry,

  input  logic [ENTRY_W-1:0] read_entry,
  output logic               read_busy,
  output logic               read_filled,
  output logic [SET_W-1:0]   read_set,
  output logic [1:0]         read_way,
  output logic               read_sector,

  input  logic               replaying,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic [1:0]         replay_position,
  output logic [NODE_W-1:0]  replay_node,
  output logic [SLOT_W-1:0]  replay_slot,
  output logic               following_lane,

  output logic               filled_found,
  output logic [ENTRY_W-1:0] filled_entry,
  output logic               filled_lane,
  output logic [1:0]         filled_last,
  input  logic               candidate,
  output logic               unsent_found,
  output logic [ENTRY_W-1:0] unsent_entry,
  output logic [SET_W-1:0]   unsent_set,
  output logic [1:0]         unsent_way,
  output logic               unsent_sector,
  output logic               idle
);

  localparam int WAITERS = 4;
  localparam int WAITER_W = 1 + NODE_W + SLOT_W;

  typedef logic [MISS_ENTRIES-1:0] entry_vector_t;

  // lowest set bit of a vector, with a prefix OR of log depth
  function automatic entry_vector_t lowest(input entry_vector_t bits);
    entry_vector_t below;
    below = bits << 1;
    for (int d = 1; d < MISS_ENTRIES; d = d * 2) begin
      below = below | (below << d);
    end
    return bits & ~below;
  endfunction

  function automatic logic [ENTRY_W-1:0] index_of(input entry_vector_t one_hot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      index = index | (one_hot[e] ? ENTRY_W'(e) : '0);
    end
    return index;
  endfunction

  // per entry state
  entry_vector_t      busy;
  entry_vector_t      filled;
  entry_vector_t      unsent;
  logic [1:0]         last [MISS_ENTRIES];
  logic [SET_W-1:0]   entry_set [MISS_ENTRIES];
  logic [1:0]         entry_way [MISS_ENTRIES];
  logic               entry_sector [MISS_ENTRIES];
  logic [WAITER_W-1:0] waiter [MISS_ENTRIES][WAITERS];

  // lookup for the request in the tag stage; set match and busy ways are found a cycle
  // earlier, and an entry allocated at the edge that starts the stage, which still had
  // its old set then, is matched here instead
  entry_vector_t   next_in_set;
  entry_vector_t   in_set_early;
  entry_vector_t   in_set;
  entry_vector_t   open_entry;
  entry_vector_t   join_hit;
  logic [WAYS-1:0] next_busy_way;
  logic [WAYS-1:0] busy_way_early;
  logic [WAYS-1:0] open_way;
  logic [WAYS-1:0] entry_way_bit [MISS_ENTRIES];

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_look
    assign entry_way_bit[e] = WAYS'(1) << entry_way[e];
    assign next_in_set[e] = busy[e] && entry_set[e] == request_set;
    assign in_set[e] = (recent_allocate && recent_entry == ENTRY_W'(e)) ? recent_same_set : in_set_early[e];
    // only the newest entry of a sector can have room, older ones are full
    assign open_entry[e] = in_set[e] && !filled[e] && entry_sector[e] == look_sector && last[e] != 2'd3;
    assign join_hit[e] = open_entry[e] && (look_hold & entry_way_bit[e]) != '0;
  end

  always_ff @(posedge clk) begin
    in_set_early <= next_in_set;
    busy_way_early <= next_busy_way;
  end

  always_comb begin
    next_busy_way = '0;
    open_way = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      next_busy_way = next_busy_way | (next_in_set[e] ? entry_way_bit[e] : '0);
      open_way = open_way | (open_entry[e] ? entry_way_bit[e] : '0);
    end
  end

  assign busy_way = busy_way_early | ((recent_allocate && recent_same_set) ? WAYS'(1) << recent_way : '0);
  assign join_found = (look_hold & open_way) != '0;

  logic [ENTRY_W-1:0] join_entry;

  always_comb begin
    join_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      join_entry = join_entry | (join_hit[e] ? ENTRY_W'(e) : '0);
    end
  end

  // free entry
  entry_vector_t free_first;
  entry_vector_t free_pick;

  assign free_first = lowest(~busy);
  assign free_found = free_first != '0;
  assign free_entry = index_of(free_first);
  assign free_pick = allocate ? free_first : '0;

  // entry state
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic field_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[e] <= 1'b0;
      end else if (free_pick[e]) begin
        busy[e] <= 1'b1;
      end else if (release_now && release_entry == ENTRY_W'(e)) begin
        busy[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (free_pick[e]) begin
        filled[e] <= 1'b0;
        unsent[e] <= 1'b0;
        last[e] <= 2'd0;
      end else begin
        if (fill && fill_entry == ENTRY_W'(e)) begin
          filled[e] <= 1'b1;
        end
        if (unsent_mark && unsent_mark_entry == ENTRY_W'(e)) begin
          unsent[e] <= 1'b1;
        end else if (sent && sent_entry == ENTRY_W'(e)) begin
          unsent[e] <= 1'b0;
        end
        if (join_hit[e] && !look_hit) begin
          last[e] <= last[e] + 2'd1;
        end
      end
    end

    tex_l1_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (free_pick[e]),
      .test_en   (scan_en),
      .gated_clk (field_clock)
    );

    logic [SET_W-1:0] set_field;
    logic [1:0]       way_field;
    logic             sector_field;

    always_ff @(posedge field_clock) begin
      set_field <= look_set;
      way_field <= allocate_way;
      sector_field <= look_sector;
    end

    assign entry_set[e] = set_field;
    assign entry_way[e] = way_field;
    assign entry_sector[e] = sector_field;
  end

  // waiters are written one edge after the lookup, at the position the count then names
  logic                waiter_pending;
  logic [ENTRY_W-1:0]  waiter_entry;
  logic [WAITER_W-1:0] waiter_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_pending <= 1'b0;
    end else begin
      waiter_pending <= allocate || add_waiter;
    end
  end

  always_ff @(posedge clk) begin
    waiter_entry <= allocate ? free_entry : join_entry;
    waiter_data <= {waiter_lane, waiter_node, waiter_slot};
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_waiter_entry
    for (genvar p = 0; p < WAITERS; p++) begin : g_position
      logic waiter_clock;

      tex_l1_clock_gate u_waiter_gate (
        .clk       (clk),
        .enable    (waiter_pending && waiter_entry == ENTRY_W'(e) && last[e] == 2'(p)),
        .test_en   (scan_en),
        .gated_clk (waiter_clock)
      );

      logic [WAITER_W-1:0] stored;

      always_ff @(posedge waiter_clock) begin
        stored <= waiter_data;
      end

      assign waiter[e][p] = stored;
    end
  end

  // read ports, as one-hot selects so that an entry beyond MISS_ENTRIES reads as idle
  localparam int READ_W = 2 + SET_W + 2 + 1;
  localparam int PLACE_W = SET_W + 2 + 1;

  entry_vector_t       read_pick;
  entry_vector_t       replay_pick;
  entry_vector_t       candidate_pick;
  entry_vector_t       unsent_first;
  entry_vector_t       filled_first;
  logic [READ_W-1:0]   read_word [MISS_ENTRIES];
  logic [WAITER_W-2:0] replay_word [MISS_ENTRIES];
  logic [PLACE_W-1:0]  place_word [MISS_ENTRIES];
  logic [WAITERS-1:0]  lanes [MISS_ENTRIES];
  entry_vector_t       following_bits;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_read
    assign read_pick[e] = read_entry == ENTRY_W'(e);
    assign replay_pick[e] = replay_entry == ENTRY_W'(e);
    assign candidate_pick[e] = candidate && sent_entry == ENTRY_W'(e);
    assign read_word[e] = {busy[e], filled[e], entry_set[e], entry_way[e], entry_sector[e]};
    assign replay_word[e] = waiter[e][replay_position][WAITER_W-2:0];
    assign place_word[e] = {entry_set[e], entry_way[e], entry_sector[e]};

    for (genvar p = 0; p < WAITERS; p++) begin : g_lane
      assign lanes[e][p] = waiter[e][p][WAITER_W-1];
    end

    assign following_bits[e] = replay_pick[e] && lanes[e][replay_position + 2'd1];
  end

  // the next entry to send leaves out the one already picked
  assign unsent_first = lowest(busy & unsent & ~candidate_pick);
  assign unsent_found = unsent_first != '0;
  assign unsent_entry = index_of(unsent_first);

  // the entry being replayed is left out, so the next one is ready when it finishes
  assign filled_first = lowest(busy & filled & ~(replaying ? replay_pick : '0));
  assign filled_found = filled_first != '0;
  assign filled_entry = index_of(filled_first);

  logic [READ_W-1:0]   read_result;
  logic [WAITER_W-2:0] replay_result;
  logic [PLACE_W-1:0]  unsent_result;
  logic                first_lane;
  logic [1:0]          first_last;

  always_comb begin
    read_result = '0;
    replay_result = '0;
    unsent_result = '0;
    first_lane = 1'b0;
    first_last = 2'd0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      read_result = read_result | (read_pick[e] ? read_word[e] : '0);
      replay_result = replay_result | (replay_pick[e] ? replay_word[e] : '0);
      unsent_result = unsent_result | (unsent_first[e] ? place_word[e] : '0);
      first_lane = first_lane | (filled_first[e] && lanes[e][0]);
      first_last = first_last | (filled_first[e] ? last[e] : 2'd0);
    end
  end

  assign {read_busy, read_filled, read_set, read_way, read_sector} = read_result;
  assign {replay_node, replay_slot} = replay_result;
  assign {unsent_set, unsent_way, unsent_sector} = unsent_result;
  assign filled_lane = first_lane;
  assign filled_last = first_last;
  assign following_lane = following_bits != '0;
  assign idle = busy == '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((join_hit & (join_hit - 1'b1)) == '0);
      assert (join_found == (join_hit != '0));
      assert (!allocate || free_found);
      assert (!(allocate && add_waiter));
      assert (!fill || 1'((busy & ~filled) >> fill_entry));
      assert (!release_now || 1'((busy & filled) >> release_entry));
      assert (!unsent_mark || 1'(busy >> unsent_mark_entry));
      assert (!sent || 1'((busy & unsent) >> sent_entry));
    end
  end

endmodule
