module tex_l1_l2_req_port
  import tex_l1_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               count_rst_n,
  // the stage has no clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               send_valid,
  input  logic [ADDR_W-1:5]  send_addr,
  input  logic [L2_ID_W-1:0] send_id,
  output logic               send_credit,

  input  logic               fill_seen,
  input  logic               fill_epoch,
  output logic [1:0]         fills_owed,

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

  read_t                     incoming;
  read_t [SKID-1:0]          skid;
  logic [SKID-1:0]           skid_valid;
  logic [SKID-1:0]           skid_write;
  logic [POINTER_W-1:0]      write_pointer;
  logic [POINTER_W-1:0]      read_pointer;
  logic [POINTER_W-1:0]      write_step;
  logic [POINTER_W-1:0]      read_step;
  logic                      skid_empty;
  logic                      pending;
  logic                      push;
  logic                      accepted;
  read_t                     head;
  read_t                     head_next;
  logic                      taken;
  logic                      taken_epoch;
  logic [1:0][OWED_W-1:0]    owed;
  logic [1:0][OWED_W-1:0]    owed_next;

  // next state for l2_req_ready low [0] and high [1]
  logic [1:0]                push_for;
  logic [1:0][SKID-1:0]      valid_for;
  logic [1:0][POINTER_W-1:0] write_for;
  logic [1:0][POINTER_W-1:0] read_for;
  logic [1:0]                head_valid_for;
  read_t [1:0]               head_for;

  assign incoming.addr = send_addr;
  assign incoming.id = send_id;
  assign head.addr = l2_req_addr;
  assign head.id = l2_req_id;

  // head register drives the pins, older reads wait in the skid entries
  assign skid_empty = skid_valid == '0;
  assign pending = send_valid || !skid_empty;
  assign head_next = skid_empty ? incoming : skid[read_pointer];
  assign write_step = (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
  assign read_step = (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;

  // l2_req_ready arrives late from its pin and feeds only the last multiplexer
  // ahead of each flop, which picks between the next states worked out for
  // either value. It must reach no clock gate, because a gate is clocked well
  // ahead of the pin registers.
  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    localparam logic READY = 1'(ready);

    logic head_free;
    logic from_skid;

    assign head_free = READY || !l2_req_valid;
    assign from_skid = head_free && !skid_empty;
    assign push_for[ready] = send_valid && !(head_free && skid_empty);

    assign head_valid_for[ready] = !head_free || pending;
    assign head_for[ready] = (head_free && pending) ? head_next : head;
    assign write_for[ready] = push_for[ready] ? write_step : write_pointer;
    assign read_for[ready] = from_skid ? read_step : read_pointer;

    for (genvar e = 0; e < SKID; e++) begin : g_valid
      assign valid_for[ready][e] = (push_for[ready] && write_pointer == POINTER_W'(e))
                                || (skid_valid[e] && !(from_skid && read_pointer == POINTER_W'(e)));
    end
  end

  assign push = l2_req_ready ? push_for[1] : push_for[0];
  assign accepted = l2_req_valid && l2_req_ready;

  // skid entries, a ring in arrival order
  // Every arriving read is written at the write pointer, also when it goes
  // straight to the head and leaves that entry empty, so the write does not
  // wait for l2_req_ready.
  for (genvar e = 0; e < SKID; e++) begin : g_skid
    assign skid_write[e] = send_valid && write_pointer == POINTER_W'(e);

    read_t stored;

    always_ff @(posedge clk) begin
      if (skid_write[e]) begin
        stored <= incoming;
      end
    end

    assign skid[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      skid_valid <= l2_req_ready ? valid_for[1] : valid_for[0];
      write_pointer <= l2_req_ready ? write_for[1] : write_for[0];
      read_pointer <= l2_req_ready ? read_for[1] : read_for[0];
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    {l2_req_addr, l2_req_id} <= l2_req_ready ? head_for[1] : head_for[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      send_credit <= 1'b0;
    end else begin
      l2_req_valid <= l2_req_ready ? head_valid_for[1] : head_valid_for[0];
      send_credit <= accepted;
    end
  end

  // reads taken by L2 less fills received, one count for each epoch value
  // The counts run through rst_n and BIST, since a read taken before a
  // release is answered after it. L2 drops what it owes only with cold_rst_n.
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    taken_epoch <= l2_req_id[L2_ID_W-1];
  end

  for (genvar e = 0; e < 2; e++) begin : g_owed
    localparam logic EPOCH = 1'(e);

    logic up;
    logic down;

    assign up = taken && taken_epoch == EPOCH;
    assign down = fill_seen && fill_epoch == EPOCH;
    assign owed_next[e] = (up && !down) ? owed[e] + 1'b1
                        : (!up && down) ? owed[e] - 1'b1
                        : owed[e];

    always_ff @(posedge clk) begin
      if (!count_rst_n) begin
        owed[e] <= '0;
        fills_owed[e] <= 1'b0;
      end else begin
        owed[e] <= owed_next[e];
        fills_owed[e] <= owed_next[e] != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (count_rst_n) begin
        assert (!(up && !down && owed[e] == '1));
        assert (!(down && !up && owed[e] == '0));
      end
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

endmodule
