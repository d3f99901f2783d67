module tex_l1_bank_output
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                reserved,
  input  logic                own_slot,
  input  logic                arrival_valid,
  input  logic                arrival_fresh,
  input  logic [SECTOR_W-1:0] arrival_data,
  input  logic [NODE_W-1:0]   arrival_node,
  input  logic [SLOT_W-1:0]   arrival_slot,

  output logic                out_valid,
  output logic                out_fresh,
  output logic [SECTOR_W-1:0] out_data,
  output logic [NODE_W-1:0]   out_node,
  output logic [SLOT_W-1:0]   out_slot,
  input  logic                out_grant,
  output logic                out_pending,

  output logic                room
);

  localparam int RETURN_W = SECTOR_W + NODE_W + SLOT_W;
  localparam int DEPTH = 2;

  logic                grant_r;
  logic [RETURN_W-1:0] arrival;
  logic                fresh;

  assign arrival = {arrival_data, arrival_node, arrival_slot};
  assign fresh = arrival_valid && arrival_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_r <= 1'b0;
    end else begin
      grant_r <= out_grant;
    end
  end

  // output queue for every return that is not a fresh hit
  logic [RETURN_W-1:0] queue [DEPTH];
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                queued;
  logic                push;
  logic                pop;

  assign queued = count != 2'd0;
  assign push = arrival_valid && !arrival_fresh;
  assign pop = (grant_r || (own_slot && !fresh)) && queued;
  assign count_next = count + 2'(push) - 2'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic queue_clock;

    tex_l1_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 1'(k)),
      .test_en   (scan_en),
      .gated_clk (queue_clock)
    );

    logic [RETURN_W-1:0] held;

    always_ff @(posedge queue_clock) begin
      held <= arrival;
    end

    assign queue[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      out_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      out_pending <= count_next != 2'd0;
    end
  end

  // a read that may return into the queue is issued only if the queue can take it,
  // counting the read in the tag stage and the one in the data stage
  assign room = 3'(count) + 3'(push) + 3'(reserved) < 3'(DEPTH);

  // fresh hits load in their own slot, queued returns only in a granted slot
  logic                load;
  logic                load_clock;
  logic [RETURN_W-1:0] out_return;

  assign load = fresh || pop;

  tex_l1_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock) begin
    out_return <= pop ? queue[read_pointer] : arrival;
  end

  assign {out_data, out_node, out_slot} = out_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_fresh <= 1'b0;
    end else begin
      out_valid <= load;
      out_fresh <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_r && fresh));
      assert (!(grant_r && own_slot));
      assert (!(push && !pop && count == 2'(DEPTH)));
      assert (32'(count) <= DEPTH);
    end
  end

endmodule
