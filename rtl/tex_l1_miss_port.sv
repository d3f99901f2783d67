module tex_l1_miss_port
  import tex_l1_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     epoch,

  input  logic [BANKS-1:0]         miss_valid,
  input  logic [BANKS*BADDR_W-1:0] miss_addr,
  input  logic [BANKS*ENTRY_W-1:0] miss_entry,
  output logic [BANKS-1:0]         miss_credit,

  output logic                     send_valid,
  output logic [ADDR_W-1:5]        send_addr,
  output logic [L2_ID_W-1:0]       send_id,
  input  logic                     send_credit
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [BADDR_W-1:0] addr;
    logic [ENTRY_W-1:0] entry;
  } miss_t;

  miss_t              queue [BANKS][MISS_QUEUE_DEPTH];
  logic [MISS_QUEUE_DEPTH-1:0] queue_valid [BANKS];
  logic [MISS_QUEUE_DEPTH-1:0] queue_write [BANKS];
  logic [MISS_QUEUE_DEPTH-1:0] queue_clock [BANKS];
  logic [BANKS-1:0]   write_pointer;
  logic [BANKS-1:0]   read_pointer;
  logic [BANKS-1:0]   pending;

  logic [BANKS-1:0]   above;
  logic [BANKS-1:0]   upper;
  logic [BANKS-1:0]   grant;
  logic [BANK_W-1:0]  winner;
  logic               load;
  logic [BANKS-1:0]   pop;
  logic               request_clock;
  miss_t              chosen;
  logic [CREDIT_W-1:0] credits;

  // two entries per bank, matching the bank's miss credits
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    for (genvar e = 0; e < MISS_QUEUE_DEPTH; e++) begin : g_entry
      assign queue_write[b][e] = miss_valid[b] & (write_pointer[b] == 1'(e));

      tex_l1_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (queue_write[b][e]),
        .test_en   (scan_en),
        .gated_clk (queue_clock[b][e])
      );

      miss_t stored;

      always_ff @(posedge queue_clock[b][e]) begin
        stored.addr <= miss_addr[b*BADDR_W +: BADDR_W];
        stored.entry <= miss_entry[b*ENTRY_W +: ENTRY_W];
      end

      assign queue[b][e] = stored;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid[b][e] <= 1'b0;
        end else if (queue_write[b][e]) begin
          queue_valid[b][e] <= 1'b1;
        end else if (pop[b] && read_pointer[b] == 1'(e)) begin
          queue_valid[b][e] <= 1'b0;
        end
      end
    end

    assign pending[b] = queue_valid[b] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= 1'b0;
        read_pointer[b] <= 1'b0;
        miss_credit[b] <= 1'b0;
      end else begin
        write_pointer[b] <= write_pointer[b] ^ miss_valid[b];
        read_pointer[b] <= read_pointer[b] ^ pop[b];
        miss_credit[b] <= pop[b];
      end
    end
  end

  // round robin, starting above the last winner
  assign upper = pending & above;
  assign grant = (upper != '0) ? (upper & ~(upper - BANKS'(1))) : (pending & ~(pending - BANKS'(1)));
  assign load = (pending != '0) & (credits != '0);
  assign pop = grant & {BANKS{load}};

  always_comb begin
    winner = '0;
    chosen = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        winner = winner | BANK_W'(b);
      end
      for (int e = 0; e < MISS_QUEUE_DEPTH; e++) begin
        if (grant[b] && read_pointer[b] == 1'(e)) begin
          chosen = chosen | queue[b][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
      send_valid <= 1'b0;
    end else begin
      if (load) begin
        above <= ~((grant << 1) - BANKS'(1));
      end
      send_valid <= load;
    end
  end

  // one credit per entry of the request port at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(load) + CREDIT_W'(send_credit);
    end
  end

  // the address is {line tag, set, bank, sector}
  tex_l1_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    send_addr <= {chosen.addr[BADDR_W-1:1], winner, chosen.addr[0]};
    send_id <= {epoch, winner, chosen.entry};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!miss_valid[b] || !queue_valid[b][write_pointer[b]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(credits) + 32'(send_credit) <= CREDITS);
    end
  end

endmodule
