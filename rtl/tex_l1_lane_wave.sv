module tex_l1_lane_wave
  import tex_l1_pkg::*;
#(
  parameter logic [WAVE_W-1:0] WAVE = '0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  input  logic [WAVE_W-1:0] req_wave,
  input  logic [NODE_W-1:0] req_node,
  input  logic [NODE_W-1:0] req_next,
  input  logic [SLOT_W-1:0] req_slot,
  input  logic [RTAG_W-1:0] req_tag,

  input  logic              arr_valid,
  input  logic [NODE_W-1:0] arr_node,

  input  logic [NODE_W-1:0] read_next,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [RTAG_W-1:0] read_tag,
  input  logic              read_done,

  input  logic              grant,

  output logic              busy,
  output logic              awake,
  output logic              pending,
  output logic [NODE_W-1:0] head_node,
  output logic [SLOT_W-1:0] head_slot,
  output logic [RTAG_W-1:0] head_tag,
  output logic [NODE_W-1:0] second_next
);

  localparam logic [NODE_W-1:0] SPARE = NODE_W'(WAVE);

  logic [NODE_W-1:0] tail;
  logic              active;
  logic              head_done;
  logic [NODE_W-1:0] second_node;
  logic [SLOT_W-1:0] second_slot;
  logic [RTAG_W-1:0] second_tag;
  logic              second_live;
  logic              second_done;

  logic              request_here;
  logic              arrive_head;
  logic              arrive_second;
  logic              advance;
  logic [SLOT_W-1:0] current_slot;
  logic [RTAG_W-1:0] current_tag;
  logic [NODE_W-1:0] current_next;
  logic              current_done;
  logic              after_is_tail;
  logic              second_from_read;
  logic              second_from_request;

  assign request_here = req_valid && (req_wave == WAVE);
  assign arrive_head = arr_valid && active && (arr_node == head_node);
  assign arrive_second = arr_valid && second_live && (arr_node == second_node);

  // a request always enters as the second node, and an empty wave moves it up to the
  // head on the next edge, long before its data can arrive
  assign advance = grant || (!active && second_live);

  // second node with the refill read bypassed in the cycle it returns
  assign current_slot = pending ? read_slot : second_slot;
  assign current_tag = pending ? read_tag : second_tag;
  assign current_next = pending ? read_next : second_next;
  assign current_done = second_done || (pending && read_done);

  // the node behind the second is the spare tail, so there is nothing to read
  assign after_is_tail = (current_next == tail);

  // a read of the node written on this edge would return the old word, so the
  // request itself is taken as the new second
  assign second_from_read = !advance && pending;
  assign second_from_request = request_here && (!second_live || (advance && after_is_tail));

  // list state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= SPARE;
      second_node <= SPARE;
      active <= 1'b0;
      head_done <= 1'b0;
      second_live <= 1'b0;
      second_done <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (request_here) begin
        tail <= req_next;
      end

      if (advance) begin
        active <= second_live;
      end

      if (advance && second_live) begin
        second_node <= current_next;
      end

      // the new head is awake when its data is in, or arrives in this cycle
      if (advance) begin
        head_done <= second_live && (current_done || arrive_second);
      end else begin
        head_done <= head_done || arrive_head;
      end

      if (advance && second_live) begin
        second_live <= !after_is_tail || request_here;
      end else begin
        second_live <= second_live || request_here;
      end

      second_done <= !advance && second_live && (current_done || arrive_second);
      pending <= advance && second_live && !after_is_tail;
    end
  end

  // head and second contents
  always_ff @(posedge clk) begin
    if (advance) begin
      head_node <= second_node;
    end

    if (advance && second_live) begin
      head_slot <= current_slot;
      head_tag <= current_tag;
    end

    if (second_from_read) begin
      second_slot <= read_slot;
      second_tag <= read_tag;
      second_next <= read_next;
    end else if (second_from_request) begin
      second_slot <= req_slot;
      second_tag <= req_tag;
      second_next <= req_next;
    end
  end

  assign awake = head_done;
  assign busy = active || second_live;

  // list invariants
  always @(posedge clk) begin
    if (rst_n) begin
      request_at_tail: assert (!request_here || (req_node == tail));
      second_before_tail: assert (second_live == (second_node != tail));
      awake_only_active: assert (!head_done || active);
      grant_only_awake: assert (!grant || head_done);
      pending_only_live: assert (!pending || (second_live && active));
    end
  end

endmodule
