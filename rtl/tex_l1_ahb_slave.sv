module tex_l1_ahb_slave #(
  parameter logic [31:0] ID_VALUE = 32'h54310001
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // only bit 0 of a write is used by any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_running,
  input  logic [3:0]  status,
  output logic        core_req,
  output logic        core_write,
  output logic [2:0]  core_addr,
  output logic        core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  // crossings from clk
  logic ack_sync;
  logic running_sync;

  tex_l1_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  tex_l1_sync #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (running_sync)
  );

  // status fields from clk
  logic [3:0] status_sync;

  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    tex_l1_sync #(
      .RESET_VALUE (1'b0)
    ) u_status_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (status[i]),
      .q     (status_sync[i])
    );
  end

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // address phase decode
  logic       transfer;
  logic       legal;
  logic [9:0] word;
  logic       to_id;
  logic       to_status;
  logic       to_core;

  assign transfer = hsel && hready && ((htrans == TRANS_NONSEQ) || (htrans == TRANS_SEQ));
  assign word = haddr[11:2];
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (word <= 10'd4);
  assign to_id = word == 10'd0;
  assign to_status = word == 10'd2;
  assign to_core = !to_id && !to_status;

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    CORE_BUSY,
    ERROR_FIRST
  } slave_state_t;

  slave_state_t state;
  logic         access_write;
  logic [2:0]   access_addr;
  logic         handshake_free;
  logic         send;

  // A request already sent completes its handshake even through hresetn, so
  // the holding registers stay unchanged until the core has acknowledged it.
  assign handshake_free = !core_req && !ack_sync;
  assign send = hresetn && (state == CORE_WAIT) && running_sync && handshake_free;

  always_ff @(posedge hclk) begin
    if (send) begin
      core_req <= 1'b1;
    end else begin
      core_req <= core_req && !ack_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      core_write <= access_write;
      core_addr <= access_addr;
      core_wdata <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && legal && to_core) begin
      access_write <= hwrite;
      access_addr <= word[2:0];
    end
  end

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        CORE_WAIT: begin
          if (!running_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (handshake_free) begin
            state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_req && ack_sync) begin
            if (core_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        ERROR_FIRST: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            if (!legal) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (to_core) begin
              state <= CORE_WAIT;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == IDLE) && transfer && legal && to_id) begin
      hrdata <= ID_VALUE;
    end else if ((state == IDLE) && transfer && legal && to_status) begin
      hrdata <= {28'd0, status_sync};
    end else if ((state == CORE_BUSY) && core_req && ack_sync) begin
      hrdata <= core_rdata;
    end
  end

endmodule
