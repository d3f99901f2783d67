module tex_l1
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cold_rst_n,

  input  logic                req0_valid,
  output logic                req0_ready,
  input  logic [ADDR_W-1:0]   req0_addr,
  input  logic [WAVE_W-1:0]   req0_wave,
  input  logic [RTAG_W-1:0]   req0_tag,
  input  logic                req1_valid,
  output logic                req1_ready,
  input  logic [ADDR_W-1:0]   req1_addr,
  input  logic [WAVE_W-1:0]   req1_wave,
  input  logic [RTAG_W-1:0]   req1_tag,

  output logic                ret0_valid,
  output logic [SECTOR_W-1:0] ret0_data,
  output logic [RTAG_W-1:0]   ret0_tag,
  output logic [WAVE_W-1:0]   ret0_wave,
  input  logic                ret0_credit,
  output logic                ret1_valid,
  output logic [SECTOR_W-1:0] ret1_data,
  output logic [RTAG_W-1:0]   ret1_tag,
  output logic [WAVE_W-1:0]   ret1_wave,
  input  logic                ret1_credit,

  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [ADDR_W-1:5]   l2_req_addr,
  output logic [L2_ID_W-1:0]  l2_req_id,

  input  logic                l2_fill_valid,
  input  logic [L2_ID_W-1:0]  l2_fill_id,
  input  logic [SECTOR_W-1:0] l2_fill_data,

  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  input  logic                trst_n,
  output logic                tdo,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  localparam int COLUMNS = BANKS / 2;
  localparam int FAIL_FLAGS = 6 * BANKS + 2 + 8;
  localparam int L2_REQ_CREDITS = 4;

  // core control
  logic             core_rst_n;
  logic             credit_rst_n;
  logic             epoch;
  logic             core_ready;
  logic             core_running;
  logic [BANKS-1:0] bank_rst_n;
  logic [BANKS-1:0] bank_bist_run;
  logic [BANKS-1:0] bank_invalidate;
  logic [BANKS-1:0] bank_bist_done;
  logic             top_bist_run;
  logic             top_bist_done;
  logic [3:0]       status;
  logic [1:0]       fills_owed;
  logic             core_rst_next_n;
  logic             count_rst_n;
  logic             invalidate_start;
  logic             bist_req;
  logic             bist_request;
  logic             bist_start;
  logic             bist_finished;
  logic             result_done;
  logic [FAIL_FLAGS-1:0] fail_flags;
  logic [FAIL_FLAGS-1:0] result_fail;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] west_idle;
  logic [LANES-1:0] drained;

  // register access from hclk
  logic        core_req;
  logic        core_write;
  logic [2:0]  core_addr;
  logic        core_wdata;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;

  // spine reset
  logic [1:0] spine_reset_delay;
  logic       spine_rst_n;
  logic       spine_rst_next_n;

  // request path
  logic [LANES-1:0]                 launch_valid;
  logic [LANES-1:0][BANK_W-1:0]     launch_bank;
  logic [LANES-1:0][BADDR_W-1:0]    launch_addr;
  logic [LANES-1:0][WAVE_W-1:0]     launch_wave;
  logic [LANES-1:0][RTAG_W-1:0]     launch_tag;
  logic [LANES-1:0][NODE_W-1:0]     launch_node;
  logic [LANES-1:0][NODE_W-1:0]     launch_next;
  logic [LANES-1:0][SLOT_W-1:0]     launch_slot;
  logic [LANES-1:0]                 mid_valid;
  logic [LANES-1:0][BANK_W-1:0]     mid_bank;
  logic [LANES-1:0][BADDR_W-1:0]    mid_addr;
  logic [LANES-1:0][WAVE_W-1:0]     mid_wave;
  logic [LANES-1:0][RTAG_W-1:0]     mid_tag;
  logic [LANES-1:0][NODE_W-1:0]     mid_node;
  logic [LANES-1:0][NODE_W-1:0]     mid_next;
  logic [LANES-1:0][SLOT_W-1:0]     mid_slot;
  logic [LANES-1:0][BANKS-1:0]      in_valid;
  logic [LANES-1:0][BANKS-1:0]      in_credit;
  logic [LANES-1:0][BANKS-1:0]      credit_q;

  // return path
  logic [LANES-1:0][BANKS-1:0]                out_valid;
  logic [LANES-1:0][BANKS-1:0]                out_fresh;
  logic [LANES-1:0][BANKS-1:0][SECTOR_W-1:0]  out_data;
  logic [LANES-1:0][BANKS-1:0][NODE_W-1:0]    out_node;
  logic [LANES-1:0][BANKS-1:0][SLOT_W-1:0]    out_slot;
  logic [LANES-1:0][BANKS-1:0]                out_grant;
  logic [LANES-1:0][BANKS-1:0]                out_pending;
  logic [LANES-1:0][COLUMNS-1:0]              station_valid;
  logic [LANES-1:0][COLUMNS-1:0][SECTOR_W-1:0] station_data;
  logic [LANES-1:0][COLUMNS-1:0][NODE_W-1:0]  station_node;
  logic [LANES-1:0][COLUMNS-1:0][SLOT_W-1:0]  station_slot;
  logic [LANES-1:0][COLUMNS-1:0]              station_bubble;
  logic [LANES-1:0]                           bubble_q;
  logic [LANES-1:0]                           arr_valid;
  logic [LANES-1:0][SECTOR_W-1:0]             arr_data;
  logic [LANES-1:0][NODE_W-1:0]               arr_node;
  logic [LANES-1:0][SLOT_W-1:0]               arr_slot;
  logic [LANES-1:0]                           free_valid;
  logic [LANES-1:0][NODE_W-1:0]               free_node;
  logic [LANES-1:0][SLOT_W-1:0]               free_slot;
  logic [LANES-1:0]                           free_q_valid;
  logic [LANES-1:0][NODE_W-1:0]               free_q_node;
  logic [LANES-1:0][SLOT_W-1:0]               free_q_slot;

  // misses and fills
  logic [BANKS-1:0]               miss_valid;
  logic [BANKS-1:0][BADDR_W-1:0]  miss_addr;
  logic [BANKS-1:0][ENTRY_W-1:0]  miss_entry;
  logic [BANKS-1:0]               miss_credit;
  logic [BANKS-1:0]               fill_valid;
  logic [ENTRY_W-1:0]             fill_entry;
  logic [SECTOR_W-1:0]            fill_data;
  logic                           fill_seen;
  logic                           fill_epoch;
  logic                           l2_send_valid;
  logic [ADDR_W-1:5]              l2_send_addr;
  logic [L2_ID_W-1:0]             l2_send_id;
  logic                           l2_send_credit;

  // test and statistics
  logic [BANKS-1:0]       stat_hit;
  logic [BANKS-1:0]       stat_miss;
  logic [BANKS-1:0][5:0]  bank_bist_fail;
  logic [BANKS-1:0][3:0]  bank_scan_in;
  logic [BANKS-1:0][3:0]  bank_scan_out;

  logic        table_bist_run;
  logic        table_bist_done;
  logic [1:0]  table_bist_fail;
  logic        table_bist_en;
  logic        table_bist_ce;
  logic        table_bist_we;
  logic [6:0]  table_bist_addr;
  logic [63:0] table_bist_wdata;
  logic        table_started;
  logic        buffer_bist_run;
  logic        buffer_bist_done;
  logic [7:0]  buffer_bist_fail;
  logic        buffer_bist_en;
  logic        buffer_bist_ce;
  logic        buffer_bist_we;
  logic [5:0]  buffer_bist_addr;
  logic [63:0] buffer_bist_wdata;
  logic        buffer_started;
  logic        lane_bist_en;
  logic        lane_bist_ce;
  logic        lane_bist_we;
  logic [6:0]  lane_bist_addr;
  logic [63:0] lane_bist_wdata;
  logic [LANES-1:0][63:0]       bist_table_rdata;
  logic [LANES-1:0][SECTOR_W-1:0] bist_buffer_rdata;

  // core control and registers
  tex_l1_core_ctrl u_core_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cold_rst_n       (cold_rst_n),
    .core_rst_n       (core_rst_n),
    .core_rst_next_n  (core_rst_next_n),
    .credit_rst_n     (credit_rst_n),
    .count_rst_n      (count_rst_n),
    .epoch            (epoch),
    .core_ready       (core_ready),
    .core_running     (core_running),
    .bank_rst_n       (bank_rst_n),
    .bist_run         (bank_bist_run),
    .bank_invalidate  (bank_invalidate),
    .bank_bist_done   (bank_bist_done),
    .top_bist_run     (top_bist_run),
    .top_bist_done    (top_bist_done),
    .lane0_idle       (drained[0]),
    .lane1_idle       (drained[1]),
    .fills_owed       (fills_owed),
    .invalidate_start (invalidate_start),
    .status           (status),
    .bist_request     (bist_request),
    .bist_start       (bist_start),
    .bist_finished    (bist_finished)
  );

  tex_l1_ahb_slave u_ahb_slave (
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
    .core_running (core_running),
    .status       (status),
    .core_req     (core_req),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_error   (core_error),
    .core_rdata   (core_rdata)
  );

  tex_l1_regs u_regs (
    .clk              (clk),
    .rst_n            (credit_rst_n),
    .core_rst_n       (core_rst_n),
    .core_running     (core_running),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_ack         (core_ack),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .invalidating     (status[1]),
    .invalidate_start (invalidate_start),
    .stat_hit         (stat_hit),
    .stat_miss        (stat_miss)
  );

  // tap and bist
  tex_l1_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_req    (bist_req),
    .result_done (result_done),
    .result_fail (result_fail)
  );

  tex_l1_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (credit_rst_n),
    .trst_n        (trst_n),
    .bist_req      (bist_req),
    .bist_request  (bist_request),
    .bist_start    (bist_start),
    .bist_finished (bist_finished),
    .fail_flags    (fail_flags),
    .result_done   (result_done),
    .result_fail   (result_fail)
  );

  assign fail_flags = {buffer_bist_fail, table_bist_fail, bank_bist_fail};

  // The lane units have one BIST port for their table and buffers, so the
  // buffer group runs after the table group has finished.
  always_ff @(posedge clk) begin
    if (!top_bist_run) begin
      table_started <= 1'b0;
      buffer_started <= 1'b0;
    end else begin
      table_started <= table_started | table_bist_en;
      buffer_started <= buffer_started | buffer_bist_en;
    end
  end

  assign table_bist_run = top_bist_run;
  assign buffer_bist_run = top_bist_run & table_started & table_bist_done;
  assign top_bist_done = buffer_started & buffer_bist_done;

  tex_l1_bist_engine #(
    .ADDR_W (7),
    .DATA_W (64),
    .DEPTH  (NODES),
    .MACROS (LANES)
  ) u_table_bist (
    .clk       (clk),
    .rst_n     (credit_rst_n),
    .run       (table_bist_run),
    .done      (table_bist_done),
    .fail      (table_bist_fail),
    .mem_en    (table_bist_en),
    .mem_ce    (table_bist_ce),
    .mem_we    (table_bist_we),
    .mem_addr  (table_bist_addr),
    .mem_wdata (table_bist_wdata),
    .mem_rdata (bist_table_rdata)
  );

  tex_l1_bist_engine #(
    .ADDR_W (6),
    .DATA_W (64),
    .DEPTH  (SLOTS),
    .MACROS (LANES * 4)
  ) u_buffer_bist (
    .clk       (clk),
    .rst_n     (credit_rst_n),
    .run       (buffer_bist_run),
    .done      (buffer_bist_done),
    .fail      (buffer_bist_fail),
    .mem_en    (buffer_bist_en),
    .mem_ce    (buffer_bist_ce),
    .mem_we    (buffer_bist_we),
    .mem_addr  (buffer_bist_addr),
    .mem_wdata (buffer_bist_wdata),
    .mem_rdata (bist_buffer_rdata)
  );

  assign lane_bist_en = table_bist_en | buffer_bist_en;
  assign lane_bist_ce = table_bist_en ? table_bist_ce : buffer_bist_ce;
  assign lane_bist_we = table_bist_en ? table_bist_we : buffer_bist_we;
  assign lane_bist_addr = table_bist_en ? table_bist_addr : {1'b0, buffer_bist_addr};
  assign lane_bist_wdata = table_bist_en ? table_bist_wdata : buffer_bist_wdata;

  // Spine units stay in reset two cycles longer than the core, because a bank
  // enters reset two edges later and its last outputs must not land after
  // the spine has restarted.
  always_ff @(posedge clk) begin
    spine_reset_delay <= {spine_reset_delay[0], core_rst_n};
  end

  assign spine_rst_n = core_rst_n & (&spine_reset_delay);

  // ready falls at the edge at which the input stage enters reset, so that no
  // request is taken into a stage that is cleared at the same edge
  assign spine_rst_next_n = core_rst_next_n & core_rst_n & spine_reset_delay[0];

  // west request input, edges 0 and 1
  tex_l1_req_in u_req_in0 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .rst_next_n   (spine_rst_next_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .bubble       (bubble_q[0]),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_addr     (req0_addr),
    .req_wave     (req0_wave),
    .req_tag      (req0_tag),
    .bank_credit  (credit_q[0]),
    .free_valid   (free_q_valid[0]),
    .free_node    (free_q_node[0]),
    .free_slot    (free_q_slot[0]),
    .launch_valid (launch_valid[0]),
    .launch_bank  (launch_bank[0]),
    .launch_addr  (launch_addr[0]),
    .launch_wave  (launch_wave[0]),
    .launch_tag   (launch_tag[0]),
    .launch_node  (launch_node[0]),
    .launch_next  (launch_next[0]),
    .launch_slot  (launch_slot[0]),
    .idle         (west_idle[0])
  );

  tex_l1_req_in u_req_in1 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .rst_next_n   (spine_rst_next_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .bubble       (bubble_q[1]),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_addr     (req1_addr),
    .req_wave     (req1_wave),
    .req_tag      (req1_tag),
    .bank_credit  (credit_q[1]),
    .free_valid   (free_q_valid[1]),
    .free_node    (free_q_node[1]),
    .free_slot    (free_q_slot[1]),
    .launch_valid (launch_valid[1]),
    .launch_bank  (launch_bank[1]),
    .launch_addr  (launch_addr[1]),
    .launch_wave  (launch_wave[1]),
    .launch_tag   (launch_tag[1]),
    .launch_node  (launch_node[1]),
    .launch_next  (launch_next[1]),
    .launch_slot  (launch_slot[1]),
    .idle         (west_idle[1])
  );

  // spine middle register, edge 2
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_bank <= launch_bank;
    mid_addr <= launch_addr;
    mid_wave <= launch_wave;
    mid_tag <= launch_tag;
    mid_node <= launch_node;
    mid_next <= launch_next;
    mid_slot <= launch_slot;
  end

  // invalidation waits for requests still in the west stage too
  assign drained = lane_idle & west_idle & ~mid_valid;

  // bank select at the partition inputs
  for (genvar i = 0; i < LANES; i++) begin : g_request_decode
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign in_valid[i][b] = mid_valid[i] & (mid_bank[i] == BANK_W'(b));
    end
  end

  // bank credits and frees back to the west
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      credit_q <= '0;
      free_q_valid <= '0;
    end else begin
      credit_q <= in_credit;
      free_q_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_q_node <= free_node;
    free_q_slot <= free_slot;
  end

  // banks, north row 0 to 3 and south row 4 to 7, column b % 4
  tex_l1_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[0]),
    .scan_out     (bank_scan_out[0]),
    .in0_valid    (in_valid[0][0]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][0]),
    .in1_valid    (in_valid[1][0]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][0]),
    .out0_valid   (out_valid[0][0]),
    .out0_fresh   (out_fresh[0][0]),
    .out0_data    (out_data[0][0]),
    .out0_node    (out_node[0][0]),
    .out0_slot    (out_slot[0][0]),
    .out0_grant   (out_grant[0][0]),
    .out0_pending (out_pending[0][0]),
    .out1_valid   (out_valid[1][0]),
    .out1_fresh   (out_fresh[1][0]),
    .out1_data    (out_data[1][0]),
    .out1_node    (out_node[1][0]),
    .out1_slot    (out_slot[1][0]),
    .out1_grant   (out_grant[1][0]),
    .out1_pending (out_pending[1][0]),
    .miss_valid   (miss_valid[0]),
    .miss_addr    (miss_addr[0]),
    .miss_entry   (miss_entry[0]),
    .miss_credit  (miss_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[0]),
    .bist_run     (bank_bist_run[0]),
    .bist_done    (bank_bist_done[0]),
    .bist_fail    (bank_bist_fail[0]),
    .stat_hit     (stat_hit[0]),
    .stat_miss    (stat_miss[0])
  );

  tex_l1_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[1]),
    .scan_out     (bank_scan_out[1]),
    .in0_valid    (in_valid[0][1]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][1]),
    .in1_valid    (in_valid[1][1]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][1]),
    .out0_valid   (out_valid[0][1]),
    .out0_fresh   (out_fresh[0][1]),
    .out0_data    (out_data[0][1]),
    .out0_node    (out_node[0][1]),
    .out0_slot    (out_slot[0][1]),
    .out0_grant   (out_grant[0][1]),
    .out0_pending (out_pending[0][1]),
    .out1_valid   (out_valid[1][1]),
    .out1_fresh   (out_fresh[1][1]),
    .out1_data    (out_data[1][1]),
    .out1_node    (out_node[1][1]),
    .out1_slot    (out_slot[1][1]),
    .out1_grant   (out_grant[1][1]),
    .out1_pending (out_pending[1][1]),
    .miss_valid   (miss_valid[1]),
    .miss_addr    (miss_addr[1]),
    .miss_entry   (miss_entry[1]),
    .miss_credit  (miss_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[1]),
    .bist_run     (bank_bist_run[1]),
    .bist_done    (bank_bist_done[1]),
    .bist_fail    (bank_bist_fail[1]),
    .stat_hit     (stat_hit[1]),
    .stat_miss    (stat_miss[1])
  );

  tex_l1_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[2]),
    .scan_out     (bank_scan_out[2]),
    .in0_valid    (in_valid[0][2]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][2]),
    .in1_valid    (in_valid[1][2]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][2]),
    .out0_valid   (out_valid[0][2]),
    .out0_fresh   (out_fresh[0][2]),
    .out0_data    (out_data[0][2]),
    .out0_node    (out_node[0][2]),
    .out0_slot    (out_slot[0][2]),
    .out0_grant   (out_grant[0][2]),
    .out0_pending (out_pending[0][2]),
    .out1_valid   (out_valid[1][2]),
    .out1_fresh   (out_fresh[1][2]),
    .out1_data    (out_data[1][2]),
    .out1_node    (out_node[1][2]),
    .out1_slot    (out_slot[1][2]),
    .out1_grant   (out_grant[1][2]),
    .out1_pending (out_pending[1][2]),
    .miss_valid   (miss_valid[2]),
    .miss_addr    (miss_addr[2]),
    .miss_entry   (miss_entry[2]),
    .miss_credit  (miss_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[2]),
    .bist_run     (bank_bist_run[2]),
    .bist_done    (bank_bist_done[2]),
    .bist_fail    (bank_bist_fail[2]),
    .stat_hit     (stat_hit[2]),
    .stat_miss    (stat_miss[2])
  );

  tex_l1_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[3]),
    .scan_out     (bank_scan_out[3]),
    .in0_valid    (in_valid[0][3]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][3]),
    .in1_valid    (in_valid[1][3]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][3]),
    .out0_valid   (out_valid[0][3]),
    .out0_fresh   (out_fresh[0][3]),
    .out0_data    (out_data[0][3]),
    .out0_node    (out_node[0][3]),
    .out0_slot    (out_slot[0][3]),
    .out0_grant   (out_grant[0][3]),
    .out0_pending (out_pending[0][3]),
    .out1_valid   (out_valid[1][3]),
    .out1_fresh   (out_fresh[1][3]),
    .out1_data    (out_data[1][3]),
    .out1_node    (out_node[1][3]),
    .out1_slot    (out_slot[1][3]),
    .out1_grant   (out_grant[1][3]),
    .out1_pending (out_pending[1][3]),
    .miss_valid   (miss_valid[3]),
    .miss_addr    (miss_addr[3]),
    .miss_entry   (miss_entry[3]),
    .miss_credit  (miss_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[3]),
    .bist_run     (bank_bist_run[3]),
    .bist_done    (bank_bist_done[3]),
    .bist_fail    (bank_bist_fail[3]),
    .stat_hit     (stat_hit[3]),
    .stat_miss    (stat_miss[3])
  );

  tex_l1_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_rst_n[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[4]),
    .scan_out     (bank_scan_out[4]),
    .in0_valid    (in_valid[0][4]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][4]),
    .in1_valid    (in_valid[1][4]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][4]),
    .out0_valid   (out_valid[0][4]),
    .out0_fresh   (out_fresh[0][4]),
    .out0_data    (out_data[0][4]),
    .out0_node    (out_node[0][4]),
    .out0_slot    (out_slot[0][4]),
    .out0_grant   (out_grant[0][4]),
    .out0_pending (out_pending[0][4]),
    .out1_valid   (out_valid[1][4]),
    .out1_fresh   (out_fresh[1][4]),
    .out1_data    (out_data[1][4]),
    .out1_node    (out_node[1][4]),
    .out1_slot    (out_slot[1][4]),
    .out1_grant   (out_grant[1][4]),
    .out1_pending (out_pending[1][4]),
    .miss_valid   (miss_valid[4]),
    .miss_addr    (miss_addr[4]),
    .miss_entry   (miss_entry[4]),
    .miss_credit  (miss_credit[4]),
    .fill_valid   (fill_valid[4]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[4]),
    .bist_run     (bank_bist_run[4]),
    .bist_done    (bank_bist_done[4]),
    .bist_fail    (bank_bist_fail[4]),
    .stat_hit     (stat_hit[4]),
    .stat_miss    (stat_miss[4])
  );

  tex_l1_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_rst_n[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[5]),
    .scan_out     (bank_scan_out[5]),
    .in0_valid    (in_valid[0][5]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][5]),
    .in1_valid    (in_valid[1][5]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][5]),
    .out0_valid   (out_valid[0][5]),
    .out0_fresh   (out_fresh[0][5]),
    .out0_data    (out_data[0][5]),
    .out0_node    (out_node[0][5]),
    .out0_slot    (out_slot[0][5]),
    .out0_grant   (out_grant[0][5]),
    .out0_pending (out_pending[0][5]),
    .out1_valid   (out_valid[1][5]),
    .out1_fresh   (out_fresh[1][5]),
    .out1_data    (out_data[1][5]),
    .out1_node    (out_node[1][5]),
    .out1_slot    (out_slot[1][5]),
    .out1_grant   (out_grant[1][5]),
    .out1_pending (out_pending[1][5]),
    .miss_valid   (miss_valid[5]),
    .miss_addr    (miss_addr[5]),
    .miss_entry   (miss_entry[5]),
    .miss_credit  (miss_credit[5]),
    .fill_valid   (fill_valid[5]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[5]),
    .bist_run     (bank_bist_run[5]),
    .bist_done    (bank_bist_done[5]),
    .bist_fail    (bank_bist_fail[5]),
    .stat_hit     (stat_hit[5]),
    .stat_miss    (stat_miss[5])
  );

  tex_l1_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_rst_n[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[6]),
    .scan_out     (bank_scan_out[6]),
    .in0_valid    (in_valid[0][6]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][6]),
    .in1_valid    (in_valid[1][6]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][6]),
    .out0_valid   (out_valid[0][6]),
    .out0_fresh   (out_fresh[0][6]),
    .out0_data    (out_data[0][6]),
    .out0_node    (out_node[0][6]),
    .out0_slot    (out_slot[0][6]),
    .out0_grant   (out_grant[0][6]),
    .out0_pending (out_pending[0][6]),
    .out1_valid   (out_valid[1][6]),
    .out1_fresh   (out_fresh[1][6]),
    .out1_data    (out_data[1][6]),
    .out1_node    (out_node[1][6]),
    .out1_slot    (out_slot[1][6]),
    .out1_grant   (out_grant[1][6]),
    .out1_pending (out_pending[1][6]),
    .miss_valid   (miss_valid[6]),
    .miss_addr    (miss_addr[6]),
    .miss_entry   (miss_entry[6]),
    .miss_credit  (miss_credit[6]),
    .fill_valid   (fill_valid[6]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[6]),
    .bist_run     (bank_bist_run[6]),
    .bist_done    (bank_bist_done[6]),
    .bist_fail    (bank_bist_fail[6]),
    .stat_hit     (stat_hit[6]),
    .stat_miss    (stat_miss[6])
  );

  tex_l1_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_rst_n[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[7]),
    .scan_out     (bank_scan_out[7]),
    .in0_valid    (in_valid[0][7]),
    .in0_addr     (mid_addr[0]),
    .in0_node     (mid_node[0]),
    .in0_slot     (mid_slot[0]),
    .in0_credit   (in_credit[0][7]),
    .in1_valid    (in_valid[1][7]),
    .in1_addr     (mid_addr[1]),
    .in1_node     (mid_node[1]),
    .in1_slot     (mid_slot[1]),
    .in1_credit   (in_credit[1][7]),
    .out0_valid   (out_valid[0][7]),
    .out0_fresh   (out_fresh[0][7]),
    .out0_data    (out_data[0][7]),
    .out0_node    (out_node[0][7]),
    .out0_slot    (out_slot[0][7]),
    .out0_grant   (out_grant[0][7]),
    .out0_pending (out_pending[0][7]),
    .out1_valid   (out_valid[1][7]),
    .out1_fresh   (out_fresh[1][7]),
    .out1_data    (out_data[1][7]),
    .out1_node    (out_node[1][7]),
    .out1_slot    (out_slot[1][7]),
    .out1_grant   (out_grant[1][7]),
    .out1_pending (out_pending[1][7]),
    .miss_valid   (miss_valid[7]),
    .miss_addr    (miss_addr[7]),
    .miss_entry   (miss_entry[7]),
    .miss_credit  (miss_credit[7]),
    .fill_valid   (fill_valid[7]),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .invalidate   (bank_invalidate[7]),
    .bist_run     (bank_bist_run[7]),
    .bist_done    (bank_bist_done[7]),
    .bist_fail    (bank_bist_fail[7]),
    .stat_hit     (stat_hit[7]),
    .stat_miss    (stat_miss[7])
  );

  // scan: top chain 2b+h passes bank b chains 2h and 2h+1
  for (genvar b = 0; b < BANKS; b++) begin : g_scan
    assign bank_scan_in[b] = {bank_scan_out[b][2], scan_in[2*b+1], bank_scan_out[b][0], scan_in[2*b]};
    assign scan_out[2*b] = bank_scan_out[b][1];
    assign scan_out[2*b+1] = bank_scan_out[b][3];
  end

  // chain 16 is left to the hclk flops, which the flow stitches alone
  assign scan_out[16] = scan_in[16];

  // return stations, edge 7, one per column and lane
  for (genvar i = 0; i < LANES; i++) begin : g_return
    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
      logic [1:0] grant;

      tex_l1_station #(
        .COLUMN (k)
      ) u_station (
        .clk           (clk),
        .rst_n         (spine_rst_n),
        .spine_valid   (mid_valid[i]),
        .spine_bank    (mid_bank[i]),
        .bank_valid    ({out_valid[i][k+COLUMNS], out_valid[i][k]}),
        .bank_fresh    ({out_fresh[i][k+COLUMNS], out_fresh[i][k]}),
        .bank_data     ({out_data[i][k+COLUMNS], out_data[i][k]}),
        .bank_node     ({out_node[i][k+COLUMNS], out_node[i][k]}),
        .bank_slot     ({out_slot[i][k+COLUMNS], out_slot[i][k]}),
        .bank_pending  ({out_pending[i][k+COLUMNS], out_pending[i][k]}),
        .bank_grant    (grant),
        .station_valid (station_valid[i][k]),
        .station_data  (station_data[i][k]),
        .station_node  (station_node[i][k]),
        .station_slot  (station_slot[i][k]),
        .bubble        (station_bubble[i][k])
      );

      assign out_grant[i][k] = grant[0];
      assign out_grant[i][k+COLUMNS] = grant[1];
    end

    tex_l1_return_merge #(
      .STATIONS (COLUMNS)
    ) u_merge (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .station_valid (station_valid[i]),
      .station_data  (station_data[i]),
      .station_node  (station_node[i]),
      .station_slot  (station_slot[i]),
      .arr_valid     (arr_valid[i]),
      .arr_data      (arr_data[i]),
      .arr_node      (arr_node[i]),
      .arr_slot      (arr_slot[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      bubble_q <= '0;
    end else begin
      bubble_q[0] <= |station_bubble[0];
      bubble_q[1] <= |station_bubble[1];
    end
  end

  // lane units, east
  tex_l1_lane u_lane0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .credit_rst_n      (credit_rst_n),
    .scan_en           (scan_en),
    .req_valid         (mid_valid[0]),
    .req_wave          (mid_wave[0]),
    .req_node          (mid_node[0]),
    .req_next          (mid_next[0]),
    .req_slot          (mid_slot[0]),
    .req_tag           (mid_tag[0]),
    .arr_valid         (arr_valid[0]),
    .arr_node          (arr_node[0]),
    .arr_slot          (arr_slot[0]),
    .arr_data          (arr_data[0]),
    .free_valid        (free_valid[0]),
    .free_node         (free_node[0]),
    .free_slot         (free_slot[0]),
    .ret_valid         (ret0_valid),
    .ret_data          (ret0_data),
    .ret_tag           (ret0_tag),
    .ret_wave          (ret0_wave),
    .ret_credit        (ret0_credit),
    .idle              (lane_idle[0]),
    .bist_en           (lane_bist_en),
    .bist_ce           (lane_bist_ce),
    .bist_we           (lane_bist_we),
    .bist_addr         (lane_bist_addr),
    .bist_wdata        (lane_bist_wdata),
    .bist_table_rdata  (bist_table_rdata[0]),
    .bist_buffer_rdata (bist_buffer_rdata[0])
  );

  tex_l1_lane u_lane1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .credit_rst_n      (credit_rst_n),
    .scan_en           (scan_en),
    .req_valid         (mid_valid[1]),
    .req_wave          (mid_wave[1]),
    .req_node          (mid_node[1]),
    .req_next          (mid_next[1]),
    .req_slot          (mid_slot[1]),
    .req_tag           (mid_tag[1]),
    .arr_valid         (arr_valid[1]),
    .arr_node          (arr_node[1]),
    .arr_slot          (arr_slot[1]),
    .arr_data          (arr_data[1]),
    .free_valid        (free_valid[1]),
    .free_node         (free_node[1]),
    .free_slot         (free_slot[1]),
    .ret_valid         (ret1_valid),
    .ret_data          (ret1_data),
    .ret_tag           (ret1_tag),
    .ret_wave          (ret1_wave),
    .ret_credit        (ret1_credit),
    .idle              (lane_idle[1]),
    .bist_en           (lane_bist_en),
    .bist_ce           (lane_bist_ce),
    .bist_we           (lane_bist_we),
    .bist_addr         (lane_bist_addr),
    .bist_wdata        (lane_bist_wdata),
    .bist_table_rdata  (bist_table_rdata[1]),
    .bist_buffer_rdata (bist_buffer_rdata[1])
  );

  // L2 miss port, spine middle
  tex_l1_miss_port #(
    .CREDITS (L2_REQ_CREDITS)
  ) u_miss_port (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .epoch       (epoch),
    .miss_valid  (miss_valid),
    .miss_addr   (miss_addr),
    .miss_entry  (miss_entry),
    .miss_credit (miss_credit),
    .send_valid  (l2_send_valid),
    .send_addr   (l2_send_addr),
    .send_id     (l2_send_id),
    .send_credit (l2_send_credit)
  );

  // L2 request stage, north edge at the pins
  // Four credits cover the round trip of send, head, credit and count, so
  // one read per cycle leaves while l2_req_ready stays high.
  tex_l1_l2_req_port #(
    .CREDITS (L2_REQ_CREDITS)
  ) u_l2_req_port (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .count_rst_n  (count_rst_n),
    .scan_en      (scan_en),
    .send_valid   (l2_send_valid),
    .send_addr    (l2_send_addr),
    .send_id      (l2_send_id),
    .send_credit  (l2_send_credit),
    .fill_seen    (fill_seen),
    .fill_epoch   (fill_epoch),
    .fills_owed   (fills_owed),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id)
  );

  // fill port, pin registers north and bank registers in the spine
  tex_l1_fill_port u_fill_port (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .pin_rst_n     (count_rst_n),
    .epoch         (epoch),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_seen     (fill_seen),
    .fill_epoch    (fill_epoch)
  );

endmodule
