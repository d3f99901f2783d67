module tex_l1_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_running,

  input  logic        core_req,
  input  logic        core_write,
  input  logic [2:0]  core_addr,
  input  logic        core_wdata,
  output logic        core_ack,
  output logic        core_error,
  output logic [31:0] core_rdata,

  input  logic        invalidating,
  output logic        invalidate_start,
  input  logic [7:0]  stat_hit,
  input  logic [7:0]  stat_miss
);

  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_HIT_COUNT = 3'd3;
  localparam logic [2:0] ADDR_MISS_COUNT = 3'd4;

  // request from hclk
  logic request;

  tex_l1_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_req),
    .q     (request)
  );

  logic access;
  logic write_access;

  assign access = request && !core_ack && core_running;
  assign write_access = access && core_write;

  // counters
  // the counters run on the full reset alone, so BIST leaves them unchanged
  logic [7:0]  hit_flags;
  logic [7:0]  miss_flags;
  logic [3:0]  hit_step;
  logic [3:0]  miss_step;
  logic [31:0] hit_count;
  logic [31:0] miss_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_flags <= '0;
      miss_flags <= '0;
      hit_step <= '0;
      miss_step <= '0;
    end else begin
      hit_flags <= stat_hit;
      miss_flags <= stat_miss;
      hit_step <= 4'($countones(hit_flags));
      miss_step <= 4'($countones(miss_flags));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (write_access && (core_addr == ADDR_HIT_COUNT)) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 32'(hit_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_count <= '0;
    end else if (write_access && (core_addr == ADDR_MISS_COUNT)) begin
      miss_count <= '0;
    end else begin
      miss_count <= miss_count + 32'(miss_step);
    end
  end

  // invalidation request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      invalidate_start <= 1'b0;
    end else begin
      invalidate_start <= write_access && (core_addr == ADDR_CTRL) && core_wdata;
    end
  end

  // read data, STATUS is answered on hclk
  logic [31:0] read_value;

  always_comb begin
    case (core_addr)
      ADDR_CTRL:       read_value = {31'd0, invalidating};
      ADDR_HIT_COUNT:  read_value = hit_count;
      ADDR_MISS_COUNT: read_value = miss_count;
      default:         read_value = 32'd0;
    endcase
  end

  // handshake toward hclk
  // Under rst_n the acknowledge is forced high with an error, which answers a
  // request that was waiting when the reset came and blocks new ones until
  // the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b1;
      if (!core_ack) begin
        core_error <= 1'b1;
      end
    end else if (request && !core_ack) begin
      core_ack <= 1'b1;
      core_error <= !core_running;
      core_rdata <= read_value;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

endmodule
