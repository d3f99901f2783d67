module tex_l1_station
  import tex_l1_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  spine_valid,
  input  logic [BANK_W-2:0]     spine_column,

  input  logic [1:0]            bank_valid,
  input  logic [1:0]            bank_fresh,
  input  logic [2*SECTOR_W-1:0] bank_data,
  input  logic [2*NODE_W-1:0]   bank_node,
  input  logic [2*SLOT_W-1:0]   bank_slot,
  output logic [1:0]            bank_stop,

  output logic                  station_valid,
  output logic [SECTOR_W-1:0]   station_data,
  output logic [NODE_W-1:0]     station_node,
  output logic [SLOT_W-1:0]     station_slot,

  output logic                  bubble
);

  localparam int RESERVE_DELAY = 4;
  localparam int AGE_W = 5;
  localparam int BUBBLE_AGE = 16;
  localparam int SOURCES = 6;

  typedef struct packed {
    logic [SECTOR_W-1:0] data;
    logic [NODE_W-1:0]   node;
    logic [SLOT_W-1:0]   slot;
  } return_t;

  return_t [1:0] bank_return;

  logic [RESERVE_DELAY-1:0] reserve_delay;
  logic [RESERVE_DELAY-1:0] mine_delay;
  logic                     reserved;
  logic                     mine;
  logic [1:0]               owner;
  logic                     owned;
  logic                     open_slot;

  logic [1:0] stop_mirror;
  logic [1:0] take;
  logic [1:0] fresh_ok;
  logic [1:0] direct_fresh;
  logic [1:0] late;
  logic [1:0] candidate;
  logic [1:0] pick;
  logic [1:0] send_held;
  logic [1:0] send_late;
  logic [1:0] push;

  return_t           hold [2][2];
  logic [1:0]        hold_valid [2];
  logic [AGE_W-1:0]  hold_age [2][2];
  logic [1:0]        hold_old [2];
  logic [1:0]        hold_write [2];
  logic [1:0]        hold_clock [2];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        head_valid;
  logic [AGE_W-1:0]  head_age [2];
  logic [AGE_W-1:0]  candidate_age [2];
  logic [1:0]        hold_busy_next;

  logic [SOURCES-1:0] source_select;
  return_t            source [SOURCES];
  return_t            station_next;
  logic               station_valid_next;

  for (genvar x = 0; x < 2; x++) begin : g_bank_return
    assign bank_return[x] = {bank_data[x*SECTOR_W +: SECTOR_W], bank_node[x*NODE_W +: NODE_W], bank_slot[x*SLOT_W +: SLOT_W]};
  end

  // reserved slots follow the lane's spine valid by the fixed hit latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_delay <= '0;
      mine_delay <= '0;
    end else begin
      reserve_delay <= {reserve_delay[RESERVE_DELAY-2:0], spine_valid};
      mine_delay <= {mine_delay[RESERVE_DELAY-2:0], spine_valid & (spine_column == (BANK_W-1)'(COLUMN))};
    end
  end

  assign reserved = reserve_delay[RESERVE_DELAY-1];
  assign mine = mine_delay[RESERVE_DELAY-1];

  // all stations count the unreserved slots alike, so each has one owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (!reserved) begin
      owner <= owner + 2'd1;
    end
  end

  assign owned = !reserved & (owner == 2'(COLUMN));

  // copy of the bank's registered stop, which freezes its output register
  always_ff @(posedge clk) begin
    stop_mirror <= bank_stop;
  end

  assign take = bank_valid & ~stop_mirror;
  assign fresh_ok = take & bank_fresh & {2{reserved}};
  assign direct_fresh = {fresh_ok[1] & !fresh_ok[0], fresh_ok[0]};
  assign late = take & ~direct_fresh;

  // oldest first among held returns, then new late returns
  for (genvar x = 0; x < 2; x++) begin : g_candidate
    assign head_valid[x] = hold_valid[x][read_pointer[x]];
    assign head_age[x] = hold_age[x][read_pointer[x]];
    assign candidate[x] = head_valid[x] | late[x];
    assign candidate_age[x] = head_valid[x] ? head_age[x] : '0;
  end

  assign pick[1] = candidate[1] & (!candidate[0] | (candidate_age[1] > candidate_age[0]));
  assign pick[0] = candidate[0] & !pick[1];

  // A slot reserved for one of this station's own banks is free when that
  // bank's fresh return does not come, and no other station can use it.
  assign open_slot = owned | (mine & (fresh_ok == 2'b00));

  assign send_held = {2{open_slot}} & pick & head_valid;
  assign send_late = {2{open_slot}} & pick & ~head_valid & late;
  assign push = late & ~send_late;

  // station register, edge 7
  assign source_select = {send_held[1] & read_pointer[1], send_held[1] & !read_pointer[1],
                          send_held[0] & read_pointer[0], send_held[0] & !read_pointer[0],
                          direct_fresh | send_late};
  assign source = '{bank_return[0], bank_return[1], hold[0][0], hold[0][1], hold[1][0], hold[1][1]};

  always_comb begin
    station_next = '0;
    for (int j = 0; j < SOURCES; j++) begin
      station_next = station_next | (source[j] & {$bits(return_t){source_select[j]}});
    end
  end

  assign station_valid_next = |{direct_fresh, send_late, send_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= station_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    station_data <= station_next.data;
    station_node <= station_next.node;
    station_slot <= station_next.slot;
  end

  // holding entries, two per bank
  for (genvar x = 0; x < 2; x++) begin : g_bank
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign hold_write[x][e] = push[x] & (write_pointer[x] == 1'(e));

      tex_l1_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_write[x][e]),
        .test_en   (scan_en),
        .gated_clk (hold_clock[x][e])
      );

      return_t stored;

      always_ff @(posedge hold_clock[x][e]) begin
        stored <= bank_return[x];
      end

      assign hold[x][e] = stored;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid[x][e] <= 1'b0;
          hold_age[x][e] <= '0;
        end else if (hold_write[x][e]) begin
          hold_valid[x][e] <= 1'b1;
          hold_age[x][e] <= '0;
        end else begin
          if (send_held[x] && read_pointer[x] == 1'(e)) begin
            hold_valid[x][e] <= 1'b0;
          end
          if (hold_valid[x][e] && !hold_old[x][e]) begin
            hold_age[x][e] <= hold_age[x][e] + AGE_W'(1);
          end
        end
      end

      assign hold_old[x][e] = hold_age[x][e] >= AGE_W'(BUBBLE_AGE);
    end

    assign hold_busy_next[x] = (hold_valid[x] != 2'b00 && !(send_held[x] && hold_valid[x] != 2'b11)) || push[x];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[x] <= 1'b0;
        read_pointer[x] <= 1'b0;
        bank_stop[x] <= 1'b0;
      end else begin
        write_pointer[x] <= write_pointer[x] ^ push[x];
        read_pointer[x] <= read_pointer[x] ^ send_held[x];
        bank_stop[x] <= hold_busy_next[x];
      end
    end
  end

  // starvation bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble <= 1'b0;
    end else begin
      bubble <= |{hold_valid[0] & hold_old[0], hold_valid[1] & hold_old[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take[0] && bank_fresh[0]) || reserved);
      assert (!(take[1] && bank_fresh[1]) || reserved);
      assert (!(take[0] && bank_fresh[0] && take[1] && bank_fresh[1]));
      assert (!push[0] || !hold_valid[0][write_pointer[0]]);
      assert (!push[1] || !hold_valid[1][write_pointer[1]]);
      assert (!station_valid_next || reserved || owned);
      assert (!(send_held != '0 || send_late != '0) || !reserved || mine);
      assert ($countones({direct_fresh, send_late, send_held}) <= 1);
    end
  end

endmodule
