module tex_l1_bank
  import tex_l1_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // scan is inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,

  input  logic                in0_valid,
  input  logic [BADDR_W-1:0]  in0_addr,
  input  logic [NODE_W-1:0]   in0_node,
  input  logic [SLOT_W-1:0]   in0_slot,
  output logic                in0_credit,

  input  logic                in1_valid,
  input  logic [BADDR_W-1:0]  in1_addr,
  input  logic [NODE_W-1:0]   in1_node,
  input  logic [SLOT_W-1:0]   in1_slot,
  output logic                in1_credit,

  output logic                out0_valid,
  output logic                out0_fresh,
  output logic [SECTOR_W-1:0] out0_data,
  output logic [NODE_W-1:0]   out0_node,
  output logic [SLOT_W-1:0]   out0_slot,
  input  logic                out0_grant,
  output logic                out0_pending,

  output logic                out1_valid,
  output logic                out1_fresh,
  output logic [SECTOR_W-1:0] out1_data,
  output logic [NODE_W-1:0]   out1_node,
  output logic [SLOT_W-1:0]   out1_slot,
  input  logic                out1_grant,
  output logic                out1_pending,

  output logic                miss_valid,
  output logic [BADDR_W-1:0]  miss_addr,
  output logic [ENTRY_W-1:0]  miss_entry,
  input  logic                miss_credit,

  input  logic                fill_valid,
  input  logic [ENTRY_W-1:0]  fill_entry,
  input  logic [SECTOR_W-1:0] fill_data,

  input  logic                invalidate,

  input  logic                bist_run,
  output logic                bist_done,
  output logic [5:0]          bist_fail,

  output logic                stat_hit,
  output logic                stat_miss
);

  localparam int TAG_BITS = 46;
  localparam int DATA_BITS = 128;
  localparam int DATA_ADDR_W = SET_W + 3;

  assign scan_out = 4'b0000;

  // resets: the bank logic is held in reset while its BIST engines own the macros
  logic rst_r;
  logic bist_r;
  logic core_rst_n;
  logic invalidate_r;

  always_ff @(posedge clk) begin
    rst_r <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_r) begin
      bist_r <= 1'b0;
    end else begin
      bist_r <= bist_run;
    end
  end

  assign core_rst_n = rst_r && !bist_r;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      invalidate_r <= 1'b0;
    end else begin
      invalidate_r <= invalidate;
    end
  end

  // input queues
  logic [1:0]              head_valid;
  logic [1:0]              head_fresh;
  logic [1:0][BADDR_W-1:0] head_addr;
  logic [1:0][NODE_W-1:0]  head_node;
  logic [1:0][SLOT_W-1:0]  head_slot;
  logic [1:0]              issue;
  logic [1:0]              commit;

  tex_l1_bank_queue u_queue0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in0_valid),
    .in_addr    (in0_addr),
    .in_node    (in0_node),
    .in_slot    (in0_slot),
    .in_credit  (in0_credit),
    .head_valid (head_valid[0]),
    .head_fresh (head_fresh[0]),
    .head_addr  (head_addr[0]),
    .head_node  (head_node[0]),
    .head_slot  (head_slot[0]),
    .issue      (issue[0]),
    .commit     (commit[0])
  );

  tex_l1_bank_queue u_queue1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in1_valid),
    .in_addr    (in1_addr),
    .in_node    (in1_node),
    .in_slot    (in1_slot),
    .in_credit  (in1_credit),
    .head_valid (head_valid[1]),
    .head_fresh (head_fresh[1]),
    .head_addr  (head_addr[1]),
    .head_node  (head_node[1]),
    .head_slot  (head_slot[1]),
    .issue      (issue[1]),
    .commit     (commit[1])
  );

  // fill registers
  logic                fill_valid_r;
  logic [ENTRY_W-1:0]  fill_entry_r;
  logic [SECTOR_W-1:0] write_data;

  tex_l1_bank_fill u_fill (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_data  (fill_data),
    .valid      (fill_valid_r),
    .entry      (fill_entry_r),
    .write_data (write_data)
  );

  // pipeline
  logic [SET_W-1:0]           request_set;
  logic                       look_request;
  logic [SET_W-1:0]           look_set;
  logic                       recent_allocate;
  logic [ENTRY_W-1:0]         recent_entry;
  logic                       recent_same_set;
  logic [1:0]                 recent_way;
  logic                       look_sector;
  logic [WAYS-1:0]            sector_valid;
  logic [WAYS-1:0]            line_valid;
  logic [1:0]                 victim;
  logic                       victim_ok;
  logic                       set_fill;
  logic [1:0]                 set_fill_way;
  logic                       set_clear;
  logic                       set_touch;
  logic [1:0]                 set_touch_way;
  logic [WAYS-1:0]            look_hold;
  logic                       look_hit;
  logic [WAYS-1:0]            busy_way;
  logic                       join_found;
  logic                       free_found;
  logic [ENTRY_W-1:0]         free_entry;
  logic                       allocate;
  logic [1:0]                 allocate_way;
  logic                       add_waiter;
  logic                       waiter_lane;
  logic [NODE_W-1:0]          waiter_node;
  logic [SLOT_W-1:0]          waiter_slot;
  logic                       entry_fill;
  logic [ENTRY_W-1:0]         entry_fill_entry;
  logic                       release_now;
  logic [ENTRY_W-1:0]         release_entry;
  logic                       unsent_mark;
  logic [ENTRY_W-1:0]         unsent_mark_entry;
  logic                       sent;
  logic [ENTRY_W-1:0]         read_entry;
  logic                       read_busy;
  logic                       read_filled;
  logic [SET_W-1:0]           read_set;
  logic [1:0]                 read_way;
  logic                       read_sector;
  logic                       replaying;
  logic [ENTRY_W-1:0]         replay_entry;
  logic [1:0]                 replay_position;
  logic                       following_lane;
  logic                       filled_lane;
  logic [1:0]                 filled_last;
  logic                       candidate;
  logic [ENTRY_W-1:0]         sent_entry;
  logic [SET_W-1:0]           unsent_set;
  logic [1:0]                 unsent_way;
  logic                       unsent_sector;
  logic [NODE_W-1:0]          replay_node;
  logic [SLOT_W-1:0]          replay_slot;
  logic                       filled_found;
  logic [ENTRY_W-1:0]         filled_entry;
  logic                       unsent_found;
  logic [ENTRY_W-1:0]         unsent_entry;
  logic                       entries_idle;
  logic [WAYS-1:0]            tag_ce;
  logic [WAYS-1:0]            tag_we;
  logic [SET_W-1:0]           tag_addr;
  logic [LTAG_W-1:0]          tag_wdata;
  logic [WAYS-1:0][LTAG_W-1:0] tag_rdata;
  logic                       data_ce;
  logic                       data_we;
  logic [DATA_ADDR_W-1:0]     data_addr;
  logic [1:0]                 arrival_valid;
  logic                       arrival_fresh;
  logic [NODE_W-1:0]          arrival_node;
  logic [SLOT_W-1:0]          arrival_slot;
  logic [1:0]                 reserved;
  logic [1:0]                 room;

  tex_l1_bank_pipe u_pipe (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_fresh        (head_fresh),
    .head_addr         (head_addr),
    .head_node         (head_node),
    .head_slot         (head_slot),
    .issue             (issue),
    .commit            (commit),
    .room              (room),
    .fill_valid        (fill_valid_r),
    .fill_entry        (fill_entry_r),
    .request_set       (request_set),
    .look_request      (look_request),
    .look_set          (look_set),
    .look_sector       (look_sector),
    .sector_valid      (sector_valid),
    .line_valid        (line_valid),
    .victim            (victim),
    .victim_ok         (victim_ok),
    .set_fill          (set_fill),
    .set_fill_way      (set_fill_way),
    .set_clear         (set_clear),
    .set_touch         (set_touch),
    .set_touch_way     (set_touch_way),
    .look_hold         (look_hold),
    .look_hit          (look_hit),
    .recent_allocate   (recent_allocate),
    .recent_entry      (recent_entry),
    .recent_same_set   (recent_same_set),
    .recent_way        (recent_way),
    .busy_way          (busy_way),
    .join_found        (join_found),
    .free_found        (free_found),
    .free_entry        (free_entry),
    .allocate          (allocate),
    .allocate_way      (allocate_way),
    .add_waiter        (add_waiter),
    .waiter_lane       (waiter_lane),
    .waiter_node       (waiter_node),
    .waiter_slot       (waiter_slot),
    .entry_fill        (entry_fill),
    .entry_fill_entry  (entry_fill_entry),
    .release_now       (release_now),
    .release_entry     (release_entry),
    .unsent_mark       (unsent_mark),
    .unsent_mark_entry (unsent_mark_entry),
    .sent              (sent),
    .sent_entry        (sent_entry),
    .read_entry        (read_entry),
    .read_busy         (read_busy),
    .read_filled       (read_filled),
    .read_set          (read_set),
    .read_way          (read_way),
    .read_sector       (read_sector),
    .replaying         (replaying),
    .replay_entry      (replay_entry),
    .replay_position   (replay_position),
    .following_lane    (following_lane),
    .replay_node       (replay_node),
    .replay_slot       (replay_slot),
    .filled_found      (filled_found),
    .filled_entry      (filled_entry),
    .filled_lane       (filled_lane),
    .filled_last       (filled_last),
    .candidate         (candidate),
    .unsent_found      (unsent_found),
    .unsent_entry      (unsent_entry),
    .unsent_set        (unsent_set),
    .unsent_way        (unsent_way),
    .unsent_sector     (unsent_sector),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .tag_rdata         (tag_rdata),
    .data_ce           (data_ce),
    .data_we           (data_we),
    .data_addr         (data_addr),
    .reserved          (reserved),
    .arrival_valid     (arrival_valid),
    .arrival_fresh     (arrival_fresh),
    .arrival_node      (arrival_node),
    .arrival_slot      (arrival_slot),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_entry        (miss_entry),
    .miss_credit       (miss_credit),
    .stat_hit          (stat_hit),
    .stat_miss         (stat_miss)
  );

  tex_l1_bank_sets u_sets (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .invalidate   (invalidate_r),
    .request_set  (request_set),
    .look_request (look_request),
    .look_set     (look_set),
    .look_sector  (look_sector),
    .sector_valid (sector_valid),
    .line_valid   (line_valid),
    .busy_way     (busy_way),
    .victim       (victim),
    .victim_ok    (victim_ok),
    .fill         (set_fill),
    .fill_way     (set_fill_way),
    .clear        (set_clear),
    .clear_way    (allocate_way),
    .touch        (set_touch),
    .touch_way    (set_touch_way)
  );

  tex_l1_bank_entries #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_entries (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request_set       (request_set),
    .look_set          (look_set),
    .look_sector       (look_sector),
    .look_hold         (look_hold),
    .look_hit          (look_hit),
    .recent_allocate   (recent_allocate),
    .recent_entry      (recent_entry),
    .recent_same_set   (recent_same_set),
    .recent_way        (recent_way),
    .busy_way          (busy_way),
    .join_found        (join_found),
    .free_found        (free_found),
    .free_entry        (free_entry),
    .allocate          (allocate),
    .allocate_way      (allocate_way),
    .add_waiter        (add_waiter),
    .waiter_lane       (waiter_lane),
    .waiter_node       (waiter_node),
    .waiter_slot       (waiter_slot),
    .fill              (entry_fill),
    .fill_entry        (entry_fill_entry),
    .release_now       (release_now),
    .release_entry     (release_entry),
    .unsent_mark       (unsent_mark),
    .unsent_mark_entry (unsent_mark_entry),
    .sent              (sent),
    .sent_entry        (sent_entry),
    .read_entry        (read_entry),
    .read_busy         (read_busy),
    .read_filled       (read_filled),
    .read_set          (read_set),
    .read_way          (read_way),
    .read_sector       (read_sector),
    .replaying         (replaying),
    .replay_entry      (replay_entry),
    .replay_position   (replay_position),
    .following_lane    (following_lane),
    .replay_node       (replay_node),
    .replay_slot       (replay_slot),
    .filled_found      (filled_found),
    .filled_entry      (filled_entry),
    .filled_lane       (filled_lane),
    .filled_last       (filled_last),
    .candidate         (candidate),
    .unsent_found      (unsent_found),
    .unsent_entry      (unsent_entry),
    .unsent_set        (unsent_set),
    .unsent_way        (unsent_way),
    .unsent_sector     (unsent_sector),
    .idle              (entries_idle)
  );

  // output registers and queues
  logic [2*DATA_BITS-1:0] data_rdata;

  logic [1:0][2:0] own_delay;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      own_delay <= '0;
    end else begin
      own_delay[0] <= {own_delay[0][1:0], in0_valid};
      own_delay[1] <= {own_delay[1][1:0], in1_valid};
    end
  end

  tex_l1_bank_output u_output0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reserved      (reserved[0]),
    .own_slot      (own_delay[0][2]),
    .arrival_valid (arrival_valid[0]),
    .arrival_fresh (arrival_fresh),
    .arrival_data  (data_rdata),
    .arrival_node  (arrival_node),
    .arrival_slot  (arrival_slot),
    .out_valid     (out0_valid),
    .out_fresh     (out0_fresh),
    .out_data      (out0_data),
    .out_node      (out0_node),
    .out_slot      (out0_slot),
    .out_grant     (out0_grant),
    .out_pending   (out0_pending),
    .room          (room[0])
  );

  tex_l1_bank_output u_output1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reserved      (reserved[1]),
    .own_slot      (own_delay[1][2]),
    .arrival_valid (arrival_valid[1]),
    .arrival_fresh (arrival_fresh),
    .arrival_data  (data_rdata),
    .arrival_node  (arrival_node),
    .arrival_slot  (arrival_slot),
    .out_valid     (out1_valid),
    .out_fresh     (out1_fresh),
    .out_data      (out1_data),
    .out_node      (out1_node),
    .out_slot      (out1_slot),
    .out_grant     (out1_grant),
    .out_pending   (out1_pending),
    .room          (room[1])
  );

  // memory BIST
  logic                        data_bist_en;
  logic                        data_bist_ce;
  logic                        data_bist_we;
  logic [DATA_ADDR_W-1:0]      data_bist_addr;
  logic [DATA_BITS-1:0]        data_bist_wdata;
  logic                        data_bist_done;
  logic [1:0]                  data_bist_fail;
  logic                        tag_bist_en;
  logic                        tag_bist_ce;
  logic                        tag_bist_we;
  logic [SET_W-1:0]            tag_bist_addr;
  logic [TAG_BITS-1:0]         tag_bist_wdata;
  logic                        tag_bist_done;
  logic [WAYS-1:0]             tag_bist_fail;
  logic [WAYS*TAG_BITS-1:0]    tag_read;

  tex_l1_bist_engine #(
    .ADDR_W (DATA_ADDR_W),
    .DATA_W (DATA_BITS),
    .DEPTH  (256),
    .MACROS (2)
  ) u_data_bist (
    .clk       (clk),
    .rst_n     (rst_r),
    .run       (bist_r),
    .done      (data_bist_done),
    .fail      (data_bist_fail),
    .mem_en    (data_bist_en),
    .mem_ce    (data_bist_ce),
    .mem_we    (data_bist_we),
    .mem_addr  (data_bist_addr),
    .mem_wdata (data_bist_wdata),
    .mem_rdata (data_rdata)
  );

  tex_l1_bist_engine #(
    .ADDR_W (SET_W),
    .DATA_W (TAG_BITS),
    .DEPTH  (SETS),
    .MACROS (WAYS)
  ) u_tag_bist (
    .clk       (clk),
    .rst_n     (rst_r),
    .run       (bist_r),
    .done      (tag_bist_done),
    .fail      (tag_bist_fail),
    .mem_en    (tag_bist_en),
    .mem_ce    (tag_bist_ce),
    .mem_we    (tag_bist_we),
    .mem_addr  (tag_bist_addr),
    .mem_wdata (tag_bist_wdata),
    .mem_rdata (tag_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_r) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= data_bist_done && tag_bist_done;
      bist_fail <= {tag_bist_fail, data_bist_fail};
    end
  end

  // data macros: bytes 15:0 of the sector in data 0, bytes 31:16 in data 1
  for (genvar m = 0; m < 2; m++) begin : g_data
    tex_l1_ram_256x128 u_ram (
      .clk        (clk),
      .ce         (data_ce),
      .we         (data_we),
      .addr       (data_addr),
      .wdata      (write_data[m*DATA_BITS +: DATA_BITS]),
      .rdata      (data_rdata[m*DATA_BITS +: DATA_BITS]),
      .bist_en    (data_bist_en),
      .bist_ce    (data_bist_ce),
      .bist_we    (data_bist_we),
      .bist_addr  (data_bist_addr),
      .bist_wdata (data_bist_wdata)
    );
  end

  // tag macros, one per way, word = set; bits 45:34 are written as zero
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    tex_l1_ram_32x46 u_ram (
      .clk        (clk),
      .ce         (tag_ce[w]),
      .we         (tag_we[w]),
      .addr       (tag_addr),
      .wdata      (TAG_BITS'(tag_wdata)),
      .rdata      (tag_read[w*TAG_BITS +: TAG_BITS]),
      .bist_en    (tag_bist_en),
      .bist_ce    (tag_bist_ce),
      .bist_we    (tag_bist_we),
      .bist_addr  (tag_bist_addr),
      .bist_wdata (tag_bist_wdata)
    );

    assign tag_rdata[w] = tag_read[w*TAG_BITS +: LTAG_W];
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!invalidate_r || entries_idle);
    end
  end

endmodule
