module tex_l1_bank_output
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
  input  logic                out_stop,

  output logic                blocked
);

  localparam int RETURN_W = SECTOR_W + NODE_W + SLOT_W;

  logic                stop_r;
  logic [RETURN_W-1:0] arrival;

  assign arrival = {arrival_data, arrival_node, arrival_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_r <= 1'b0;
    end else begin
      stop_r <= out_stop;
    end
  end

  // output queue for reads that were in flight when the output froze
  logic [RETURN_W-1:0] queue [2];
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic                queued;
  logic                push;
  logic                pop;

  assign queued = count != 2'd0;
  assign push = arrival_valid && (stop_r || queued);
  assign pop = !stop_r && queued;

  for (genvar k = 0; k < 2; k++) begin : g_queue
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
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // output register, held while the registered stop is set
  logic                load;
  logic                load_clock;
  logic [RETURN_W-1:0] out_return;

  assign load = !stop_r && (queued || arrival_valid);

  tex_l1_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock) begin
    out_return <= queued ? queue[read_pointer] : arrival;
  end

  assign {out_data, out_node, out_slot} = out_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_fresh <= 1'b0;
    end else begin
      if (!stop_r) begin
        out_valid <= queued || arrival_valid;
      end
      out_fresh <= !stop_r && !queued && arrival_valid && arrival_fresh;
    end
  end

  // the bank issues nothing for this lane until the queue has drained
  assign blocked = stop_r || queued;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 2'd2));
    end
  end

endmodule
