module tex_l1_req_in
  import tex_l1_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_next_n,
  input  logic               scan_en,
  input  logic               core_ready,
  input  logic               bubble,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [ADDR_W-1:0]  req_addr,
  input  logic [WAVE_W-1:0]  req_wave,
  input  logic [RTAG_W-1:0]  req_tag,

  input  logic [BANKS-1:0]   bank_credit,

  input  logic               free_valid,
  input  logic [NODE_W-1:0]  free_node,
  input  logic [SLOT_W-1:0]  free_slot,

  output logic               launch_valid,
  output logic [BANK_W-1:0]  launch_bank,
  output logic [BADDR_W-1:0] launch_addr,
  output logic [WAVE_W-1:0]  launch_wave,
  output logic [RTAG_W-1:0]  launch_tag,
  output logic [NODE_W-1:0]  launch_node,
  output logic [NODE_W-1:0]  launch_next,
  output logic [SLOT_W-1:0]  launch_slot,

  output logic               idle
);

  localparam int CREDIT_W = $clog2(BANK_IN_DEPTH + 1);

  typedef struct packed {
    logic [BANK_W-1:0]  bank;
    logic [BADDR_W-1:0] addr;
    logic [WAVE_W-1:0]  wave;
    logic [RTAG_W-1:0]  tag;
  } request_t;

  // lowest set bit, as {any, index}
  function automatic logic [NODE_W:0] first_set(input logic [NODES-1:0] free);
    logic [NODE_W:0] item [NODES];
    for (int i = 0; i < NODES; i++) begin
      item[i] = {free[i], NODE_W'(i)};
    end
    for (int width = NODES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        item[i] = item[2 * i][NODE_W] ? item[2 * i] : item[2 * i + 1];
      end
    end
    return item[0];
  endfunction

  request_t pin_request;
  request_t head;
  request_t skid;
  logic     head_valid;
  logic     skid_valid;
  logic     accept;
  logic     launch;
  logic     head_valid_next;
  logic     skid_valid_next;
  logic     bubble_phase;
  logic     head_clock;
  logic     skid_clock;

  logic [SLOTS-1:0]  slot_used;
  logic [NODES-1:0]  node_used;
  logic [NODE_W:0]   slot_pick;
  logic [NODE_W:0]   node_pick;
  logic [SLOT_W-1:0] slot_alloc;
  logic [NODE_W-1:0] node_alloc;
  logic              slot_any;

  logic [NODE_W-1:0]   tail [WAVES];
  logic [CREDIT_W-1:0] credit [BANKS];
  logic [BANKS-1:0]    credit_any;
  logic [BANKS-1:0]    credit_take;

  // edge 0 input register with one skid entry behind it
  assign pin_request.bank = req_addr[BANK_LO +: BANK_W];
  assign pin_request.addr = {req_addr[LTAG_LO +: LTAG_W], req_addr[SET_LO +: SET_W], req_addr[SECTOR_BIT]};
  assign pin_request.wave = req_wave;
  assign pin_request.tag = req_tag;

  assign accept = req_valid & req_ready;

  assign head_valid_next = head_valid ? (!launch | skid_valid | accept) : accept;
  assign skid_valid_next = skid_valid ? !launch : (accept & head_valid & !launch);

  tex_l1_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (!head_valid || launch),
    .test_en   (scan_en),
    .gated_clk (head_clock)
  );

  tex_l1_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .test_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= skid_valid ? skid : pin_request;
  end

  always_ff @(posedge skid_clock) begin
    skid <= pin_request;
  end

  // ready is a flop, so it promises room for one more transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      bubble_phase <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      bubble_phase <= !bubble_phase;
      req_ready <= rst_next_n & core_ready & !skid_valid_next & !(bubble & !bubble_phase);
    end
  end

  // allocation
  assign slot_pick = first_set({{(NODES - SLOTS){1'b0}}, ~slot_used});
  assign node_pick = first_set(~node_used);
  assign slot_any = slot_pick[NODE_W];
  assign slot_alloc = slot_pick[SLOT_W-1:0];
  assign node_alloc = node_pick[NODE_W-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_credit_any
    assign credit_any[b] = credit[b] != '0;
  end

  assign launch = head_valid & slot_any & credit_any[head.bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      node_used <= {{(NODES - WAVES){1'b0}}, {WAVES{1'b1}}};
    end else begin
      // the freed bit is selected only with free_valid, since free_slot and free_node hold no reset
      slot_used <= (slot_used | (SLOTS'(launch) << slot_alloc)) & ~(free_valid ? SLOTS'(1) << free_slot : SLOTS'(0));
      node_used <= (node_used | (NODES'(launch) << node_alloc)) & ~(free_valid ? NODES'(1) << free_node : NODES'(0));
    end
  end

  // per wave tail node, the spare that the next request fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WAVES; w++) begin
        tail[w] <= NODE_W'(w);
      end
    end else if (launch) begin
      tail[head.wave] <= node_alloc;
    end
  end

  // bank credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_take[b] = launch & (head.bank == BANK_W'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(BANK_IN_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(bank_credit[b]) - CREDIT_W'(credit_take[b]);
      end
    end
  end

  // edge 1 launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    launch_bank <= head.bank;
    launch_addr <= head.addr;
    launch_wave <= head.wave;
    launch_tag <= head.tag;
    launch_node <= tail[head.wave];
    launch_next <= node_alloc;
    launch_slot <= slot_alloc;
  end

  assign idle = !head_valid & !launch_valid;

  // live nodes plus spare tails never exceed SLOTS + WAVES, so a free slot implies a free node
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!launch || node_pick[NODE_W]);
      assert (!free_valid || slot_used[free_slot]);
      assert (!free_valid || node_used[free_node]);
      assert (!skid_valid || !accept);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (credit[b] <= CREDIT_W'(BANK_IN_DEPTH));
        assert (!(bank_credit[b] && credit[b] == CREDIT_W'(BANK_IN_DEPTH)));
      end
    end
  end

endmodule
