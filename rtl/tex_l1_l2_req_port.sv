module tex_l1_l2_req_port
  import tex_l1_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               count_rst_n,
  input  logic               scan_en,

  input  logic               send_valid,
  input  logic [ADDR_W-1:5]  send_addr,
  input  logic [L2_ID_W-1:0] send_id,
  output logic               send_credit,

  input  logic               fill_seen,
  output logic               fills_owed,

  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic [ADDR_W-1:5]  l2_req_addr,
  output logic [L2_ID_W-1:0] l2_req_id
);

  localparam int SKID = CREDITS - 1;
  localparam int POINTER_W = (SKID > 1) ? $clog2(SKID) : 1;
  localparam logic [POINTER_W-1:0] POINTER_LAST = POINTER_W'(SKID - 1);
  localparam int OWED_W = L2_ID_W + 1;

  typedef struct packed {
    logic [ADDR_W-1:5]  addr;
    logic [L2_ID_W-1:0] id;
  } read_t;

  read_t                incoming;
  read_t [SKID-1:0]     skid;
  logic [SKID-1:0]      skid_valid;
  logic [SKID-1:0]      skid_write;
  logic [SKID-1:0]      skid_clock;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 skid_empty;
  logic                 head_free;
  logic                 from_skid;
  logic                 from_input;
  logic                 load_head;
  logic                 push;
  logic                 accepted;
  logic                 head_clock;
  read_t                head_next;

  assign incoming.addr = send_addr;
  assign incoming.id = send_id;

  // head register drives the pins, older reads wait in the skid entries
  assign accepted = l2_req_valid && l2_req_ready;
  assign skid_empty = skid_valid == '0;
  assign head_free = !l2_req_valid || l2_req_ready;
  assign from_skid = head_free && !skid_empty;
  assign from_input = head_free && skid_empty && send_valid;
  assign load_head = from_skid || from_input;
  assign push = send_valid && !from_input;

  // skid entries, a ring in arrival order
  for (genvar e = 0; e < SKID; e++) begin : g_skid
    assign skid_write[e] = push && (write_pointer == POINTER_W'(e));

    tex_l1_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (skid_write[e]),
      .test_en   (scan_en),
      .gated_clk (skid_clock[e])
    );

    read_t stored;

    always_ff @(posedge skid_clock[e]) begin
      stored <= incoming;
    end

    assign skid[e] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid[e] <= 1'b0;
      end else if (skid_write[e]) begin
        skid_valid[e] <= 1'b1;
      end else if (from_skid && read_pointer == POINTER_W'(e)) begin
        skid_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end
      if (from_skid) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // output register at the pins
  assign head_next = from_skid ? skid[read_pointer] : incoming;

  tex_l1_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .test_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    l2_req_addr <= head_next.addr;
    l2_req_id <= head_next.id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      send_credit <= 1'b0;
    end else begin
      l2_req_valid <= load_head || !head_free;
      send_credit <= accepted;
    end
  end

  // reads taken by L2 less fills received, kept through BIST
  // The count clears with rst_n alone. A fill of a read from before the clear
  // would take it below zero, so it stops at zero.
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_next;

  always_comb begin
    owed_next = owed;
    if (accepted && !fill_seen) begin
      owed_next = owed + 1'b1;
    end else if (!accepted && fill_seen && owed != '0) begin
      owed_next = owed - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      owed <= '0;
      fills_owed <= 1'b0;
    end else begin
      owed <= owed_next;
      fills_owed <= owed_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !skid_valid[write_pointer]);
      assert (skid_empty == !skid_valid[read_pointer]);
      assert ((skid_valid == '1) == skid_valid[write_pointer]);
      assert (skid_empty || l2_req_valid);
      assert (32'($countones(skid_valid)) + 32'(l2_req_valid) <= CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (count_rst_n) begin
      assert (!(accepted && !fill_seen && owed == '1));
    end
  end

endmodule
