module tex_l1_bank_queue
  import tex_l1_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [BADDR_W-1:0] in_addr,
  input  logic [NODE_W-1:0]  in_node,
  input  logic [SLOT_W-1:0]  in_slot,
  output logic               in_credit,

  output logic               head_valid,
  output logic               head_fresh,
  output logic [BADDR_W-1:0] head_addr,
  output logic [NODE_W-1:0]  head_node,
  output logic [SLOT_W-1:0]  head_slot,

  input  logic               issue,
  input  logic               commit
);

  localparam int REQUEST_W = BADDR_W + NODE_W + SLOT_W;
  localparam int POINTER_W = $clog2(BANK_IN_DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  // input register
  logic                 input_valid;
  logic [REQUEST_W-1:0] input_request;
  logic                 input_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  tex_l1_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_request <= {in_addr, in_node, in_slot};
  end

  // every request is written into the queue and stays there until its tag lookup
  // commits it, so a request rejected by a stall is issued again from the queue
  logic [REQUEST_W-1:0] entry [BANK_IN_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 in_flight;
  logic [COUNT_W-1:0]   count_kept;

  assign count_kept = count + COUNT_W'(input_valid);

  for (genvar k = 0; k < BANK_IN_DEPTH; k++) begin : g_entry
    logic entry_clock;

    tex_l1_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer == POINTER_W'(k)),
      .test_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [REQUEST_W-1:0] request;

    always_ff @(posedge entry_clock) begin
      request <= input_request;
    end

    assign entry[k] = request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_flight <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(input_valid);
      // commit arrives late in the cycle, so it only selects between ready values
      read_pointer <= commit ? read_pointer + POINTER_W'(1) : read_pointer;
      count <= commit ? count_kept - COUNT_W'(1) : count_kept;
      in_flight <= issue;
      in_credit <= commit;
    end
  end

  // head: oldest request not yet issued, else the input register directly
  logic                 waiting;
  logic [REQUEST_W-1:0] head_request;

  assign waiting = count != COUNT_W'(in_flight);
  assign head_request = waiting ? entry[read_pointer + POINTER_W'(in_flight)] : input_request;
  assign head_valid = waiting || input_valid;
  assign head_fresh = !waiting;
  assign {head_addr, head_node, head_slot} = head_request;

  // checks start after the first reset, since the state is unknown before it
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (count + COUNT_W'(input_valid) <= COUNT_W'(BANK_IN_DEPTH));
      assert (!issue || head_valid);
      assert (!commit || in_flight);
    end
  end

endmodule
