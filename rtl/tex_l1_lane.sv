module tex_l1_lane
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                credit_rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic [WAVE_W-1:0]   req_wave,
  input  logic [NODE_W-1:0]   req_node,
  input  logic [NODE_W-1:0]   req_next,
  input  logic [SLOT_W-1:0]   req_slot,
  input  logic [RTAG_W-1:0]   req_tag,

  input  logic                arr_valid,
  input  logic [NODE_W-1:0]   arr_node,
  input  logic [SLOT_W-1:0]   arr_slot,
  input  logic [SECTOR_W-1:0] arr_data,

  output logic                free_valid,
  output logic [NODE_W-1:0]   free_node,
  output logic [SLOT_W-1:0]   free_slot,

  output logic                ret_valid,
  output logic [SECTOR_W-1:0] ret_data,
  output logic [RTAG_W-1:0]   ret_tag,
  output logic [WAVE_W-1:0]   ret_wave,
  input  logic                ret_credit,

  output logic                idle,

  input  logic                bist_en,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [6:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [63:0]         bist_table_rdata,
  output logic [SECTOR_W-1:0] bist_buffer_rdata
);

  localparam int BUFFERS = SECTOR_W / 64;
  localparam int CREDIT_W = $clog2(RET_CREDITS + 1);

  // completion table word: {next, slot, tag}
  localparam int TABLE_SLOT_LO = RTAG_W;
  localparam int TABLE_NEXT_LO = RTAG_W + SLOT_W;
  localparam int TABLE_USED = RTAG_W + SLOT_W + NODE_W;

  // select payload: {pending, second_next, head_slot}
  localparam int SELECT_W = 1 + NODE_W + SLOT_W;

  logic                request_valid;
  logic [WAVE_W-1:0]   request_wave;
  logic [NODE_W-1:0]   request_node;
  logic [NODE_W-1:0]   request_next;
  logic [SLOT_W-1:0]   request_slot;
  logic [RTAG_W-1:0]   request_tag;

  logic                arrival_valid;
  logic [NODE_W-1:0]   arrival_node;
  logic [SLOT_W-1:0]   arrival_slot;
  logic [SECTOR_W-1:0] arrival_data;
  logic                arrival_clk;

  logic [63:0]         table_wdata;
  logic [63:0]         table_rdata;
  logic [NODE_W-1:0]   read_next;
  logic [SLOT_W-1:0]   read_slot;
  logic [RTAG_W-1:0]   read_tag;
  logic [NODE_W-1:0]   read_node;
  logic [NODE_W-1:0]   lookup_node;
  logic                lookup_done;
  logic [NODES-1:0]    done;

  logic [WAVES-1:0]    busy;
  logic [WAVES-1:0]    awake;
  logic [WAVES-1:0]    pending;
  logic [WAVES-1:0]    grant;
  logic [WAVES-1:0][NODE_W-1:0] head_node;
  logic [WAVES-1:0][SLOT_W-1:0] head_slot;
  logic [WAVES-1:0][RTAG_W-1:0] head_tag;
  logic [WAVES-1:0][NODE_W-1:0] second_next;

  logic [WAVES*SELECT_W-1:0] select_payload;
  logic [SELECT_W-1:0] chosen;
  logic [SLOT_W-1:0]   chosen_slot;
  logic [NODE_W-1:0]   chosen_second_next;
  logic                chosen_pending;
  logic [NODE_W-1:0]   grant_node;
  logic [RTAG_W-1:0]   grant_tag;
  logic [WAVE_W-1:0]   grant_wave;

  logic                credit_pulse;
  logic [CREDIT_W-1:0] credits;
  logic                has_credit;
  logic                select_enable;
  logic                spend;
  logic                refund;

  logic                stage_valid;
  logic [RTAG_W-1:0]   stage_tag;
  logic [WAVE_W-1:0]   stage_wave;
  logic [SECTOR_W-1:0] buffer_rdata;
  logic                output_clk;

  logic                bist_read;
  logic                bist_write;

  // request register (edge 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_wave <= req_wave;
    request_node <= req_node;
    request_next <= req_next;
    request_slot <= req_slot;
    request_tag <= req_tag;
  end

  // arrival register (edge 8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= arr_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_node <= arr_node;
    arrival_slot <= arr_slot;
  end

  tex_l1_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (arr_valid),
    .test_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= arr_data;
  end

  // completion table, written at edge 4 and read on a head advance
  assign table_wdata = {{(64 - TABLE_USED){1'b0}}, request_next, request_slot, request_tag};
  assign read_tag = table_rdata[RTAG_W-1:0];
  assign read_slot = table_rdata[TABLE_SLOT_LO +: SLOT_W];
  assign read_next = table_rdata[TABLE_NEXT_LO +: NODE_W];

  assign bist_read = bist_ce && !bist_we;
  assign bist_write = bist_ce && bist_we;

  tex_l1_rf_128x64 u_table (
    .clk        (clk),
    .ren        (spend),
    .raddr      (read_node),
    .rdata      (table_rdata),
    .wen        (request_valid),
    .waddr      (request_node),
    .wdata      (table_wdata),
    .bist_en    (bist_en),
    .bist_ren   (bist_read),
    .bist_raddr (bist_addr),
    .bist_wen   (bist_write),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_table_rdata = table_rdata;

  // done flag per node, cleared when the node is written and set by its arrival
  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (arrival_valid && (arrival_node == NODE_W'(n))) begin
        done[n] <= 1'b1;
      end else if (request_valid && (request_node == NODE_W'(n))) begin
        done[n] <= 1'b0;
      end
    end
  end

  // a refill read looks up the done flag of its node in the cycle it returns
  always_ff @(posedge clk) begin
    lookup_node <= read_node;
  end

  assign lookup_done = done[lookup_node];

  // wave lists
  for (genvar w = 0; w < WAVES; w++) begin : g_wave
    tex_l1_lane_wave #(
      .WAVE (WAVE_W'(w))
    ) u_wave (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (request_valid),
      .req_wave    (request_wave),
      .req_node    (request_node),
      .req_next    (request_next),
      .req_slot    (request_slot),
      .req_tag     (request_tag),
      .arr_valid   (arrival_valid),
      .arr_node    (arrival_node),
      .read_next   (read_next),
      .read_slot   (read_slot),
      .read_tag    (read_tag),
      .read_done   (lookup_done),
      .grant       (grant[w]),
      .busy        (busy[w]),
      .awake       (awake[w]),
      .pending     (pending[w]),
      .head_node   (head_node[w]),
      .head_slot   (head_slot[w]),
      .head_tag    (head_tag[w]),
      .second_next (second_next[w])
    );
  end

  // writeback select (edge 10)
  assign has_credit = (credits != '0);
  assign select_enable = has_credit && rst_n && credit_rst_n;
  assign spend = select_enable && (|awake);

  for (genvar w = 0; w < WAVES; w++) begin : g_payload
    assign select_payload[w*SELECT_W +: SELECT_W] = {pending[w], second_next[w], head_slot[w]};
  end

  tex_l1_lane_select #(
    .PAYLOAD_W (SELECT_W)
  ) u_select (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (awake),
    .payload (select_payload),
    .enable  (select_enable),
    .grant   (grant),
    .chosen  (chosen)
  );

  assign chosen_slot = chosen[SLOT_W-1:0];
  assign chosen_second_next = chosen[SLOT_W +: NODE_W];
  assign chosen_pending = chosen[SELECT_W-1];

  // a wave granted in the cycle its refill returns reads the node after the returned one
  assign read_node = chosen_pending ? read_next : chosen_second_next;

  always_comb begin
    grant_node = '0;
    grant_tag = '0;
    grant_wave = '0;
    for (int w = 0; w < WAVES; w++) begin
      grant_node = grant_node | (head_node[w] & {NODE_W{grant[w]}});
      grant_tag = grant_tag | (head_tag[w] & {RTAG_W{grant[w]}});
      grant_wave = grant_wave | (WAVE_W'(w) & {WAVE_W{grant[w]}});
    end
  end

  // return buffers, written at edge 9 and read from edge 10
  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    tex_l1_rf_64x64 u_buffer (
      .clk        (clk),
      .ren        (spend),
      .raddr      (chosen_slot),
      .rdata      (buffer_rdata[64*k +: 64]),
      .wen        (arrival_valid),
      .waddr      (arrival_slot),
      .wdata      (arrival_data[64*k +: 64]),
      .bist_en    (bist_en),
      .bist_ren   (bist_read),
      .bist_raddr (bist_addr[5:0]),
      .bist_wen   (bist_write),
      .bist_waddr (bist_addr[5:0]),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_buffer_rdata = buffer_rdata;

  // return stage and slot free (edge 10)
  // the full reset reaches this stage a cycle before the core reset, so it must
  // flush here too, or a return granted in that cycle would be refunded after the
  // credit counter was reloaded
  always_ff @(posedge clk) begin
    if (!rst_n || !credit_rst_n) begin
      stage_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      stage_valid <= spend;
      free_valid <= spend;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= grant_tag;
    stage_wave <= grant_wave;
    free_node <= grant_node;
    free_slot <= chosen_slot;
  end

  // output register (edge 11)
  always_ff @(posedge clk) begin
    if (!rst_n || !credit_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_tag <= stage_tag;
    ret_wave <= stage_wave;
  end

  tex_l1_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .test_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ret_data <= buffer_rdata;
  end

  // return credits
  // a core reset alone (BIST) flushes a return that has spent its credit but not yet
  // reached the output register, so that credit is given back
  assign refund = stage_valid && !rst_n;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credits <= CREDIT_W'(RET_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(credit_pulse) + CREDIT_W'(refund) - CREDIT_W'(spend);
    end
  end

  assign idle = !(|busy) && !request_valid && !arrival_valid && !stage_valid && !ret_valid;

  // select invariants
  always @(posedge clk) begin
    if (rst_n) begin
      one_return: assert ((grant & (grant - 1'b1)) == '0);
      grant_when_spent: assert ((|grant) == spend);
      one_refill: assert ((pending & (pending - 1'b1)) == '0);
      chosen_is_granted: assert (!spend || (chosen_slot == head_slot[grant_wave] && chosen_second_next == second_next[grant_wave] && chosen_pending == pending[grant_wave]));
    end
    if (credit_rst_n) begin
      credits_bounded: assert (credits <= CREDIT_W'(RET_CREDITS));
    end
  end

endmodule
