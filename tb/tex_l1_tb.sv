`timescale 1ns/1ps

module tex_l1_tb;

  import tex_l1_pkg::*;

  // limits from the interface specification
  localparam int RESET_EDGES = 5;
  localparam int READY_RISE_EDGES = 64;
  localparam int BIST_START_EDGES = 64;
  localparam int BIST_CYCLES = 2560;
  localparam int BIST_LOW_RUN = 120;
  localparam int REPLAY_BOUND = 160;
  localparam logic [31:0] ID_VALUE = 32'h5431_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17E7_10F3;
  localparam int BIST_BITS = 59;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HITS = 12'h00C;
  localparam logic [11:0] REG_MISSES = 12'h010;

  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int STATUS_FILLS_OWED = 3;

  // STATUS is read from copies synchronized into hclk, so FILLS_OWED is compared with the
  // L2 model only when no read was taken, no fill given and no reset released for this many edges
  localparam int STATUS_QUIET_EDGES = 16;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [33:0] HOT_TAG = 34'h2_C0DE_1234;
  localparam logic [33:0] FRESH_TAG = 34'h1_5000_0000;

  localparam int GEN_NONE = 0;
  localparam int GEN_PEAK = 1;
  localparam int GEN_WORKLOAD = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_STREAM = 4;

  localparam int FILTER_NOW = 0;
  localparam int FILTER_RANDOM = 1;
  localparam int FILTER_HOLD = 2;

  // ports
  logic clk;
  logic rst_n;
  logic cold_rst_n;
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [1:0][47:0] req_addr;
  logic [1:0][3:0] req_wave;
  logic [1:0][15:0] req_tag;
  logic [1:0] ret_valid;
  logic [1:0][255:0] ret_data;
  logic [1:0][15:0] ret_tag;
  logic [1:0][3:0] ret_wave;
  logic [1:0] ret_credit;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [47:5] l2_req_addr;
  logic [9:0] l2_req_id;
  logic l2_fill_valid;
  logic [9:0] l2_fill_id;
  logic [255:0] l2_fill_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  tex_l1 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cold_rst_n   (cold_rst_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_addr    (req_addr[0]),
    .req0_wave    (req_wave[0]),
    .req0_tag     (req_tag[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_addr    (req_addr[1]),
    .req1_wave    (req_wave[1]),
    .req1_tag     (req_tag[1]),
    .ret0_valid   (ret_valid[0]),
    .ret0_data    (ret_data[0]),
    .ret0_tag     (ret_tag[0]),
    .ret0_wave    (ret_wave[0]),
    .ret0_credit  (ret_credit[0]),
    .ret1_valid   (ret_valid[1]),
    .ret1_data    (ret_data[1]),
    .ret1_tag     (ret_tag[1]),
    .ret1_wave    (ret_wave[1]),
    .ret1_credit  (ret_credit[1]),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id   (l2_fill_id),
    .l2_fill_data (l2_fill_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // single slave, so the bus ready is this slave's, except when a test plays another slave
  bit hready_low;
  assign hready = hreadyout && !hready_low;

  logic in_reset;
  assign in_reset = !rst_n || !cold_rst_n;

  // nothing acts before the initial block has set the bench up, and no output
  // is judged before the first reset has acted
  bit bench_ready = 1'b0;
  bit judging = 1'b0;
  bit powered = 1'b0;

  // clocks
  real clk_period;
  real clk_high;
  bit tck_running;

  initial begin
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  initial tck = 1'b0;

  always begin
    if (tck_running) begin
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end else begin
      @(posedge tck_running);
    end
  end

  // random numbers, independent of the simulator's generator
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int range);
    logic [63:0] value;
    value = next_random();
    return int'(value[47:16] % 32'(range));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // fill data
  function automatic logic [31:0] pattern_word(logic [42:0] sector, int word);
    logic [63:0] value;
    value = {18'(word), 3'b0, sector} ^ 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value[31:0];
  endfunction

  function automatic logic [255:0] sector_data(logic [42:0] sector);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = pattern_word(sector, word);
    return data;
  endfunction

  // addresses
  int fresh_count;

  function automatic logic [47:0] make_addr(logic [33:0] line_tag, int set, int bank, int sector);
    return {line_tag, 5'(set), 3'(bank), 1'(sector), 5'(pick(32))};
  endfunction

  function automatic logic [47:0] hot_addr(int bank, int set, int sector);
    return make_addr(HOT_TAG, set, bank, sector);
  endfunction

  function automatic logic [47:0] fresh_addr(int bank, int set, int sector);
    fresh_count++;
    return make_addr(FRESH_TAG + 34'(fresh_count), set, bank, sector);
  endfunction

  function automatic int bank_of(logic [47:0] addr);
    return int'(addr[8:6]);
  endfunction

  // failures
  longint cycle;
  string test_name;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (edge %0d, %0.3f ns)", test_name, message, cycle, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  // scoreboard
  typedef struct {
    logic [47:0] addr;
    logic [3:0] wave;
    logic [15:0] tag;
    longint edge_number;
    bit qualify;
  } track_t;

  track_t pending[2][16][$];
  int outstanding[2];
  int bank_outstanding[8];
  int sector_refs[logic [42:0]];
  longint transfers[2];
  longint returns[2];
  longint last_return_edge[2][16];
  bit flush_open;
  int qualified_hits;
  int latency_max;
  int latency_min;
  int watch_wave[2];
  int watch_count[2];
  int watch_gaps[2];
  int select_lane;
  int select_order[$];
  longint first_access_edge[2];
  bit flushed[2][logic [15:0]];
  int reset_transfers[4];

  function automatic void retire(int lane, track_t entry);
    logic [42:0] sector;
    sector = entry.addr[47:5];
    outstanding[lane]--;
    bank_outstanding[bank_of(entry.addr)]--;
    if (sector_refs.exists(sector)) begin
      sector_refs[sector]--;
      if (sector_refs[sector] <= 0)
        sector_refs.delete(sector);
    end
  endfunction

  function automatic void flush_all();
    for (int lane = 0; lane < 2; lane++) begin
      for (int wave = 0; wave < 16; wave++)
        pending[lane][wave].delete();
      outstanding[lane] = 0;
    end
    for (int bank = 0; bank < 8; bank++)
      bank_outstanding[bank] = 0;
    sector_refs.delete();
    flush_open = 1'b0;
  endfunction

  // requests outstanding when a reset falls, and those taken after the fall, are never returned
  function automatic void flush_reset();
    for (int lane = 0; lane < 2; lane++)
      for (int wave = 0; wave < 16; wave++)
        foreach (pending[lane][wave][index])
          flushed[lane][pending[lane][wave][index].tag] = 1'b1;
    flush_all();
  endfunction

  // request driver
  typedef struct {
    logic [47:0] addr;
    logic [3:0] wave;
    int gap;
    longint start_edge;
    bit hit;
    bit first;
  } item_t;

  item_t lane_queue[2][$];
  item_t current[2];
  bit [1:0] presenting;
  bit [1:0] accepted;
  logic [15:0] next_tag[2];
  int generator[2];
  int generator_rate;
  int generated[2];
  int workload_lines[2][8];
  int stream_waves;
  int stream_skip;

  function automatic void send(int lane, logic [47:0] addr, int wave, int gap = 0, bit hit = 1'b0,
                               longint start_edge = 0, bit first = 1'b0);
    item_t item;
    item.addr = addr;
    item.wave = 4'(wave);
    item.gap = gap;
    item.start_edge = start_edge;
    item.hit = hit;
    item.first = first;
    lane_queue[lane].push_back(item);
  endfunction

  // the six banks outside one column
  function automatic int other_bank(int index, int column);
    int bank;
    bank = index % 6;
    if (bank >= column)
      bank++;
    if (bank >= column + 4)
      bank++;
    return bank;
  endfunction

  function automatic item_t generate_item(int lane);
    item_t item;
    int count;
    count = generated[lane];
    generated[lane]++;
    item.gap = 0;
    item.start_edge = 0;
    item.first = 1'b0;
    item.hit = 1'b0;
    case (generator[lane])
      GEN_PEAK: begin
        item.addr = hot_addr((count + 4 * lane) % 8, (count / 8) % 4, (count / 32) % 2);
        item.wave = 4'((count + 5 * lane) % 16);
        item.hit = 1'b1;
      end
      // each lane keeps to its own four banks, so that the lanes never meet in a bank,
      // and a miss every other request spreads the fills evenly over them
      GEN_WORKLOAD: begin
        int bank;
        int line;
        if (count % 2 == 1) begin
          bank = 4 * lane + (count / 2) % 4;
          line = workload_lines[lane][bank];
          workload_lines[lane][bank]++;
          item.addr = make_addr(FRESH_TAG + 34'h100_0000 + 34'(lane) * 34'h40_0000 + 34'(line / 56), 4 + line % 28,
                                bank, (line / 28) % 2);
        end else begin
          bank = 4 * lane + (count / 2 + 2) % 4;
          item.addr = hot_addr(bank, (count / 8) % 4, (count / 16) % 2);
          item.hit = 1'b1;
        end
        item.wave = 4'(pick(16));
      end
      GEN_RANDOM: begin
        if (chance(25))
          item.addr = hot_addr(pick(8), pick(4), pick(2));
        else
          item.addr = make_addr(FRESH_TAG + 34'h200_0000 + 34'(pick(6)), 8 + pick(3), pick(8), pick(2));
        item.wave = 4'(chance(50) ? pick(3) : pick(16));
        item.gap = chance(generator_rate) ? 0 : pick(4);
      end
      default: begin
        item.addr = hot_addr(count % 8, (count / 8) % 4, (count / 32) % 2);
        if (stream_skip >= 0)
          item.addr = hot_addr(other_bank(count, stream_skip), (count / 8) % 4, (count / 32) % 2);
        item.wave = 4'(16 - stream_waves + count % stream_waves);
        item.hit = 1'b1;
      end
    endcase
    return item;
  endfunction

  always @(negedge clk) begin
    if (bench_ready) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (accepted[lane]) begin
          accepted[lane] = 1'b0;
          presenting[lane] = 1'b0;
        end
        if (!presenting[lane]) begin
          if (lane_queue[lane].size() == 0 && generator[lane] != GEN_NONE)
            lane_queue[lane].push_back(generate_item(lane));
          if (lane_queue[lane].size() > 0) begin
            item_t head;
            head = lane_queue[lane][0];
            if (head.gap > 0) begin
              head.gap--;
              lane_queue[lane][0] = head;
            end else if (head.start_edge <= cycle + 1) begin
              current[lane] = head;
              void'(lane_queue[lane].pop_front());
              presenting[lane] = 1'b1;
              req_addr[lane] = head.addr;
              req_wave[lane] = head.wave;
              req_tag[lane] = next_tag[lane];
              next_tag[lane]++;
            end
          end
        end
        req_valid[lane] = presenting[lane];
        if (!presenting[lane]) begin
          req_addr[lane] = 48'(next_random());
          req_wave[lane] = 4'(pick(16));
          req_tag[lane] = 16'(pick(65536));
        end
      end
    end
  end

  // L2 model
  typedef struct {
    logic [9:0] id;
    logic [42:0] sector;
    longint due;
    bit held;
    bit stale;
  } miss_t;

  miss_t l2_pending[$];
  bit l2_hold;
  int l2_latency_min;
  int l2_latency_max;
  int l2_ready_percent;
  longint l2_requests;
  longint l2_count_base;
  int l2_bank_requests[8];
  int l2_bank_order[$];
  int l2_sector_requests[logic [42:0]];
  longint fills_sent;
  longint fill_edge[logic [42:0]];
  bit epoch_known;
  bit epoch_value;
  bit l2_waiting;
  logic [47:5] l2_waiting_addr;
  logic [9:0] l2_waiting_id;
  longint l2_change_edge;

  int owed_compared;
  bit bist_seen_active;

  // the epoch is cleared by cold_rst_n and flips at each release; after a release the core
  // waits for the reads of the new epoch still owed from before an earlier release
  bit cold_seen;
  longint reset_fall_edge;
  longint reset_rise_edge;
  int init_owed;
  longint init_owed_edge;
  int init_waits;

  function automatic void l2_accept();
    miss_t miss;
    logic [42:0] sector;
    sector = l2_req_addr;
    if (l2_req_id[8:6] != l2_req_addr[8:6])
      fail($sformatf("l2_req_id %h names bank %0d for address %h of bank %0d", l2_req_id, l2_req_id[8:6],
                     {l2_req_addr, 5'h0}, l2_req_addr[8:6]));
    if (epoch_known && l2_req_id[9] != epoch_value)
      fail($sformatf("l2_req_id %h carries epoch %0d, expected %0d", l2_req_id, l2_req_id[9], epoch_value));
    if (!epoch_known) begin
      epoch_known = 1'b1;
      epoch_value = l2_req_id[9];
    end
    if (!in_reset && !flush_open && !sector_refs.exists(sector))
      fail($sformatf("L2 read of sector %h that no outstanding request asked for", {l2_req_addr, 5'h0}));
    foreach (l2_pending[index])
      if (l2_pending[index].id == l2_req_id)
        fail($sformatf("l2_req_id %h requested again before its fill%s", l2_req_id,
                       l2_pending[index].stale ? ", which is owed from before a release of rst_n" : ""));
    miss.id = l2_req_id;
    miss.sector = sector;
    miss.held = l2_hold;
    miss.stale = 1'b0;
    miss.due = cycle + l2_latency_min + pick(l2_latency_max - l2_latency_min + 1);
    l2_pending.push_back(miss);
    l2_change_edge = cycle;
    l2_requests++;
    l2_bank_requests[l2_req_id[8:6]]++;
    l2_bank_order.push_back(int'(l2_req_id[8:6]));
    if (l2_sector_requests.exists(sector))
      l2_sector_requests[sector]++;
    else
      l2_sector_requests[sector] = 1;
  endfunction

  function automatic void l2_mark_stale();
    foreach (l2_pending[index])
      l2_pending[index].stale = 1'b1;
  endfunction

  function automatic int l2_bank_owed(int bank);
    int count;
    count = 0;
    foreach (l2_pending[index])
      if (int'(l2_pending[index].id[8:6]) == bank)
        count++;
    return count;
  endfunction

  function automatic void l2_release_all(longint at_edge);
    foreach (l2_pending[index]) begin
      if (l2_pending[index].held) begin
        l2_pending[index].held = 1'b0;
        l2_pending[index].due = at_edge;
      end
    end
  endfunction

  function automatic void l2_release_sector(logic [42:0] sector, longint at_edge);
    foreach (l2_pending[index]) begin
      if (l2_pending[index].held && l2_pending[index].sector == sector) begin
        l2_pending[index].held = 1'b0;
        l2_pending[index].due = at_edge;
      end
    end
  endfunction

  function automatic void l2_release_stale(longint at_edge);
    foreach (l2_pending[index]) begin
      if (l2_pending[index].stale) begin
        l2_pending[index].held = 1'b0;
        l2_pending[index].due = at_edge;
      end
    end
  endfunction

  always @(negedge clk) begin
    int chosen;
    if (bench_ready) begin
      chosen = -1;
      foreach (l2_pending[index])
        if (!l2_pending[index].held && l2_pending[index].due <= cycle + 1)
          if (chosen < 0 || l2_pending[index].due < l2_pending[chosen].due)
            chosen = index;
      if (chosen >= 0) begin
        if (bist_seen_active)
          fail($sformatf("fill %h given while STATUS reads BIST_ACTIVE, so BIST started with it owed",
                         l2_pending[chosen].id));
        l2_change_edge = cycle + 1;
        l2_fill_valid = 1'b1;
        l2_fill_id = l2_pending[chosen].id;
        l2_fill_data = sector_data(l2_pending[chosen].sector);
        fill_edge[l2_pending[chosen].sector] = cycle + 1;
        if (init_owed > 0 && l2_pending[chosen].id[9] == epoch_value) begin
          init_owed--;
          if (init_owed == 0)
            init_owed_edge = cycle + 1;
        end
        l2_pending.delete(chosen);
        fills_sent++;
      end else begin
        l2_fill_valid = 1'b0;
        l2_fill_id = 10'(pick(1024));
        l2_fill_data = {4{next_random()}};
      end
      l2_req_ready = chance(l2_ready_percent) && cold_rst_n;
    end
  end

  // filter unit model: held counts the returns not yet credited
  int held[2];
  int filter_mode[2];
  int filter_percent;
  bit credit_noise;
  int reset_edges;
  int release_edges;

  always @(negedge clk) begin
    if (bench_ready)
      for (int lane = 0; lane < 2; lane++) begin
        ret_credit[lane] = 1'b0;
        if (in_reset) begin
          if (credit_noise && reset_edges > RESET_EDGES)
            ret_credit[lane] = chance(50);
        end else if (held[lane] > 0) begin
          if (filter_mode[lane] == FILTER_NOW || (filter_mode[lane] == FILTER_RANDOM && chance(filter_percent))) begin
            ret_credit[lane] = 1'b1;
            held[lane]--;
          end
        end
      end
  end

  // a reset flushes the requests; cold_rst_n also resets L2, which drops every read that it owes
  always @(posedge in_reset) begin
    if (bench_ready) begin
      reset_fall_edge = cycle;
      bist_seen_active = 1'b0;
      held[0] = 0;
      held[1] = 0;
      flush_reset();
    end
  end

  always @(negedge cold_rst_n) begin
    if (bench_ready) begin
      cold_seen = 1'b1;
      l2_req_ready = 1'b0;
      l2_fill_valid = 1'b0;
      l2_pending.delete();
      l2_waiting = 1'b0;
      l2_change_edge = cycle;
    end
  end

  // core monitor
  bit [1:0] core_open;
  longint ready_rise_edge[2];
  int bist_phase;
  longint bist_start_edge;
  longint bist_low_start;
  longint bist_end_edge;
  int bist_low_run;
  longint bist_run_edge;
  bit bist_restart;

  function automatic void on_transfer(int lane);
    track_t entry;
    int bank;
    logic [42:0] sector;
    if (flushed[lane].exists(req_tag[lane]))
      flushed[lane].delete(req_tag[lane]);
    entry.addr = req_addr[lane];
    entry.wave = req_wave[lane];
    entry.tag = req_tag[lane];
    entry.edge_number = cycle;
    bank = bank_of(entry.addr);
    sector = entry.addr[47:5];
    entry.qualify = current[lane].hit && !flush_open && bist_phase == 0 && outstanding[lane] == 0 &&
                    bank_outstanding[bank] == 0 && held[lane] < RET_CREDITS && l2_bank_owed(bank) == 0;
    if (current[lane].first)
      first_access_edge[lane] = cycle;
    pending[lane][entry.wave].push_back(entry);
    outstanding[lane]++;
    bank_outstanding[bank]++;
    if (sector_refs.exists(sector))
      sector_refs[sector]++;
    else
      sector_refs[sector] = 1;
    transfers[lane]++;
  endfunction

  function automatic void on_return(int lane);
    track_t entry;
    int wave;
    int latency;
    wave = int'(ret_wave[lane]);
    if (flushed[lane].exists(ret_tag[lane]))
      fail($sformatf("lane %0d returned tag %h, a request flushed by a reset", lane, ret_tag[lane]));
    if (pending[lane][wave].size() == 0)
      fail($sformatf("lane %0d returned tag %h for wave %0d with no request outstanding", lane, ret_tag[lane], wave));
    entry = pending[lane][wave].pop_front();
    if (ret_tag[lane] != entry.tag)
      fail($sformatf("lane %0d wave %0d returned tag %h, expected tag %h (order or tag)", lane, wave, ret_tag[lane],
                     entry.tag));
    if (ret_data[lane] !== sector_data(entry.addr[47:5]))
      fail($sformatf("lane %0d tag %h address %h: data %h, expected %h", lane, entry.tag, entry.addr, ret_data[lane],
                     sector_data(entry.addr[47:5])));
    latency = int'(cycle - entry.edge_number);
    if (entry.qualify) begin
      qualified_hits++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    if (watch_wave[lane] == wave) begin
      if (watch_count[lane] > 0 && cycle != last_return_edge[lane][wave] + 1)
        watch_gaps[lane]++;
      watch_count[lane]++;
    end
    last_return_edge[lane][wave] = cycle;
    if (lane == select_lane)
      select_order.push_back(wave);
    retire(lane, entry);
    returns[lane]++;
    held[lane]++;
    if (held[lane] > RET_CREDITS)
      fail($sformatf("lane %0d has %0d returns outstanding at the filter unit", lane, held[lane]));
  endfunction

  always @(posedge clk) begin
    if (bench_ready) begin
      cycle = cycle + 1;
      if (in_reset) begin
        reset_edges++;
        if (reset_edges > RESET_EDGES) begin
          judging = 1'b1;
          $asserton;
        end
        release_edges = 0;
        core_open = 2'b00;
        held[0] = 0;
        held[1] = 0;
        l2_waiting = 1'b0;
        if (bist_phase != 0) begin
          bist_phase = 0;
          flush_all();
        end
        if (reset_edges > RESET_EDGES) begin
          if (req_ready != 2'b00)
            fail("req_ready high in reset");
          if (ret_valid != 2'b00)
            fail("ret_valid high in reset");
          if (l2_req_valid)
            fail("l2_req_valid high in reset");
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (req_valid[lane] && req_ready[lane]) begin
            if (judging && reset_edges > 3)
              fail($sformatf("lane %0d took a request at edge %0d after the reset fell", lane, reset_edges));
            accepted[lane] = 1'b1;
            flushed[lane][req_tag[lane]] = 1'b1;
            if (reset_edges <= 3)
              reset_transfers[reset_edges]++;
          end
        end
        if (powered && l2_req_valid && l2_req_ready)
          l2_accept();
      end else if (judging) begin
        if (reset_edges > 0) begin
          l2_mark_stale();
          // the first read after power-up gives the epoch, and every later cold_rst_n sets it to 1
          if (cold_seen) begin
            epoch_known = powered;
            epoch_value = 1'b1;
          end else if (epoch_known) begin
            epoch_value = ~epoch_value;
          end
          cold_seen = 1'b0;
          reset_rise_edge = cycle;
          init_owed = 0;
          foreach (l2_pending[index])
            if (l2_pending[index].id[9] == epoch_value)
              init_owed++;
          init_owed_edge = cycle;
          if (init_owed > 0)
            init_waits++;
          l2_count_base = l2_requests;
          if (bist_restart) begin
            bist_restart = 1'b0;
            bist_phase = 1;
            bist_start_edge = cycle;
            bist_low_run = 0;
            core_open = 2'b11;
          end
        end
        reset_edges = 0;
        release_edges++;

        // ready after reset and BIST
        for (int lane = 0; lane < 2; lane++) begin
          if (!core_open[lane]) begin
            if (ret_valid[lane])
              fail($sformatf("ret%0d_valid before ready rose after reset", lane));
            if (req_ready[lane]) begin
              if (init_owed > 0)
                fail($sformatf("req%0d_ready rose with %0d reads of the current epoch owed from before the release",
                               lane, init_owed));
              core_open[lane] = 1'b1;
              powered = 1'b1;
              ready_rise_edge[lane] = cycle;
            end else if (init_owed == 0 && cycle - init_owed_edge > READY_RISE_EDGES) begin
              fail($sformatf("req%0d_ready still low %0d edges after the reset rose, %0d after the last fill owed",
                             lane, release_edges, cycle - init_owed_edge));
            end
          end
        end
        if (core_open != 2'b11 && l2_req_valid)
          fail("l2_req_valid before ready rose after reset");

        // BIST waits with ready low until both lanes are idle and no fill is owed, and
        // returns and L2 reads go on until then
        if (bist_phase == 1) begin
          if (req_ready == 2'b00) begin
            if (bist_low_run == 0)
              bist_low_start = cycle;
            bist_low_run++;
            if (bist_low_run >= BIST_LOW_RUN && outstanding[0] + outstanding[1] == 0 && l2_pending.size() == 0) begin
              bist_phase = 2;
              bist_run_edge = cycle;
              if (bist_low_start - bist_start_edge > BIST_START_EDGES)
                fail($sformatf("ready fell %0d edges after BIST was requested", bist_low_start - bist_start_edge));
            end
          end else begin
            bist_low_run = 0;
            if (cycle - bist_start_edge > BIST_START_EDGES + BIST_LOW_RUN)
              fail("ready did not fall after BIST was requested");
          end
        end else if (bist_phase == 2) begin
          if (ret_valid != 2'b00)
            fail("ret_valid high during BIST");
          if (l2_req_valid)
            fail("l2_req_valid high during BIST");
          if (req_ready != 2'b00) begin
            bist_phase = 0;
            bist_seen_active = 1'b0;
            bist_end_edge = cycle;
            flush_all();
            l2_mark_stale();
            l2_waiting = 1'b0;
            for (int lane = 0; lane < 2; lane++)
              if (req_ready[lane])
                ready_rise_edge[lane] = cycle;
          end
        end

        // transfers and returns
        for (int lane = 0; lane < 2; lane++) begin
          if (req_valid[lane] && req_ready[lane]) begin
            on_transfer(lane);
            accepted[lane] = 1'b1;
          end
          if (ret_valid[lane])
            on_return(lane);
        end

        // L2 read port
        if (l2_waiting) begin
          if (!l2_req_valid && !flush_open)
            fail("l2_req_valid withdrawn without a transfer");
          if (l2_req_valid && (l2_req_addr != l2_waiting_addr || l2_req_id != l2_waiting_id))
            fail("l2_req_addr or l2_req_id changed while waiting for l2_req_ready");
        end
        if (l2_req_valid && l2_req_ready)
          l2_accept();
        l2_waiting = l2_req_valid && !l2_req_ready;
        l2_waiting_addr = l2_req_addr;
        l2_waiting_id = l2_req_id;
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    longint issued;
  } bus_t;

  bus_t bus[$];
  bit bus_busy;
  int bus_reset_edges;

  task automatic bus_drive_idle();
    hsel = chance(50);
    htrans = chance(25) ? 2'b01 : 2'b00;
    haddr = 12'(pick(4096));
    hwrite = chance(50);
    hsize = 3'(pick(8));
  endtask

  // every STATUS read, in any core state: OKAY with no wait state, 0x1 in reset, BIST_ACTIVE
  // never with a fill owed, and FILLS_OWED as the L2 model's count where that count has stood still
  function automatic void status_seen(bus_t entry);
    if (entry.write || entry.addr != REG_STATUS || entry.size != 3'b010)
      return;
    if (entry.error)
      fail("STATUS read answered ERROR");
    if (entry.waits != 0)
      fail($sformatf("STATUS read answered after %0d wait states, expected none", entry.waits));
    if (entry.rdata[31:4] != '0)
      fail($sformatf("STATUS reads %h, bits 31:4 set", entry.rdata));
    if (entry.rdata[STATUS_BIST_ACTIVE] && bist_phase != 0) begin
      bist_seen_active = 1'b1;
      if (l2_pending.size() > 0)
        fail($sformatf("STATUS reads BIST_ACTIVE with %0d fills owed", l2_pending.size()));
    end
    if (in_reset) begin
      if (entry.issued >= reset_fall_edge + STATUS_QUIET_EDGES && entry.rdata != 32'h1)
        fail($sformatf("STATUS reads %h in reset, expected 1", entry.rdata));
    end else if (reset_rise_edge + STATUS_QUIET_EDGES <= entry.issued &&
                 l2_change_edge + STATUS_QUIET_EDGES <= entry.issued) begin
      owed_compared++;
      if (entry.rdata[STATUS_FILLS_OWED] != (l2_pending.size() > 0))
        fail($sformatf("STATUS.FILLS_OWED reads %0d with %0d fills owed and L2 quiet since edge %0d",
                       entry.rdata[STATUS_FILLS_OWED], l2_pending.size(), l2_change_edge));
    end
  endfunction

  task automatic bus_drive_address(int index);
    hsel = 1'b1;
    htrans = index > 0 && chance(50) ? 2'b11 : 2'b10;
    haddr = bus[index].addr;
    hwrite = bus[index].write;
    hsize = bus[index].size;
    bus[index].issued = cycle;
  endtask

  task automatic bus_run();
    int address_index;
    int data_index;
    int next_index;
    int waits;
    bit error_first;
    address_index = -1;
    data_index = -1;
    next_index = 0;
    waits = 0;
    error_first = 1'b0;
    bus_busy = 1'b1;
    @(negedge hclk);
    if (bus.size() > 0 && hresetn) begin
      bus_drive_address(0);
      address_index = 0;
      next_index = 1;
    end
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      if (!hresetn)
        break;
      if (hreadyout) begin
        if (data_index >= 0) begin
          if (hresp && !error_first)
            fail("ERROR response without its first cycle");
          bus[data_index].error = hresp;
          bus[data_index].rdata = hrdata;
          bus[data_index].done = 1'b1;
          bus[data_index].waits = waits;
          status_seen(bus[data_index]);
        end else if (hresp) begin
          fail("hresp high without a transfer");
        end
        error_first = 1'b0;
        data_index = address_index;
        address_index = -1;
        waits = 0;
      end else begin
        if (data_index < 0)
          fail("hreadyout low without a transfer in its data phase");
        if (error_first)
          fail("ERROR response longer than two cycles");
        if (hresp)
          error_first = 1'b1;
        waits++;
        if (waits > 400)
          fail($sformatf("AHB transfer to %h not completed in 400 cycles", bus[data_index].addr));
      end
      @(negedge hclk);
      if (!hresetn)
        break;
      if (address_index < 0) begin
        if (next_index < bus.size()) begin
          bus_drive_address(next_index);
          address_index = next_index;
          next_index++;
        end else begin
          bus_drive_idle();
        end
      end
      if (data_index >= 0 && bus[data_index].write)
        hwdata = bus[data_index].wdata;
      else
        hwdata = next_random() >> 32;
    end
    if (!hresetn) begin
      @(negedge hclk);
      bus_drive_idle();
    end
    bus_busy = 1'b0;
  endtask

  function automatic void bus_add(bit write, logic [11:0] addr, logic [31:0] wdata = 32'h0, logic [2:0] size = 3'b010);
    bus_t entry;
    entry.addr = addr;
    entry.write = write;
    entry.size = size;
    entry.wdata = wdata;
    entry.rdata = 32'h0;
    entry.error = 1'b0;
    entry.done = 1'b0;
    entry.waits = 0;
    entry.issued = 0;
    bus.push_back(entry);
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'b010);
    bus.delete();
    bus_add(write, addr, wdata, size);
    bus_run();
    if (!bus[0].done)
      fail($sformatf("AHB access to %h was not completed", addr));
    rdata = bus[0].rdata;
    error = bus[0].error;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    reg_access(1'b0, addr, 32'h0, value, error);
    if (error)
      fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, value, rdata, error);
    if (error)
      fail($sformatf("write of %h answered ERROR", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, value));
  endtask

  task automatic reg_check_error(input bit write, input logic [11:0] addr, input string what,
                                 input logic [2:0] size = 3'b010);
    logic [31:0] rdata;
    bit error;
    reg_access(write, addr, 32'hFFFF_FFFF, rdata, error, size);
    if (!error)
      fail($sformatf("%s: %s of %h size %0d answered OKAY, expected ERROR", what, write ? "write" : "read", addr,
                     size));
  endtask

  // the slave idles with OKAY and no wait state, and in reset too
  always @(posedge hclk) begin
    if (bench_ready && judging) begin
      if (!hresetn) begin
        bus_reset_edges++;
        if (bus_reset_edges > 1 && (!hreadyout || hresp))
          fail("hreadyout low or hresp high while hresetn is low");
      end else begin
        bus_reset_edges = 0;
        if (!bus_busy && (!hreadyout || hresp))
          fail("hreadyout low or hresp high with no transfer");
      end
    end
  end

  // TAP master: drives on the falling edge, samples tdo on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = 64'h0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit unused;
    logic [63:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, {60'h0, code}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(length, data_in, data_out);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %h, expected %h", what, value[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(input string what);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_A5C3 ^ 64'(pick(256));
    tap_dr(16, pattern, value);
    if (value[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("%s: BYPASS shifted %h out for %h, expected %h", what, value[15:0], pattern[15:0],
                     {pattern[14:0], 1'b0}));
  endtask

  // IDCODE loaded and read through the pause states, and scans that skip
  // Run-Test/Idle or the shift
  task automatic tap_check_paused();
    bit unused;
    logic [63:0] low_half;
    logic [63:0] high_half;
    logic [63:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {62'h0, IR_IDCODE[1:0]}, captured);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {62'h0, IR_IDCODE[3:2]}, high_half);
    if ({high_half[1:0], captured[1:0]} != 4'b0001)
      fail("instruction register captured a wrong value across Pause-IR");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(16, 64'h0, low_half);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(16, 64'h0, high_half);
    if ({high_half[15:0], low_half[15:0]} != IDCODE_VALUE)
      fail($sformatf("IDCODE read across Pause-DR gave %h", {high_half[15:0], low_half[15:0]}));
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_check_idcode("after scans through the pause states");
  endtask

  task automatic tap_bist_status(output logic [63:0] status);
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_BITS, 64'h0, status);
  endtask

  // waiting
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lanes_quiet();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && presenting == 2'b00 &&
           generator[0] == GEN_NONE && generator[1] == GEN_NONE;
  endfunction

  task automatic drain(int limit = 3000);
    int count;
    count = 0;
    while (!(lanes_quiet() && outstanding[0] == 0 && outstanding[1] == 0)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        for (int lane = 0; lane < 2; lane++)
          for (int wave = 0; wave < 16; wave++)
            if (pending[lane][wave].size() > 0)
              $display("lane %0d wave %0d: %0d pending, head tag %h address %h taken at edge %0d", lane, wave,
                       pending[lane][wave].size(), pending[lane][wave][0].tag, pending[lane][wave][0].addr,
                       pending[lane][wave][0].edge_number);
        fail($sformatf("requests not returned within %0d cycles (%0d and %0d outstanding, %0d fills owed)", limit,
                     outstanding[0], outstanding[1], l2_pending.size()));
      end
    end
  endtask

  task automatic wait_sent(int limit = 2000);
    int count;
    count = 0;
    while (!(lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && presenting == 2'b00)) begin
      @(posedge clk);
      count++;
      if (count > limit)
        fail("requests not taken in time");
    end
  endtask

  task automatic wait_ready(int limit = 200);
    int count;
    count = 0;
    while (core_open != 2'b11 || bist_phase != 0) begin
      @(posedge clk);
      count++;
      if (count > limit)
        fail("ready did not rise");
    end
  endtask

  task automatic wait_l2_sector(logic [42:0] sector, int count, int limit = 200);
    int edges;
    edges = 0;
    while (!(l2_sector_requests.exists(sector) && l2_sector_requests[sector] >= count)) begin
      @(posedge clk);
      edges++;
      if (edges > limit)
        fail($sformatf("no L2 read for sector %h", {sector, 5'h0}));
    end
  endtask

  task automatic wait_l2_owed(int limit = 400);
    int edges;
    edges = 0;
    while (l2_pending.size() > 0) begin
      @(posedge clk);
      edges++;
      if (edges > limit)
        fail("L2 model still owes fills");
    end
  endtask

  function automatic int l2_reads_of(logic [47:0] addr);
    logic [42:0] sector;
    sector = addr[47:5];
    return l2_sector_requests.exists(sector) ? l2_sector_requests[sector] : 0;
  endfunction

  // load a set of hot sectors, every bank, sets 0 to sets-1, both sectors
  task automatic warm(int sets);
    for (int set = 0; set < sets; set++)
      for (int bank = 0; bank < 8; bank++)
        for (int sector = 0; sector < 2; sector++)
          send((bank + sector) % 2, hot_addr(bank, set, sector), (set * 2 + sector) % 16);
    drain();
  endtask

  // a reset pulse that falls a part of the period after the clock edge at which it is started,
  // and rises away from the edge
  task automatic reset_pulse(bit cold, int low_cycles, real phase = 0.37);
    #(clk_period * phase);
    if (cold)
      cold_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    wait_edges(low_cycles);
    #(clk_period * 0.21);
    if (cold)
      cold_rst_n = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  task automatic core_reset(int low_cycles, real phase = 0.37);
    @(posedge clk);
    reset_pulse(1'b0, low_cycles, phase);
  endtask

  task automatic cold_reset(int low_cycles, real phase = 0.37);
    @(posedge clk);
    reset_pulse(1'b1, low_cycles, phase);
  endtask

  // the lane must take exactly the credits it holds: with credits held back,
  // the number of returns stops at the filter unit's buffer size
  task automatic credit_probe(int lane, string what);
    int limit;
    filter_mode[lane] = FILTER_HOLD;
    for (int index = 0; index < RET_CREDITS - held[lane] + 4; index++)
      send(lane, hot_addr(index % 8, 0, 0), 6 + index % 4);
    limit = 0;
    while (held[lane] < RET_CREDITS) begin
      @(posedge clk);
      limit++;
      if (limit > 600)
        fail($sformatf("%s: lane %0d returned %0d and then stopped, so credits were lost", what, lane, held[lane]));
    end
    wait_edges(40);
    filter_mode[lane] = FILTER_NOW;
    drain();
  endtask

  // counters against the bench's own count of L2 reads
  task automatic check_miss_count(string what);
    logic [31:0] value;
    reg_read(REG_MISSES, value);
    if (longint'(value) != l2_requests - l2_count_base)
      fail($sformatf("%s: MISS_COUNT reads %0d, %0d L2 reads were taken", what, value, l2_requests - l2_count_base));
  endtask

  // four lines of one sector in each set of every bank, outstanding together so that
  // they take the four ways, hit again; the other sectors are then loaded in set order,
  // so that a valid bit set by the fill of another set shows as a hit with wrong data
  task automatic check_sets();
    logic [47:0] lines [$];
    longint reads;
    longint at_edge;
    int first;
    l2_hold = 1'b1;
    for (int batch = 0; batch < 16; batch++) begin
      first = lines.size();
      for (int set = 2 * batch; set < 2 * batch + 2; set++)
        for (int line = 0; line < 4; line++)
          for (int bank = 0; bank < 8; bank++) begin
            lines.push_back(fresh_addr(bank, set, 0));
            send(line % 2, lines[lines.size() - 1], lines.size() % 16);
          end
      wait_sent();
      for (int index = first; index < lines.size(); index++)
        wait_l2_sector(lines[index][47:5], 1, 400);
      l2_release_all(cycle + 2);
      drain();
    end
    l2_hold = 1'b0;
    reads = l2_requests;
    foreach (lines[index])
      send((index / 8 + 1) % 2, {lines[index][47:5], 5'(index)}, (index + 5) % 16);
    drain();
    if (l2_requests != reads)
      fail($sformatf("%0d loaded sectors of four lines per set missed again", l2_requests - reads));
    foreach (lines[index])
      send((index / 8) % 2, {lines[index][47:6], 1'b1, 5'(index)}, (index + 9) % 16);
    drain(6000);
    foreach (lines[index])
      if (l2_reads_of({lines[index][47:6], 1'b1, 5'h0}) != 1)
        fail($sformatf("sector %h of a line with one sector loaded sent %0d L2 reads, expected 1",
                       {lines[index][47:6], 1'b1, 5'h0}, l2_reads_of({lines[index][47:6], 1'b1, 5'h0})));

    // a line replaced in sets 24 and 27, each followed on the next cycle by a hit in
    // the neighbouring set; four rounds take the victim through the four ways
    for (int round = 0; round < 4; round++) begin
      at_edge = cycle + 4;
      for (int bank = 0; bank < 8; bank++) begin
        send(0, fresh_addr(bank, 24, 0), bank, 0, 1'b0, at_edge);
        send(0, {lines[(25 * 4) * 8 + bank][47:5], 5'h3}, 8 + bank);
        send(1, fresh_addr((bank + 4) % 8, 27, 1), bank, 0, 1'b0, at_edge);
        send(1, {lines[(26 * 4) * 8 + (bank + 4) % 8][47:5], 5'h3}, 8 + bank);
      end
      drain();
    end
    for (int bank = 0; bank < 8; bank++)
      if (l2_reads_of(lines[(25 * 4) * 8 + bank]) != 1 || l2_reads_of(lines[(26 * 4) * 8 + bank]) != 1)
        fail($sformatf("bank %0d: a hit right behind a line replaced in the next set went to L2", bank));

    // one new line per set in each round, with no other fill in its set before it is
    // requested again; four rounds take the victim through the four ways, first with
    // sector 0 and then with sector 1
    for (int round = 0; round < 8; round++) begin
      lines.delete();
      for (int set = 0; set < 32; set++)
        for (int bank = 0; bank < 8; bank++) begin
          lines.push_back(fresh_addr(bank, set, round / 4));
          send(bank % 2, lines[lines.size() - 1], set % 16);
        end
      drain(4000);
      reads = l2_requests;
      foreach (lines[index])
        send((index + 1) % 2, {lines[index][47:5], 5'(index)}, (index + 3) % 16);
      drain();
      if (l2_requests != reads)
        fail($sformatf("round %0d: %0d sectors of replaced lines missed again after their fill", round,
                       l2_requests - reads));

      // the victim had both sectors valid, so the new line's other sector must miss
      foreach (lines[index])
        send(index % 2, {lines[index][47:6], !lines[index][5], 5'(index)}, (index + 6) % 16);
      drain(4000);
      foreach (lines[index])
        if (l2_reads_of({lines[index][47:6], !lines[index][5], 5'h0}) != 1)
          fail($sformatf("round %0d: the other sector of new line %h sent %0d L2 reads, expected 1", round,
                         lines[index], l2_reads_of({lines[index][47:6], !lines[index][5], 5'h0})));
    end
  endtask

  // the line hit last in a set is never the next victim, whatever the other sets touch
  task automatic check_recent(int bank);
    logic [47:0] lines [32][4];
    logic [47:0] addr;
    logic [31:0] ctrl;
    int polls;

    // empty sets take ways 0 to 3 in the order of their misses, so one lane loads them
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CTRL, ctrl);
      polls++;
      if (polls > 20)
        fail("CTRL.INVALIDATE did not clear");
    end while (ctrl != 0);
    for (int set = 0; set < 32; set++)
      for (int way = 0; way < 4; way++) begin
        lines[set][way] = fresh_addr(bank, set, way % 2);
        send(0, lines[set][way], set % 16);
      end
    drain(4000);

    // hit way 0, touch ways 1 and 3 of the neighbouring set, then replace a line
    for (int set = 0; set < 32; set++) begin
      send(set % 2, {lines[set][0][47:5], 5'h7}, 1);
      drain();
      send(0, {lines[set ^ 1][1][47:5], 5'h9}, 2);
      drain();
      send(1, {lines[set ^ 1][3][47:5], 5'hB}, 3);
      drain();
      addr = fresh_addr(bank, set, 0);
      send(0, addr, 4);
      drain();
      send(1, {lines[set][0][47:5], 5'hD}, 5);
      drain();
      if (l2_reads_of(lines[set][0]) != 1)
        fail($sformatf("bank %0d set %0d: the line hit last was replaced by the next miss", bank, set));
    end
  endtask

  // every miss entry of a bank with a waiter, allocated while L2 takes no read, so
  // that the entries wait to be sent; with both lanes idle, ready stays high while
  // the replays drain
  task automatic check_entries(int bank, int sectors);
    logic [47:0] lines [$];
    int edges;
    l2_hold = 1'b1;
    l2_ready_percent = 0;
    for (int index = 0; index < sectors; index++) begin
      lines.push_back(fresh_addr(bank, index % 32, (index + bank + 1) % 2));
      send(0, lines[index], index % 16);
      send(1, {lines[index][47:5], 5'h11}, (index + 7) % 16);
    end
    wait_sent(4000);

    // full waiter lists, newest entry first, so that each is written while the older
    // entries still hold two waiters
    for (int index = sectors - 1; index >= 0; index--)
      if (index % 4 == 0 || index % 8 == 3) begin
        send(index % 2, {lines[index][47:5], 5'h13}, (index + 3) % 16);
        send((index + 1) % 2, {lines[index][47:5], 5'h15}, (index + 11) % 16);
      end
    wait_sent(4000);
    wait_edges(20);
    l2_ready_percent = 100;
    foreach (lines[index])
      wait_l2_sector(lines[index][47:5], 1, 400);
    wait_edges(20);
    foreach (lines[index])
      if (l2_reads_of(lines[index]) != 1)
        fail($sformatf("bank %0d: two requests to sector %h sent %0d L2 reads", bank, lines[index],
                       l2_reads_of(lines[index])));
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    edges = 0;
    while (outstanding[0] + outstanding[1] > 0) begin
      @(posedge clk);
      if (req_ready != 2'b11)
        fail($sformatf("bank %0d: ready fell with both lanes idle while replays drained", bank));
      edges++;
      if (edges > 2000)
        fail($sformatf("bank %0d: waiters of every entry not returned", bank));
    end
  endtask

  // with every bank's miss queue full, the miss port takes the banks round-robin
  task automatic check_miss_order();
    int first;
    int seen;
    l2_ready_percent = 0;
    for (int index = 0; index < 32; index++)
      send(index % 2, fresh_addr(index % 8, 26 + index / 8, index % 2), index % 16);
    wait_sent();
    wait_edges(40);
    first = l2_bank_order.size();
    l2_ready_percent = 100;
    while (l2_bank_order.size() < first + 16)
      @(posedge clk);
    for (int round = 0; round < 2; round++) begin
      seen = 0;
      for (int index = 0; index < 8; index++)
        seen |= 1 << l2_bank_order[first + 8 * round + index];
      if (seen != 8'hFF)
        fail($sformatf("L2 reads %0d to %0d with every miss queue full came from banks %b, not once from each",
                       8 * round, 8 * round + 7, 8'(seen)));
    end
    drain();
  endtask

  // writeback select takes the awake waves of a lane round-robin: with returns held,
  // one request in each of the 16 waves, then credits
  task automatic check_select(int lane);
    int limit;
    filter_mode[lane] = FILTER_HOLD;
    for (int index = held[lane]; index < RET_CREDITS; index++)
      send(lane, hot_addr(index % 8, 1, lane), 0);
    limit = 0;
    while (held[lane] < RET_CREDITS) begin
      @(posedge clk);
      limit++;
      if (limit > 400)
        fail("returns did not use up the credits");
    end
    for (int index = 0; index < 16; index++)
      send(lane, hot_addr(index % 8, 2 + index % 2, 1 - lane), (index * 7) % 16);
    wait_sent();
    wait_edges(40);
    select_order.delete();
    select_lane = lane;
    filter_mode[lane] = FILTER_NOW;
    drain();
    select_lane = -1;
    if (select_order.size() != 16)
      fail($sformatf("lane %0d returned %0d of 16 waves", lane, select_order.size()));
    for (int index = 1; index < 16; index++)
      if (select_order[index] != (select_order[index - 1] + 1) % 16)
        fail($sformatf("lane %0d returned wave %0d after wave %0d with every wave awake", lane, select_order[index],
                       select_order[index - 1]));
  endtask

  // tests
  // the resets start high and fall, so that the TAP's asynchronous clear sees an edge
  task automatic power_up();
    rst_n = 1'b1;
    cold_rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    cold_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 17'h0;
    wait_edges(12);
    #(0.3);
    trst_n = 1'b1;
    tms = 1'b0;
    tck_running = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_edges(4);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    cold_rst_n = 1'b1;
    wait_ready();
    l2_count_base = l2_requests;
  endtask

  // the core and L2 as after power-up, for the next test of a run
  task automatic restart();
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    filter_mode[0] = FILTER_NOW;
    filter_mode[1] = FILTER_NOW;
    generator_rate = 70;
    l2_hold = 1'b0;
    l2_latency_min = 12;
    l2_latency_max = 40;
    l2_ready_percent = 100;
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    cold_rst_n = 1'b0;
    wait_edges(8);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    cold_rst_n = 1'b1;
    wait_ready();
    l2_count_base = l2_requests;
  endtask

  task automatic test_latency();
    longint reads;
    warm(2);
    reads = l2_requests;
    for (int index = 0; index < 32; index++)
      send(index % 2, hot_addr((index / 2) % 8, (index / 16) % 2, index % 2), index % 16, 20, 1'b1);
    drain();
    for (int index = 0; index < 16; index++) begin
      send(0, hot_addr(index % 8, 1, 0), index, 20, 1'b1);
      send(1, hot_addr((index + 3) % 8, 0, 1), 15 - index, 20, 1'b1);
    end
    drain();
    for (int index = 0; index < 24; index++)
      send(index % 2, hot_addr(index % 8, 0, 0), index % 5, index % 3, 1'b1);
    drain();

    // four hits in a row to one bank launch on its four credits without a wait and
    // return on consecutive edges
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 4; index++) begin
        send(0, hot_addr(bank, index % 2, index / 2), 8 + index);
        send(1, hot_addr((bank + 4) % 8, (index + 1) % 2, index / 2), 8 + index);
      end
      drain();
      for (int lane = 0; lane < 2; lane++)
        for (int index = 1; index < 4; index++)
          if (last_return_edge[lane][8 + index] != last_return_edge[lane][8] + index)
            fail($sformatf("lane %0d: four hits in a row to bank %0d did not return on consecutive edges", lane,
                           lane == 0 ? bank : (bank + 4) % 8));
    end
    if (l2_requests != reads)
      fail("hits of loaded sectors went to L2");
    if (qualified_hits < 48)
      fail($sformatf("only %0d hits met the latency conditions", qualified_hits));
    if (latency_min != latency_max)
      fail($sformatf("isolated hits took from %0d to %0d cycles, banks or lanes differ", latency_min, latency_max));
    $display("note %0d isolated hits measured", qualified_hits);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
  endtask

  task automatic test_peak();
    longint reads;
    longint window_start;
    longint window_returns;
    real bytes;
    warm(4);
    reads = l2_requests;
    generator[0] = GEN_PEAK;
    generator[1] = GEN_PEAK;
    wait_edges(200);
    window_start = cycle;
    window_returns = returns[0] + returns[1];
    wait_edges(1000);
    window_returns = returns[0] + returns[1] - window_returns;
    bytes = 32.0 * real'(window_returns) / real'(cycle - window_start);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    if (l2_requests != reads)
      fail("hits of loaded sectors went to L2");
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes);
  endtask

  task automatic test_workload();
    longint window_returns;
    longint window_fills;
    longint window_reads;

    // with L2 answering in exactly 33 cycles, each bank's fill writes and replays fall into the
    // return slots that its later misses leave, so the lanes take a request on every edge; with
    // fills spread over 30 to 40 cycles, fresh hits meet them in the bank, lose their reserved
    // slots, and the bubbles hold the run at about 1.7 returns per cycle
    l2_latency_min = 33;
    l2_latency_max = 33;
    warm(4);
    generator[0] = GEN_WORKLOAD;
    generator[1] = GEN_WORKLOAD;
    wait_edges(300);
    window_returns = returns[0] + returns[1];
    window_fills = fills_sent;
    window_reads = l2_requests;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    wait_edges(2000);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    window_returns = returns[0] + returns[1] - window_returns;
    window_fills = fills_sent - window_fills;
    window_reads = l2_requests - window_reads;
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    $display("note workload window: %0.2f returns, %0.2f fills and %0.2f L2 reads per cycle",
             real'(window_returns) / 2000.0, real'(window_fills) / 2000.0, real'(window_reads) / 2000.0);
    if (window_fills < 1500 || window_returns < 3000)
      fail("workload did not keep the lanes and the fill port busy");
    check_miss_count("workload");
  endtask

  task automatic test_misses();
    int reads_before[8];
    logic [47:0] addr;
    logic [47:0] lines [5];
    int count;
    int reads;
    int low_cycles;
    int entries;
    longint at_edge;

    warm(4);

    // waiters: up to four per entry, then a further entry with its own read
    l2_hold = 1'b1;
    for (int requests = 1; requests <= 9; requests++) begin
      addr = fresh_addr(requests % 8, 9, requests % 2);
      for (int index = 0; index < requests; index++)
        send(index % 2, {addr[47:5], 5'(index)}, index);
      wait_sent();
      wait_edges(40);
      reads = l2_reads_of(addr);
      if (reads != (requests + 3) / 4)
        fail($sformatf("%0d requests to one absent sector sent %0d L2 reads, expected %0d", requests, reads,
                       (requests + 3) / 4));
    end
    l2_release_all(cycle + 2);
    drain();

    // both lanes to one absent sector in one cycle, and to one valid sector
    for (int index = 0; index < 8; index++)
      reads_before[index] = l2_bank_requests[index];
    for (int index = 0; index < 8; index++) begin
      at_edge = cycle + 4;
      addr = fresh_addr(index, 10, index % 2);
      send(0, addr, index, 0, 1'b0, at_edge);
      send(1, addr, 15 - index, 0, 1'b0, at_edge);
      send(0, hot_addr(index, 1, 1), index, 0, 1'b0, at_edge + 1);
      send(1, hot_addr(index, 1, 1), 15 - index, 0, 1'b0, at_edge + 1);
      wait_sent();
    end
    wait_edges(40);
    for (int index = 0; index < 8; index++)
      if (l2_bank_requests[index] - reads_before[index] != 1)
        fail($sformatf("both lanes to one absent sector of bank %0d sent %0d L2 reads", index,
                       l2_bank_requests[index] - reads_before[index]));
    l2_release_all(cycle + 2);
    drain();

    // hit, fill and request in the fill's cycle: sweep a request of the sector
    // and a hit in the same bank around the fill at the pins
    for (int offset = -8; offset <= 12; offset++) begin
      int bank;
      bank = (offset + 8) % 8;
      addr = fresh_addr(bank, 11, (offset + 8) % 2);
      send(0, addr, 1);
      wait_l2_sector(addr[47:5], 1);
      at_edge = cycle + 20;
      l2_release_sector(addr[47:5], at_edge);
      send(1, addr, 2, 0, 1'b0, at_edge + offset);
      send(0, hot_addr(bank, 2, 0), 3, 0, 1'b0, at_edge + offset);
      if (offset % 3 == 0)
        send(0, addr, 4, 0, 1'b0, at_edge + offset + 1);
      drain();
      if (l2_reads_of(addr) != 1)
        fail($sformatf("a request %0d cycles from its sector's fill sent another L2 read", offset));
    end

    // two misses to both sectors of one absent line
    addr = fresh_addr(2, 12, 0);
    send(0, addr, 1);
    send(1, {addr[47:6], 1'b1, 5'h3}, 1);
    wait_sent();
    wait_edges(40);
    if (l2_reads_of(addr) != 1 || l2_reads_of({addr[47:6], 1'b1, 5'h0}) != 1)
      fail("misses to the two sectors of one line did not send one L2 read each");
    l2_release_all(cycle + 2);
    drain();

    // a second request to an absent line, one to four cycles behind the first on one
    // lane, reads the tags on or after the edge at which the first writes its victim's
    // tag: it joins the entry, or misses in the same way for the other sector
    for (int distance = 1; distance <= 4; distance++)
      for (int sector = 0; sector < 2; sector++) begin
        addr = fresh_addr(distance + 3 * sector, 12, 0);
        at_edge = cycle + 4;
        send(0, addr, 1, 0, 1'b0, at_edge);
        send(0, {addr[47:6], 1'(sector), 5'h9}, 2, 0, 1'b0, at_edge + distance);
        wait_sent();
        wait_edges(40);
        if (l2_reads_of(addr) != 1 || (sector == 1 && l2_reads_of({addr[47:6], 1'b1, 5'h0}) != 1))
          fail($sformatf("requests %0d cycles apart to sectors 0 and %0d of one absent line sent %0d and %0d L2 reads",
                         distance, sector, l2_reads_of(addr), l2_reads_of({addr[47:6], 1'b1, 5'h0})));
        l2_release_all(cycle + 2);
        drain();
        reads = l2_requests;
        send(1, {addr[47:6], 1'b0, 5'h4}, 3);
        send(1, {addr[47:6], 1'(sector), 5'h5}, 3);
        drain();
        if (l2_requests != reads)
          fail($sformatf("a line loaded by two requests %0d cycles apart missed again", distance));
      end

    // five absent lines in one set: the fifth stalls the bank
    for (int index = 0; index < 5; index++)
      lines[index] = fresh_addr(3, 7, index % 2);
    reads = l2_bank_requests[3];
    for (int index = 0; index < 5; index++)
      send(0, lines[index], index);
    wait_sent();
    wait_edges(60);
    if (l2_bank_requests[3] - reads != 4)
      fail($sformatf("five absent lines in one set sent %0d L2 reads, expected 4", l2_bank_requests[3] - reads));

    // the stalled bank holds back lane 0 once its credits are used, and lane 1 runs on
    for (int index = 0; index < 12; index++)
      send(0, hot_addr(3, index % 4, index % 2), 8);
    for (int index = 0; index < 40; index++)
      send(1, hot_addr(index % 8 == 3 ? 4 : index % 8, index % 4, 0), 9);
    low_cycles = 0;
    count = 0;
    while (lane_queue[1].size() > 0 || presenting[1]) begin
      @(posedge clk);
      if (!req_ready[1])
        low_cycles++;
      count++;
      if (count > 400)
        fail("lane 1 was held by a bank stall that it does not use");
    end
    wait_edges(20);
    if (req_ready[0] || lane_queue[0].size() == 0)
      fail("lane 0 ready stayed high with its requests queued behind a stalled bank");
    $display("note lane 1 ready low for %0d of %0d cycles while bank 3 stalled lane 0", low_cycles, count);
    l2_release_sector(lines[0][47:5], cycle + 2);
    wait_l2_sector(lines[4][47:5], 1);
    l2_release_all(cycle + 2);
    drain();

    // every miss entry of one bank in use
    reads = l2_bank_requests[5];
    for (int index = 0; index < 56; index++)
      send(index % 2, fresh_addr(5, 4 + (index / 2) % 28, index % 2), index % 16);
    wait_edges(300);
    count = l2_bank_requests[5] - reads;
    if (count < 16 || count > 48)
      fail($sformatf("bank 5 sent %0d L2 reads with every fill held, expected 16 to 48 miss entries", count));
    $display("note bank 5 holds %0d miss entries", count);
    entries = count;
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();

    // a stall with the fills answered at random
    for (int index = 0; index < 40; index++)
      send(index % 2, fresh_addr(6, 13, index % 2), index % 16, pick(2));
    drain();

    // set state, replacement, every miss entry, and the miss port's order
    check_sets();
    for (int bank = 0; bank < 8; bank++)
      check_entries(bank, entries);
    check_miss_order();
    check_miss_count("misses");
    check_recent(0);
  endtask

  task automatic test_order();
    logic [47:0] addr;
    logic [47:0] second;
    longint at_edge;
    longint fill_at;
    int wait_max;
    int ready_low;
    int starved_bank[10] = '{0, 1, 6, 7, 0, 0, 3, 2, 5, 4};

    warm(4);

    // one wave alone returns on every cycle, on both lanes
    watch_wave[0] = 5;
    watch_wave[1] = 9;
    for (int index = 0; index < 48; index++) begin
      send(0, hot_addr(index % 8, (index / 8) % 4, 0), 5);
      send(1, hot_addr((index + 4) % 8, (index / 8) % 4, 1), 9);
    end
    drain();
    if (watch_count[0] != 48 || watch_count[1] != 48 || watch_gaps[0] != 0 || watch_gaps[1] != 0)
      fail($sformatf("one wave of back-to-back hits returned with gaps (%0d and %0d)", watch_gaps[0],
                     watch_gaps[1]));
    watch_wave[0] = -1;
    watch_wave[1] = -1;

    // the same with credits coming back at random, so heads advance at all phases
    filter_mode[0] = FILTER_RANDOM;
    filter_mode[1] = FILTER_RANDOM;
    filter_percent = 45;
    for (int index = 0; index < 64; index++) begin
      send(0, hot_addr(index % 8, index % 4, 1), 3, pick(2));
      send(1, hot_addr((index + 1) % 8, index % 4, 0), 3 + index % 2, pick(2));
    end
    drain();
    filter_mode[0] = FILTER_NOW;
    filter_mode[1] = FILTER_NOW;

    // a wave that hits overtakes a wave that missed
    l2_hold = 1'b1;
    addr = fresh_addr(1, 14, 0);
    send(0, addr, 1);
    for (int index = 0; index < 16; index++)
      send(0, hot_addr(index % 8, 2, 0), 2 + index % 4);
    wait_sent();
    at_edge = cycle;
    while (outstanding[0] != 1) begin
      @(posedge clk);
      if (cycle - at_edge > 200)
        fail("hits of other waves were held behind a wave with a miss");
    end
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();

    // head advance races: a miss at the head of a wave, hits behind it arriving
    // around the cycle in which the miss returns
    l2_hold = 1'b1;
    for (int offset = -4; offset <= 14; offset++) begin
      addr = fresh_addr((offset + 8) % 8, 15, 1);
      send(0, addr, 3);
      wait_l2_sector(addr[47:5], 1);
      at_edge = cycle + 16;
      l2_release_sector(addr[47:5], at_edge);
      send(0, hot_addr(offset & 7, 3, 0), 3, 0, 1'b0, at_edge + offset);
      send(0, hot_addr((offset + 3) & 7, 3, 1), 3);
      drain();
    end
    l2_hold = 1'b0;

    // table writes on head advance edges: B and then C join the wave of an isolated
    // hit A, one to nine cycles behind it, so that B's row is written on the edge at
    // which A advances (B six cycles behind) and C's on the edge at which B moves up
    for (int distance = 1; distance <= 9; distance++)
      for (int third = 0; third <= 3; third++) begin
        at_edge = cycle + 4;
        for (int lane = 0; lane < 2; lane++) begin
          send(lane, hot_addr((distance + 4 * lane) % 8, 0, lane), 6 + lane, 0, 1'b1, at_edge);
          send(lane, hot_addr((distance + 4 * lane + 3) % 8, 1, lane), 6 + lane, 0, 1'b1, at_edge + distance);
          if (third > 0)
            send(lane, hot_addr((distance + 4 * lane + 5) % 8, 2, 1 - lane), 6 + lane, 0, 1'b1,
                 at_edge + distance + third);
        end
        drain();
      end

    // A and B of one wave wait with their data in while the filter unit holds every
    // credit, and C's row is written around the edge at which A advances when the
    // credits come back, so that C is the node after the new head B
    for (int shift = -4; shift <= 6; shift++) begin
      filter_mode[0] = FILTER_HOLD;
      for (int index = held[0]; index < RET_CREDITS; index++)
        send(0, hot_addr(index % 8, 3, 0), 10);
      at_edge = cycle;
      while (held[0] < RET_CREDITS) begin
        @(posedge clk);
        if (cycle - at_edge > 200)
          fail("returns did not use up the credits");
      end
      send(0, hot_addr((shift + 8) % 8, 2, 0), 7);
      send(0, hot_addr((shift + 11) % 8, 2, 1), 7);
      wait_sent();
      wait_edges(20);
      at_edge = cycle + 4;
      send(0, hot_addr((shift + 13) % 8, 3, 1), 7, 0, 1'b1, at_edge);
      while (cycle < at_edge + 1 + shift)
        @(posedge clk);
      filter_mode[0] = FILTER_NOW;
      drain();
    end

    // replays meet a lane full of fresh hits at every station, on both lanes
    wait_max = 0;
    for (int scenario = 0; scenario < 10; scenario++) begin
      int lane;
      int bank;
      bit pair;
      lane = scenario % 2;
      pair = scenario == 4 || scenario == 5;
      bank = pair ? scenario - 4 : starved_bank[scenario];
      l2_hold = 1'b1;
      addr = fresh_addr(bank, 16 + scenario, 0);
      second = fresh_addr((bank + 4) % 8, 16 + scenario, 1);
      for (int index = 0; index < 4; index++)
        send(lane, addr, index);
      if (pair)
        for (int index = 0; index < 4; index++)
          send(lane, second, 4 + index);
      wait_l2_sector(addr[47:5], 1);
      if (pair)
        wait_l2_sector(second[47:5], 1);
      wait_sent();
      stream_waves = 8;
      stream_skip = pair ? -1 : bank % 4;
      generator[lane] = GEN_STREAM;
      wait_edges(30);
      fill_at = cycle + 2;
      l2_release_all(fill_at);
      l2_hold = 1'b0;
      ready_low = 0;
      at_edge = cycle;
      while (pending[lane][0].size() + pending[lane][1].size() + pending[lane][2].size() + pending[lane][3].size() +
             pending[lane][4].size() + pending[lane][5].size() + pending[lane][6].size() + pending[lane][7].size() > 0) begin
        @(posedge clk);
        if (!req_ready[lane])
          ready_low++;
        if (cycle - fill_at > REPLAY_BOUND)
          fail($sformatf("replays of bank %0d on lane %0d not returned %0d cycles after the fill", bank, lane,
                         REPLAY_BOUND));
      end
      for (int wave = 0; wave < 8; wave++)
        if (last_return_edge[lane][wave] > fill_at && int'(last_return_edge[lane][wave] - fill_at) > wait_max)
          wait_max = int'(last_return_edge[lane][wave] - fill_at);
      generator[lane] = GEN_NONE;
      stream_skip = -1;
      drain();
      if (!pair && ready_low == 0)
        fail("replays starved by fresh hits of other columns did not bring ready low");
    end
    $display("note replays behind fresh hits returned at most %0d cycles after their fill", wait_max);

    // writeback select order with every wave awake
    check_select(0);
    check_select(1);
    check_miss_count("order");
  endtask

  // withdraw what is offered, which is safe only while ready is low, and offer
  // one request per lane to be taken at the first edge with ready high
  task automatic offer_first(logic [47:0] addr0, logic [47:0] addr1, int wave);
    if (req_ready != 2'b00)
      fail("requests withdrawn while ready is high");
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    lane_queue[0].delete();
    lane_queue[1].delete();
    presenting = 2'b00;
    first_access_edge[0] = -1;
    first_access_edge[1] = -1;
    send(0, addr0, wave, 0, 1'b0, 0, 1'b1);
    send(1, addr1, wave, 0, 1'b0, 0, 1'b1);
  endtask

  task automatic offer_after_reset(logic [47:0] addr0, logic [47:0] addr1, int wave);
    @(negedge clk);
    while (reset_edges <= RESET_EDGES)
      @(negedge clk);
    offer_first(addr0, addr1, wave);
  endtask

  task automatic check_first_access(string what);
    for (int lane = 0; lane < 2; lane++)
      if (first_access_edge[lane] != ready_rise_edge[lane])
        fail($sformatf("%s: lane %0d did not take its request at the first edge with ready high", what, lane));
  endtask

  task automatic test_reset_core();
    bit old_epoch;
    int stale;
    int reused;
    longint released;
    logic [47:0] addr;
    logic [9:0] owed_id;
    logic [31:0] value;

    // every reset below is taken with fills owed, so that the epoch is seen to drop them
    warm(4);

    // rst_n in mid-traffic with every miss entry of bank 2 waiting on L2 and
    // the filter unit holding returns
    l2_hold = 1'b1;
    filter_mode[0] = FILTER_HOLD;
    for (int index = 0; index < 60; index++)
      send(index % 2, fresh_addr(2, 4 + index % 28, index % 2), index % 16);
    generator_rate = 80;
    generator[1] = GEN_RANDOM;
    wait_edges(200);
    if (!epoch_known)
      fail("no L2 read before the reset");
    old_epoch = epoch_value;
    credit_noise = 1'b1;
    fork
      core_reset(24);
    join_none
    offer_after_reset(hot_addr(2, 0, 0), hot_addr(5, 1, 1), 0);
    wait (rst_n == 1'b1);
    released = cycle;
    credit_noise = 1'b0;
    filter_mode[0] = FILTER_NOW;
    wait_ready();
    check_first_access("first rst_n");
    $display("note ready rose %0d edges after rst_n", ready_rise_edge[0] - released);

    // tags were cleared: loaded sectors miss, and new misses in bank 2 reuse the
    // entries that the stale fills name
    for (int index = 0; index < 24; index++)
      send(index % 2, fresh_addr(2, 4 + index % 28, 1), index % 16);
    wait_sent();
    wait_edges(40);
    if (l2_reads_of(hot_addr(2, 0, 0)) < 2 || l2_reads_of(hot_addr(5, 1, 1)) < 2)
      fail("a sector loaded before rst_n was not read again after it");
    if (epoch_value == old_epoch)
      fail("the epoch did not flip");
    stale = 0;
    reused = 0;
    foreach (l2_pending[index]) begin
      if (l2_pending[index].stale) begin
        stale++;
        foreach (l2_pending[other])
          if (!l2_pending[other].stale && l2_pending[other].id[8:0] == l2_pending[index].id[8:0])
            reused++;
      end
    end
    if (reused == 0)
      fail("no miss after the reset reused an entry that a stale fill names");
    $display("note %0d stale fills delivered after the reset, %0d to entries waiting again", stale, reused);
    l2_release_stale(cycle + 2);
    wait_edges(stale + 20);
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();

    // the counters and the credits restarted
    check_miss_count("after rst_n");
    credit_probe(0, "after rst_n with returns held");
    credit_probe(1, "after rst_n");

    // two resets with a read owed from before the first: FILLS_OWED keeps it through the
    // first, L2 delivers that fill while the second holds rst_n low (on its second, eighth
    // and last edge), and after the second release, whose epoch is the one that the fill
    // carries, new misses take its miss entry again
    for (int late = 0; late < 3; late++) begin
      l2_hold = 1'b1;
      addr = fresh_addr(6, 20, late % 2);
      send(0, addr, 2);
      wait_l2_sector(addr[47:5], 1);
      owed_id = l2_pending[l2_pending.size() - 1].id;
      fork
        core_reset(8);
      join_none
      wait (rst_n == 1'b0);
      wait (rst_n == 1'b1);
      wait_ready();
      wait_edges(STATUS_QUIET_EDGES);
      reg_read(REG_STATUS, value);
      if (!value[STATUS_FILLS_OWED])
        fail($sformatf("STATUS reads %h after rst_n with the fill of %h owed from before it", value, owed_id));
      fork
        core_reset(14);
      join_none
      wait (rst_n == 1'b0);
      l2_release_stale(cycle + 2 + 6 * late);
      wait (rst_n == 1'b1);
      released = cycle;
      if (l2_pending.size() > 0 || !fill_edge.exists(addr[47:5]) || fill_edge[addr[47:5]] > released)
        fail("the fill owed from before two resets was not delivered while the second held rst_n low");
      wait_ready();
      if (owed_id[9] != epoch_value)
        fail("the second reset did not bring back the epoch of the owed fill");
      for (int index = 0; index < 6; index++)
        send(index % 2, fresh_addr(6, 21 + index, index % 2), index);
      wait_sent();
      wait_edges(40);
      reused = 0;
      foreach (l2_pending[index])
        if (l2_pending[index].id == owed_id)
          reused++;
      if (reused == 0)
        fail("no miss after two resets took the entry that the dropped fill named");
      l2_release_all(cycle + 2);
      l2_hold = 1'b0;
      drain();
    end
    check_miss_count("after two resets");

    // a second reset with fills arriving during it, then traffic again
    generator_rate = 70;
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(300);
    fork
      core_reset(10);
    join_none
    offer_after_reset(hot_addr(1, 1, 0), hot_addr(1, 1, 0), 3);
    wait_ready();
    check_first_access("second rst_n");
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(300);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    check_miss_count("after the second rst_n");
  endtask

  // a read owed across two releases of rst_n carries the current epoch again, and its fill must
  // not be taken for a new miss of the same entry; at_pins has the read wait at the pins and L2
  // take it at the first edge after the fall, otherwise rst_n falls delay cycles after the request
  task automatic stale_round(bit at_pins, int delay, ref int owed_rounds, ref int reused_rounds);
    logic [47:0] addr;
    logic [47:0] lines [4];
    logic [9:0] stale_id;
    longint reads;
    int bank;
    int edges;
    bit owed;
    bit reused;

    bank = pick(8);
    addr = fresh_addr(bank, pick(32), pick(2));
    l2_hold = 1'b1;
    reads = l2_requests;
    if (at_pins) begin
      l2_ready_percent = 0;
      send(0, addr, 1);
      edges = 0;
      while (!l2_req_valid) begin
        @(posedge clk);
        edges++;
        if (edges > 200)
          fail("bench: no L2 read offered for the request");
      end
      wait_edges(pick(4));
      fork
        core_reset(10, 0.1);
      join_none
      wait (rst_n == 1'b0);
      l2_ready_percent = 100;
      @(posedge clk);
      @(negedge clk);
      if (l2_requests != reads + 1)
        fail("bench: L2 did not take the waiting read at the first edge after rst_n fell");
    end else begin
      l2_ready_percent = 100;
      send(0, addr, 1);
      do
        @(posedge clk);
      while (!(req_valid[0] && req_ready[0]));
      fork
        begin
          wait_edges(delay);
          reset_pulse(1'b0, 10, 0.1 + 0.008 * real'(pick(100)));
        end
      join_none
      wait (rst_n == 1'b0);
    end
    wait (rst_n == 1'b1);

    // the second reset falls during initialization or after ready has risen
    if (chance(30)) begin
      wait_edges(1 + pick(6));
    end else begin
      wait_ready();
      wait_edges(pick(30));
    end
    owed = 1'b0;
    foreach (l2_pending[index])
      if (l2_pending[index].sector == addr[47:5]) begin
        owed = 1'b1;
        stale_id = l2_pending[index].id;
      end
    core_reset(8, 0.1 + 0.008 * real'(pick(100)));
    @(posedge clk);
    @(negedge clk);
    if (owed && stale_id[9] != epoch_value)
      fail("bench: the second release did not bring back the epoch of the owed read");

    // new misses in the same bank, then the stale fill, then their own fills
    for (int index = 0; index < 4; index++) begin
      lines[index] = fresh_addr(bank, pick(32), pick(2));
      send(0, lines[index], 2 + index);
    end
    edges = 0;
    while (edges < 100 && !(l2_reads_of(lines[0]) > 0 && l2_reads_of(lines[1]) > 0 && l2_reads_of(lines[2]) > 0 &&
                            l2_reads_of(lines[3]) > 0)) begin
      @(posedge clk);
      edges++;
    end
    reused = 1'b0;
    foreach (l2_pending[index])
      if (owed && !l2_pending[index].stale && l2_pending[index].id == stale_id)
        reused = 1'b1;
    if (owed) begin
      owed_rounds++;
      l2_release_stale(cycle + 2);
    end
    if (reused)
      reused_rounds++;
    wait_edges(4 + pick(20));
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();
    wait_l2_owed();
  endtask

  task automatic test_stale_fill();
    int owed_rounds;
    int reused_rounds;
    owed_rounds = 0;
    reused_rounds = 0;
    for (int round = 0; round < 6; round++)
      stale_round(1'b1, 0, owed_rounds, reused_rounds);
    for (int delay = 0; delay <= 12; delay++)
      stale_round(1'b0, delay, owed_rounds, reused_rounds);
    if (owed_rounds < 6)
      fail($sformatf("bench: only %0d rounds had a read owed across two releases", owed_rounds));
    $display("note %0d of 19 rounds had a read owed across two releases, %0d had its id sent again before its fill",
             owed_rounds, reused_rounds);
  endtask

  // rst_n at any phase of the cycle, with both lanes offering a request at every edge: no
  // request is taken from the fourth edge after the fall, and the requests taken before
  // are never returned; each lane serves its traffic again after the release
  task automatic test_reset_ready();
    longint served[2];
    int edges;
    l2_ready_percent = 80;
    filter_mode[0] = FILTER_RANDOM;
    filter_mode[1] = FILTER_RANDOM;
    filter_percent = 70;
    warm(4);
    generator_rate = 100;
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    for (int count = 0; count < 30; count++) begin

      // some reads outlast two releases, so that initialization waits for their fills
      if (count % 7 == 3) begin
        l2_latency_min = 150;
        l2_latency_max = 300;
      end else begin
        l2_latency_min = 8;
        l2_latency_max = 60;
      end
      wait_ready(800);
      if (count % 5 != 4) begin
        served = returns;
        edges = 0;
        while (returns[0] < served[0] + 2 || returns[1] < served[1] + 2) begin
          @(posedge clk);
          edges++;
          if (edges > 1000)
            fail($sformatf("traffic not served after reset %0d", count));
        end
      end
      wait_edges(pick(60));
      core_reset(4 + pick(12), 0.05 + 0.009 * real'(pick(100)));
    end
    wait_ready(800);
    wait_edges(200);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    wait_l2_owed(800);
    check_miss_count("after the resets in traffic");
    $display("note requests taken at edges 1, 2 and 3 after the fall: %0d, %0d and %0d; %0d releases waited for fills",
             reset_transfers[1], reset_transfers[2], reset_transfers[3], init_waits);
  endtask

  task automatic test_reset_cold();
    logic [31:0] value;
    logic [47:0] addr;

    warm(4);

    // cold_rst_n alone in mid-traffic with fills owed, which L2 drops; every other round
    // starts from epoch 0
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 1)
        core_reset(6);
      l2_latency_min = 30;
      l2_latency_max = 150;
      generator_rate = 80;
      generator[0] = GEN_RANDOM;
      generator[1] = GEN_RANDOM;
      wait_edges(100 + pick(100));
      if (l2_pending.size() == 0)
        fail("bench: no fill owed when cold_rst_n fell");
      fork
        cold_reset(6 + pick(10), 0.05 + 0.009 * real'(pick(100)));
      join_none
      offer_after_reset(hot_addr(round, 0, 0), hot_addr(7 - round, 1, 1), round);
      wait (cold_rst_n == 1'b1);
      reg_read(REG_STATUS, value);
      if (value[STATUS_FILLS_OWED])
        fail($sformatf("STATUS reads %h after cold_rst_n", value));
      wait_ready();
      check_first_access("cold_rst_n");
      drain();
      check_miss_count("after cold_rst_n");
    end

    // registers in cold_rst_n, and the credits after it
    fork
      cold_reset(40);
    join_none
    wait_edges(6);
    reg_check(REG_STATUS, 32'h1, "STATUS in cold_rst_n");
    reg_check_error(1'b0, REG_MISSES, "in cold_rst_n");
    reg_check(REG_ID, ID_VALUE, "ID in cold_rst_n");
    wait (cold_rst_n == 1'b1);
    wait_ready();
    wait_edges(4);
    reg_check(REG_HITS, 32'h0, "HIT_COUNT after cold_rst_n");
    reg_check(REG_MISSES, 32'h0, "MISS_COUNT after cold_rst_n");
    credit_probe(0, "after cold_rst_n");
    credit_probe(1, "after cold_rst_n");

    // cold_rst_n while initialization waits for the fill of a read owed from before an earlier
    // release of rst_n: L2 drops it, and ready rises without it
    l2_hold = 1'b1;
    addr = fresh_addr(3, 9, 0);
    send(0, addr, 1);
    wait_l2_sector(addr[47:5], 1);
    core_reset(8);
    wait_ready();
    core_reset(8);
    wait_edges(80);
    if (core_open != 2'b00)
      fail("ready rose with a read of the current epoch owed from before the release");
    cold_reset(4);
    wait_ready();
    wait_edges(STATUS_QUIET_EDGES);
    reg_read(REG_STATUS, value);
    if (value != 32'h1)
      fail($sformatf("STATUS reads %h after cold_rst_n ended the wait for an owed fill", value));
    l2_hold = 1'b0;
    for (int index = 0; index < 8; index++)
      send(index % 2, fresh_addr(3, 9 + index, index % 2), index);
    drain();

    // cold_rst_n within rst_n, and rst_n within cold_rst_n: one flip of the epoch, to 1
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(150);
    fork
      core_reset(20);
      begin
        wait_edges(6);
        cold_reset(6);
      end
    join
    wait_ready();
    wait_edges(150);
    fork
      cold_reset(20);
      begin
        wait_edges(4);
        core_reset(6);
      end
    join
    wait_ready();
    wait_edges(150);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    check_miss_count("after overlapping resets");
  endtask

  // a run whose first address phase is driven with the release of hresetn
  task automatic bus_release_run();
    int address_index;
    int data_index;
    int next_index;
    int waits;
    bit error_first;
    @(negedge hclk);
    hresetn = 1'b1;
    bus_busy = 1'b1;
    bus_drive_address(0);
    address_index = 0;
    data_index = -1;
    next_index = 1;
    waits = 0;
    error_first = 1'b0;
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      if (hreadyout) begin
        if (data_index >= 0) begin
          if (hresp && !error_first)
            fail("ERROR response without its first cycle");
          bus[data_index].error = hresp;
          bus[data_index].rdata = hrdata;
          bus[data_index].done = 1'b1;
          bus[data_index].waits = waits;
          status_seen(bus[data_index]);
        end
        error_first = 1'b0;
        data_index = address_index;
        address_index = -1;
        waits = 0;
      end else begin
        if (data_index < 0)
          fail("hreadyout low without a transfer in its data phase");
        if (hresp)
          error_first = 1'b1;
        waits++;
        if (waits > 400)
          fail("AHB transfer after hresetn not completed");
      end
      @(negedge hclk);
      if (address_index < 0) begin
        if (next_index < bus.size()) begin
          bus_drive_address(next_index);
          address_index = next_index;
          next_index++;
        end else begin
          bus_drive_idle();
        end
      end
    end
    bus_busy = 1'b0;
  endtask

  task automatic test_reset_ahb();
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;

    warm(2);

    // hresetn alone in mid-traffic, during a run of back-to-back reads
    generator_rate = 60;
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    bus.delete();
    for (int index = 0; index < 12; index++)
      bus_add(1'b0, index % 3 == 2 ? REG_STATUS : REG_ID);
    fork
      bus_run();
      begin
        repeat (5) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    foreach (bus[index])
      if (bus[index].done && !bus[index].error && bus[index].addr == REG_ID && bus[index].rdata != ID_VALUE)
        fail("ID read wrong before hresetn");
    repeat (6) @(posedge hclk);

    // reads in the first cycle after hresetn rises
    bus.delete();
    bus_add(1'b0, REG_ID);
    bus_add(1'b0, REG_STATUS);
    bus_add(1'b0, REG_ID);
    bus_release_run();
    if (bus[0].error || bus[0].rdata != ID_VALUE || bus[1].error || bus[2].error || bus[2].rdata != ID_VALUE)
      fail("reads in the first cycles after hresetn");
    wait_edges(200);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    check_miss_count("after hresetn");

    // hresetn while a core register write waits for its crossing
    reg_read(REG_MISSES, misses);
    reg_read(REG_HITS, hits);
    if (misses == 0 || hits == 0)
      fail("no L2 reads or hits counted before the hresetn test");
    for (int attempt = 0; attempt < 6; attempt++) begin
      bus.delete();
      bus_add(1'b1, attempt % 2 ? REG_CTRL : REG_HITS, attempt % 2 ? 32'h0 : 32'h1234);
      fork
        bus_run();
        begin
          repeat (1 + attempt / 2) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b0;
        end
      join
      repeat (2 + attempt % 3) @(posedge hclk);
      bus.delete();
      bus_add(1'b0, REG_MISSES);
      bus_add(1'b0, REG_ID);
      bus_release_run();
      if (bus[0].error || bus[0].rdata != misses)
        fail($sformatf("MISS_COUNT read right after hresetn gave %h (error %0d), expected %h", bus[0].rdata,
                       bus[0].error, misses));
      if (bus[1].error || bus[1].rdata != ID_VALUE)
        fail("ID read after a core read after hresetn");
    end
    reg_read(REG_HITS, value);
    if (value != 0 && value != hits)
      fail($sformatf("HIT_COUNT reads %0d after writes cut by hresetn, expected 0 or %0d", value, hits));
    reg_write(REG_HITS, 32'h0);
    reg_check(REG_HITS, 32'h0, "HIT_COUNT cleared after hresetn");
    reg_check(REG_CTRL, 32'h0, "CTRL after hresetn");

    // the cache runs on through hresetn
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(200);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_edges(30);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_edges(100);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    check_miss_count("after hresetn during traffic");
  endtask

  task automatic test_reset_tap();
    logic [63:0] value;
    bit unused;

    // from power-up: trst_n was held with tck stopped, so IDCODE is selected
    tap_idle(1);
    tap_check_idcode("after power-up");
    tap_ir(IR_BYPASS);
    tap_check_bypass("BYPASS");
    tap_check_bypass("BYPASS captured again");
    tap_ir(4'b0110);
    tap_check_bypass("unused code 0110");
    tap_ir(IR_BIST_START);
    tap_check_bypass("BIST_START data register");
    tap_ir(IR_IDCODE);
    tap_check_idcode("after loading IDCODE");
    tap_ir(IR_BYPASS);
    tap_reset();
    tap_check_idcode("after Test-Logic-Reset by tms");
    tap_check_paused();
    tap_bist_status(value);
    if (value[BIST_BITS-1:0] != '0)
      fail($sformatf("BIST_STATUS reads %h with no BIST run", value[BIST_BITS-1:0]));

    // trst_n alone in mid-traffic, in the middle of a shift
    warm(2);
    generator_rate = 70;
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    tap_ir(IR_BYPASS);
    fork
      begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        repeat (10) tap_step(1'b0, 1'b1, unused);
      end
      begin
        repeat (6) @(posedge tck);
        #3.0;
        trst_n = 1'b0;
      end
    join
    wait_edges(50);
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    tap_check_idcode("after trst_n in mid-shift");
    wait_edges(100);

    // trst_n with tck stopped, then IDCODE from the first edges
    tap_ir(IR_BIST_STATUS);
    tck_running = 1'b0;
    #25.0;
    tms = 1'b1;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    tap_check_idcode("after trst_n with tck stopped");
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    if (bist_phase != 0 || core_open != 2'b11)
      fail("trst_n with no BIST running disturbed the core");
    check_miss_count("after trst_n");
  endtask

  task automatic test_registers();
    bit error;
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [47:0] addr;
    longint taken;
    int polls;

    // identification, back-to-back reads with no wait state
    bus.delete();
    for (int index = 0; index < 6; index++)
      bus_add(1'b0, REG_ID);
    bus_run();
    foreach (bus[index])
      if (bus[index].error || bus[index].rdata != ID_VALUE)
        fail($sformatf("ID read %0d gave %h", index, bus[index].rdata));
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");

    // reset values
    reg_check(REG_CTRL, 32'h0, "CTRL after rst_n");
    reg_check(REG_STATUS, 32'h1, "STATUS after rst_n");
    reg_check(REG_HITS, 32'h0, "HIT_COUNT after rst_n");
    reg_check(REG_MISSES, 32'h0, "MISS_COUNT after rst_n");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h1, "STATUS after a write");

    // counters
    for (int index = 0; index < 16; index++)
      send(index % 2, hot_addr(index % 8, index / 8, 0), index);
    drain();
    reg_check(REG_MISSES, 32'd16, "MISS_COUNT after 16 misses");
    reg_check(REG_HITS, 32'd0, "HIT_COUNT after 16 misses");
    for (int index = 0; index < 16; index++)
      send((index + 1) % 2, hot_addr(index % 8, index / 8, 0), index);
    drain();
    reg_check(REG_HITS, 32'd16, "HIT_COUNT after 16 hits");
    l2_hold = 1'b1;
    addr = fresh_addr(4, 20, 1);
    for (int index = 0; index < 3; index++)
      send(index % 2, addr, index);
    wait_sent();
    wait_edges(30);
    reg_check(REG_STATUS, 32'h8, "STATUS with requests outstanding and their fill owed");
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();
    reg_check(REG_MISSES, 32'd17, "MISS_COUNT after three requests to one sector");
    reg_check(REG_HITS, 32'd16, "HIT_COUNT after waiters");
    send(0, hot_addr(0, 0, 0), 0, 0, 1'b0, cycle + 6);
    send(1, hot_addr(0, 0, 0), 0, 0, 1'b0, cycle + 6);
    drain();
    reg_check(REG_HITS, 32'd18, "HIT_COUNT after both lanes hit one sector in one cycle");

    // error responses, with no effect, and transfers right behind them
    for (int size = 0; size < 8; size++)
      if (size != 2)
        reg_check_error(bit'(size % 2), size % 4 == 1 ? REG_HITS : REG_MISSES, "size", 3'(size));
    reg_check_error(1'b0, 12'h002, "unaligned");
    reg_check_error(1'b1, 12'h00D, "unaligned");
    reg_check_error(1'b1, 12'h006, "unaligned");
    reg_check_error(1'b0, 12'h013, "unaligned");
    reg_check_error(1'b0, 12'h014, "unmapped");
    reg_check_error(1'b1, 12'h018, "unmapped");
    reg_check_error(1'b0, 12'h100, "unmapped");
    reg_check_error(1'b1, 12'h800, "unmapped");
    reg_check_error(1'b0, 12'hFFC, "unmapped");
    bus.delete();
    bus_add(1'b0, 12'h020);
    bus_add(1'b0, REG_ID);
    bus_add(1'b0, REG_HITS, 32'h0, 3'b001);
    bus_add(1'b0, REG_STATUS);
    bus_add(1'b1, REG_CTRL, 32'h1, 3'b000);
    bus_add(1'b0, REG_ID);
    bus_add(1'b1, REG_MISSES, 32'h0, 3'b011);
    bus_add(1'b0, REG_HITS);
    bus_run();
    if (!bus[0].error || bus[1].error || bus[1].rdata != ID_VALUE || !bus[2].error || bus[3].error ||
        bus[3].rdata != 32'h1 || !bus[4].error || bus[5].error || bus[5].rdata != ID_VALUE || !bus[6].error ||
        bus[7].error || bus[7].rdata != 32'd18)
      fail("back-to-back transfers around ERROR responses");
    reg_check(REG_CTRL, 32'h0, "CTRL after a byte write");
    reg_check(REG_HITS, 32'd18, "HIT_COUNT after writes that answered ERROR");
    reg_check(REG_MISSES, 32'd17, "MISS_COUNT after writes that answered ERROR");

    // an address phase with hready low belongs to another slave's wait state
    @(negedge hclk);
    hready_low = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = REG_HITS;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    hready_low = 1'b0;
    bus_drive_idle();
    hwdata = 32'h0;
    repeat (3) @(negedge hclk);
    reg_check(REG_HITS, 32'd18, "HIT_COUNT after a write offered with hready low");

    reg_write(REG_HITS, 32'hDEAD_BEEF);
    reg_check(REG_HITS, 32'd0, "HIT_COUNT after a write");
    reg_check(REG_MISSES, 32'd17, "MISS_COUNT after a write to HIT_COUNT");
    reg_write(REG_MISSES, 32'h0);
    reg_check(REG_MISSES, 32'd0, "MISS_COUNT after a write");
    l2_count_base = l2_requests;

    // invalidation with misses outstanding and traffic offered
    warm(2);
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0, "CTRL after a write of 0");
    l2_hold = 1'b1;
    for (int index = 0; index < 6; index++)
      send(index % 2, fresh_addr(index, 21, 0), index);
    wait_sent();
    wait_edges(20);
    reg_write(REG_CTRL, 32'h1);
    wait_edges(4);
    if (req_ready != 2'b00)
      fail("ready high during an invalidation");
    taken = transfers[0] + transfers[1];
    for (int index = 0; index < 8; index++)
      send(index % 2, hot_addr(index, 0, 0), 8 + index);
    reg_check(REG_CTRL, 32'h1, "CTRL during an invalidation");
    reg_check(REG_STATUS, 32'hA, "STATUS during an invalidation with fills owed");
    reg_write(REG_CTRL, 32'h1);
    wait_edges(100);
    if (transfers[0] + transfers[1] != taken)
      fail("a request was taken while an invalidation waited for outstanding misses");
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    drain();
    polls = 0;
    do begin
      reg_read(REG_CTRL, ctrl);
      polls++;
      if (polls > 20)
        fail("CTRL.INVALIDATE did not clear");
    end while (ctrl != 0);
    reg_check(REG_STATUS, 32'h1, "STATUS after the invalidation");
    for (int index = 0; index < 8; index++)
      if (l2_reads_of(hot_addr(index, 0, 0)) < 2)
        fail("a request taken after an invalidation hit a sector loaded before it");
    for (int index = 0; index < 8; index++)
      send(index % 2, hot_addr(index, 1, 1), index);
    drain();
    check_miss_count("after the invalidation");

    // core registers answer ERROR in reset, ID and STATUS do not
    fork
      core_reset(40);
    join_none
    wait_edges(6);
    reg_check_error(1'b0, REG_MISSES, "in reset");
    reg_check_error(1'b1, REG_CTRL, "in reset");
    reg_check(REG_STATUS, 32'h1, "STATUS in reset");
    reg_check(REG_ID, ID_VALUE, "ID in reset");
    wait (rst_n == 1'b1);
    reg_access(1'b0, REG_HITS, 32'h0, value, error);
    if (!error && core_open != 2'b11)
      fail("a core register read answered OKAY before ready rose after rst_n");
    wait_ready();
    wait_edges(4);
    reg_check(REG_CTRL, 32'h0, "CTRL after rst_n");
    reg_check(REG_MISSES, 32'h0, "MISS_COUNT after rst_n");

    // a read waiting for its crossing when the reset comes
    for (int attempt = 0; attempt < 3; attempt++) begin
      bus.delete();
      bus_add(1'b0, attempt == 1 ? REG_CTRL : REG_MISSES);
      fork
        bus_run();
        begin
          @(posedge hclk);
          #(0.4 * attempt);
          rst_n = 1'b0;
        end
      join
      if (!bus[0].error)
        fail($sformatf("a core register read waiting when rst_n fell answered OKAY with %h", bus[0].rdata));
      wait_edges(10);
      #(clk_period * 0.3);
      rst_n = 1'b1;
      wait_ready();
      wait_edges(4);
      reg_check(REG_STATUS, 32'h1, "STATUS after rst_n");
    end
  endtask

  task automatic start_bist();
    tap_ir(IR_BIST_START);
    bist_phase = 1;
    bist_start_edge = cycle;
    bist_low_run = 0;
  endtask

  task automatic test_bist();
    logic [63:0] status;
    logic [31:0] value;
    int kept;
    int reads_before[8];
    longint started;
    longint cut;

    warm(4);

    // BIST requested in mid-traffic with an invalidation waiting, while L2 holds the last
    // fills and lane 0 holds back credits: the lanes drain first and BIST stays off while a
    // fill is owed; lane 0 credits then come back during BIST
    l2_latency_min = 10;
    l2_latency_max = 60;
    generator_rate = 80;
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(150);
    l2_hold = 1'b1;
    filter_mode[0] = FILTER_HOLD;
    wait_edges(30);
    reg_write(REG_CTRL, 32'h1);
    start_bist();
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    if (l2_pending.size() == 0)
      fail("bench: no fill owed when BIST was requested");
    for (int poll = 0; poll < 4; poll++) begin
      wait_edges(40);
      reg_read(REG_STATUS, value);
      if (value[STATUS_BIST_ACTIVE] || !value[STATUS_FILLS_OWED])
        fail($sformatf("STATUS reads %h with BIST requested and fills held at L2", value));
    end
    l2_release_all(cycle + 2);
    l2_hold = 1'b0;
    filter_mode[0] = FILTER_RANDOM;
    filter_percent = 5;

    // BIST_ACTIVE over AHB while it runs, and 0 again once ready has risen
    started = cycle;
    do begin
      reg_read(REG_STATUS, value);
      if (cycle - started > 3000)
        fail("STATUS.BIST_ACTIVE did not rise after the lanes drained");
    end while (!value[STATUS_BIST_ACTIVE]);
    if (bist_phase == 0 || outstanding[0] + outstanding[1] > 0)
      fail("STATUS reads BIST_ACTIVE with requests outstanding");
    $display("note BIST_ACTIVE read %0d edges after the fills were released", cycle - started);
    while (bist_phase == 1)
      @(posedge clk);
    offer_first(hot_addr(3, 2, 0), hot_addr(3, 2, 0), 7);
    reg_check(REG_STATUS, 32'h5, "STATUS during BIST");
    reg_check_error(1'b0, REG_MISSES, "during BIST");
    reg_check_error(1'b1, REG_CTRL, "during BIST");
    reg_check(REG_ID, ID_VALUE, "ID during BIST");
    while (bist_phase == 2) begin
      @(posedge clk);
      if (cycle - bist_run_edge > BIST_CYCLES + BIST_START_EDGES + READY_RISE_EDGES)
        fail("BIST did not end");
    end
    if (bist_end_edge - bist_low_start < BIST_CYCLES)
      fail($sformatf("ready rose %0d edges after it fell for BIST, before the %0d cycles of March C-",
                     bist_end_edge - bist_low_start, BIST_CYCLES));
    $display("note ready rose %0d edges after BIST was requested, %0d after the lanes drained",
             bist_end_edge - bist_start_edge, bist_end_edge - bist_run_edge);
    filter_mode[0] = FILTER_NOW;
    wait_ready();
    check_first_access("after BIST");
    wait_edges(8);
    reg_read(REG_STATUS, value);
    if (value[STATUS_BIST_ACTIVE])
      fail($sformatf("STATUS reads %h after BIST ended", value));
    wait_l2_owed();
    reg_check(REG_CTRL, 32'h0, "CTRL after BIST");
    reg_read(REG_MISSES, value);
    if (longint'(value) < l2_requests - l2_count_base)
      fail($sformatf("MISS_COUNT reads %0d after BIST, %0d L2 reads were taken since rst_n", value,
                     l2_requests - l2_count_base));
    tap_bist_status(status);
    if (status[BIST_BITS-1:0] != 59'h1)
      fail($sformatf("BIST_STATUS reads %h after a complete run, expected done and no fail", status[BIST_BITS-1:0]));

    // the core after BIST: tags cleared, credits as the filter unit holds them
    for (int index = 0; index < 8; index++)
      reads_before[index] = l2_reads_of(hot_addr(index, 3, 1));
    credit_probe(0, "after BIST with credits returned during it");
    credit_probe(1, "after BIST");
    for (int index = 0; index < 8; index++)
      send(index % 2, hot_addr(index, 3, 1), index);
    drain();
    for (int index = 0; index < 8; index++)
      if (l2_reads_of(hot_addr(index, 3, 1)) != reads_before[index] + 1)
        fail("a sector loaded before BIST hit after it");

    // rst_n clears the results
    core_reset(8);
    wait_ready();
    tap_bist_status(status);
    if (status[BIST_BITS-1:0] != '0)
      fail($sformatf("BIST_STATUS reads %h after rst_n", status[BIST_BITS-1:0]));

    // a BIST run cut by trst_n, with lane 1 holding returns through it; the lane must be
    // idle for BIST to start, so its returns are held after traffic and before the request
    warm(1);
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(120);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    filter_mode[1] = FILTER_HOLD;
    for (int index = 0; index < RET_CREDITS - 3; index++)
      send(1, hot_addr(index, 0, 1), index);
    drain();
    start_bist();
    while (bist_phase == 1)
      @(posedge clk);
    kept = held[1];
    wait_edges(300);
    for (int index = 0; index < 8; index++)
      reads_before[index] = l2_reads_of(hot_addr(index, 0, index % 2));
    cut = cycle;
    trst_n = 1'b0;
    #35.0;
    @(negedge tck);
    trst_n = 1'b1;
    while (bist_phase == 2) begin
      @(posedge clk);
      if (cycle - cut > READY_RISE_EDGES + 8)
        fail("ready did not rise within 64 cycles after trst_n cut BIST");
    end
    $display("note ready rose %0d edges after trst_n cut BIST", cycle - cut);
    wait_ready();
    wait_l2_owed();
    if (held[1] != kept)
      fail("lane 1 returned sectors during BIST");
    credit_probe(1, "after a cut BIST with returns held through it");
    tap_idle(2);
    tap_bist_status(status);
    if (status[BIST_BITS-1:0] != '0)
      fail($sformatf("BIST_STATUS reads %h after a cut run, expected done 0 and no fail", status[BIST_BITS-1:0]));
    for (int index = 0; index < 8; index++)
      send(index % 2, hot_addr(index, 0, index % 2), index);
    drain();
    for (int index = 0; index < 8; index++)
      if (l2_reads_of(hot_addr(index, 0, index % 2)) != reads_before[index] + 1)
        fail("a sector loaded before a cut BIST hit after it");
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    wait_edges(300);
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    reg_read(REG_MISSES, value);
    if (longint'(value) < l2_requests - l2_count_base)
      fail($sformatf("MISS_COUNT reads %0d after a cut BIST, %0d L2 reads were taken since rst_n", value,
                     l2_requests - l2_count_base));

    // BIST ended early by Test-Logic-Reset and by loading BIST_STATUS
    for (int way = 0; way < 2; way++) begin
      start_bist();
      while (bist_phase == 1)
        @(posedge clk);
      wait_edges(200);
      cut = cycle;
      if (way == 0) begin
        tap_reset();
        tap_bist_status(status);
      end else begin
        tap_bist_status(status);
      end
      while (bist_phase == 2) begin
        @(posedge clk);
        if (cycle - cut > 400)
          fail("ready did not rise after BIST was ended early");
      end
      if (status[BIST_BITS-1:0] != '0)
        fail($sformatf("BIST_STATUS reads %h after an early end, expected done 0 and no fail", status[BIST_BITS-1:0]));
      wait_ready();
    end

    // rst_n during BIST clears it, and it starts again with BIST_START still loaded
    start_bist();
    while (bist_phase == 1)
      @(posedge clk);
    wait_edges(300);
    bist_restart = 1'b1;
    core_reset(8);
    wait_edges(2);
    if (bist_phase != 1)
      fail("bench: BIST restart not armed");
    started = cycle;
    while (bist_phase != 0) begin
      @(posedge clk);
      if (cycle - started > BIST_CYCLES + BIST_START_EDGES + READY_RISE_EDGES + 40)
        fail("BIST did not run again after rst_n");
    end
    if (bist_end_edge - bist_low_start < BIST_CYCLES)
      fail("BIST after rst_n ended before its March C- run");
    wait_ready();
    tap_bist_status(status);
    if (status[BIST_BITS-1:0] != 59'h1)
      fail($sformatf("BIST_STATUS reads %h after the run that followed rst_n", status[BIST_BITS-1:0]));
    send(0, hot_addr(0, 0, 0), 0);
    send(1, hot_addr(1, 0, 0), 0);
    drain();
  endtask

  task automatic test_random();
    l2_latency_min = 4;
    l2_latency_max = 80;
    l2_ready_percent = 70;
    filter_mode[0] = FILTER_RANDOM;
    filter_mode[1] = FILTER_RANDOM;
    filter_percent = 60;
    generator_rate = 75;
    warm(4);
    generator[0] = GEN_RANDOM;
    generator[1] = GEN_RANDOM;
    for (int phase = 0; phase < 4; phase++) begin
      wait_edges(800);
      if (phase == 1) begin
        reg_write(REG_CTRL, 32'h1);
        wait_edges(100);
      end
      filter_percent = 20 + pick(80);
      l2_ready_percent = 30 + pick(71);
    end
    generator[0] = GEN_NONE;
    generator[1] = GEN_NONE;
    drain();
    check_miss_count("random");
    $display("note random traffic: %0d and %0d requests, %0d L2 reads", transfers[0], transfers[1], l2_requests);
  endtask

  initial begin
    int seed;
    real limit;
    string test_list;
    string tests[$];
    int start;
    for (int lane = 0; lane < 2; lane++) begin
      req_valid[lane] = 1'b0;
      req_addr[lane] = '0;
      req_wave[lane] = '0;
      req_tag[lane] = '0;
      ret_credit[lane] = 1'b0;
      presenting[lane] = 1'b0;
      accepted[lane] = 1'b0;
      next_tag[lane] = 16'(lane * 16'h4000);
      generator[lane] = GEN_NONE;
      generated[lane] = 0;
      held[lane] = 0;
      filter_mode[lane] = FILTER_NOW;
      transfers[lane] = 0;
      returns[lane] = 0;
      watch_wave[lane] = -1;
      watch_count[lane] = 0;
      watch_gaps[lane] = 0;
      first_access_edge[lane] = -1;
      ready_rise_edge[lane] = -1;
      for (int wave = 0; wave < 16; wave++)
        last_return_edge[lane][wave] = 0;
    end
    l2_req_ready = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    cycle = 0;
    fresh_count = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 8; bank++)
        workload_lines[lane][bank] = 0;
    stream_waves = 8;
    stream_skip = -1;
    generator_rate = 70;
    flush_open = 1'b0;
    qualified_hits = 0;
    latency_max = 0;
    latency_min = 1000;
    l2_hold = 1'b0;
    l2_latency_min = 12;
    l2_latency_max = 40;
    l2_ready_percent = 100;
    select_lane = -1;
    l2_requests = 0;
    l2_count_base = 0;
    for (int bank = 0; bank < 8; bank++)
      l2_bank_requests[bank] = 0;
    fills_sent = 0;
    epoch_known = 1'b0;
    epoch_value = 1'b0;
    l2_waiting = 1'b0;
    l2_change_edge = 0;
    cold_seen = 1'b0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    init_owed = 0;
    init_owed_edge = 0;
    init_waits = 0;
    for (int edge_number = 0; edge_number < 4; edge_number++)
      reset_transfers[edge_number] = 0;
    owed_compared = 0;
    bist_seen_active = 1'b0;
    filter_percent = 50;
    credit_noise = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    core_open = 2'b00;
    bist_phase = 0;
    bist_low_run = 0;
    bist_restart = 1'b0;
    bist_start_edge = 0;
    bist_run_edge = 0;
    bist_low_start = 0;
    bist_end_edge = 0;
    bus_busy = 1'b0;
    bus_reset_edges = 0;
    hready_low = 1'b0;
    tck_running = 1'b0;
    for (int lane = 0; lane < 2; lane++)
      lane_queue[lane].delete();
    flush_all();
    l2_pending.delete();
    l2_sector_requests.delete();
    fill_edge.delete();
    bus.delete();
    judging = 1'b0;
    powered = 1'b0;
    // the design's own assertions wait for the first reset too, since a gate-level run starts from random values
    $assertoff;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20) ^ 64'(test_list.len());
    for (int index = 0; index < test_list.len(); index++)
      random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(test_list[index]);
    if (random_state == 0)
      random_state = 64'h1;
    bench_ready = 1'b1;

    // +test=a,b runs the tests in order, each after a cold reset
    start = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    limit = 0.0;
    foreach (tests[index])
      limit += tests[index] == "bist" || tests[index] == "misses" ? 40000.0 : 20000.0;
    test_name = tests[0];
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
      end
    join_none

    power_up();
    foreach (tests[index]) begin
      test_name = tests[index];
      if (index > 0)
        restart();
      case (test_name)
        "latency": test_latency();
        "peak": test_peak();
        "workload": test_workload();
        "misses": test_misses();
        "order": test_order();
        "reset_core": test_reset_core();
        "reset_ahb": test_reset_ahb();
        "reset_tap": test_reset_tap();
        "registers": test_registers();
        "bist": test_bist();
        "random": test_random();
        "stale_fill": test_stale_fill();
        "reset_ready": test_reset_ready();
        "reset_cold": test_reset_cold();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      if (l2_pending.size() > 0)
        wait_l2_owed();
    end
    $display("note %0d edges, %0d and %0d requests returned, FILLS_OWED compared at %0d STATUS reads", cycle,
             returns[0], returns[1], owed_compared);
    $display("BENCH PASS");
    $finish;
  end

endmodule
