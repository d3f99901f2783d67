module tex_l1_lane_select
  import tex_l1_pkg::*;
#(
  parameter int PAYLOAD_W = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WAVES-1:0]             request,
  input  logic [WAVES*PAYLOAD_W-1:0]   payload,
  input  logic                         enable,
  output logic [WAVES-1:0]             grant,
  output logic [PAYLOAD_W-1:0]         chosen
);

  localparam int LEVELS = $clog2(WAVES);

  // bit i set when any lower bit of value is set, as a log-depth prefix
  function automatic logic [WAVES-1:0] below(input logic [WAVES-1:0] value);
    logic [WAVES-1:0] result;
    result = value << 1;
    for (int step = 1; step < WAVES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // payload of the lowest requesting wave, through a tree of 2:1 multiplexers
  function automatic logic [PAYLOAD_W-1:0] first_payload(
    input logic [WAVES-1:0]           valid,
    input logic [WAVES*PAYLOAD_W-1:0] data
  );
    logic [WAVES-1:0]           level_valid;
    logic [WAVES*PAYLOAD_W-1:0] level_data;
    level_valid = valid;
    level_data = data;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < (WAVES >> (level + 1)); i++) begin
        if (!level_valid[2*i]) begin
          level_data[i*PAYLOAD_W +: PAYLOAD_W] = level_data[(2*i+1)*PAYLOAD_W +: PAYLOAD_W];
        end else begin
          level_data[i*PAYLOAD_W +: PAYLOAD_W] = level_data[2*i*PAYLOAD_W +: PAYLOAD_W];
        end
        level_valid[i] = level_valid[2*i] || level_valid[2*i+1];
      end
    end
    return level_data[PAYLOAD_W-1:0];
  endfunction

  logic [WAVES-1:0] after_last;
  logic [WAVES-1:0] upper;
  logic             upper_any;
  logic [WAVES-1:0] pick;

  assign upper = request & after_last;
  assign upper_any = |upper;
  assign pick = upper_any ? (upper & ~below(upper)) : (request & ~below(request));
  assign grant = pick & {WAVES{enable}};

  // the macro addresses take the tree, which is shallower than the one-hot multiplexer
  assign chosen = upper_any ? first_payload(upper, payload) : first_payload(request, payload);

  // round-robin pointer: waves above the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|grant) begin
      after_last <= below(grant);
    end
  end

endmodule
