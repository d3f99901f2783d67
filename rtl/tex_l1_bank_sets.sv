module tex_l1_bank_sets
  import tex_l1_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             invalidate,

  input  logic [SET_W-1:0] request_set,
  input  logic             look_request,
  input  logic [SET_W-1:0] look_set,
  input  logic             look_sector,
  output logic [WAYS-1:0]  sector_valid,
  output logic [WAYS-1:0]  line_valid,

  input  logic [WAYS-1:0]  busy_way,
  output logic [1:0]       victim,
  output logic             victim_ok,

  input  logic             fill,
  input  logic [1:0]       fill_way,
  input  logic             clear,
  input  logic [1:0]       clear_way,
  input  logic             touch,
  input  logic [1:0]       touch_way
);

  localparam int BITS = WAYS * 2;

  // tree pseudo-LRU: bit 0 picks the pair, bit 1 the way in 0/1, bit 2 the way in 2/3;
  // a touch points every bit on the path away from the way just used
  function automatic logic [2:0] touched(input logic [2:0] order, input logic [1:0] way);
    logic [2:0] result;
    result = order;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // sector valid bits, bit 2*way+sector
  logic [BITS-1:0] valid [SETS];
  logic [2:0]      order [SETS];

  // the row of the request's set is read before the tag stage, and the updates made at
  // the edge that starts the stage are applied to it here
  logic [BITS-1:0] row_early;
  logic [2:0]      order_early;
  logic            invalidated;
  logic            filled_last;
  logic [SET_W-1:0] filled_set;
  logic [2:0]      filled_bit;
  logic            cleared_last;
  logic [SET_W-1:0] cleared_set;
  logic [1:0]      cleared_way;
  logic            touched_last;
  logic [SET_W-1:0] touched_set;
  logic [1:0]      touched_way;

  always_ff @(posedge clk) begin
    row_early <= valid[request_set];
    order_early <= order[request_set];
    filled_set <= look_set;
    filled_bit <= {fill_way, look_sector};
    cleared_set <= look_set;
    cleared_way <= clear_way;
    touched_set <= look_set;
    touched_way <= touch_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidated <= 1'b0;
      filled_last <= 1'b0;
      cleared_last <= 1'b0;
      touched_last <= 1'b0;
    end else begin
      invalidated <= invalidate;
      filled_last <= fill;
      cleared_last <= clear;
      touched_last <= touch;
    end
  end

  logic [BITS-1:0] valid_row;
  logic [2:0]      order_row;

  always_comb begin
    valid_row = row_early;
    if (filled_last && filled_set == look_set) begin
      valid_row[filled_bit] = 1'b1;
    end
    if (cleared_last && cleared_set == look_set) begin
      valid_row[2*cleared_way +: 2] = 2'b00;
    end
    if (invalidated) begin
      valid_row = '0;
    end
  end

  assign order_row = (touched_last && touched_set == look_set) ? touched(order_early, touched_way) : order_early;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign sector_valid[w] = valid_row[2*w + 32'(look_sector)];
    assign line_valid[w] = valid_row[2*w] | valid_row[2*w+1];
  end

  // victim: an empty way first, else pseudo-LRU over ways with no miss entry
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] empty;
  logic [1:0]      first_empty;
  logic            right;
  logic            low_pick;
  logic            high_pick;
  logic [1:0]      lru_pick;

  assign eligible = ~busy_way;
  assign empty = eligible & ~line_valid;
  assign first_empty = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;

  assign right = (order_row[0] && (eligible[2] || eligible[3])) || !(eligible[0] || eligible[1]);
  assign low_pick = (order_row[1] && eligible[1]) || !eligible[0];
  assign high_pick = (order_row[2] && eligible[3]) || !eligible[2];
  assign lru_pick = {right, right ? high_pick : low_pick};

  assign victim = (empty != '0) ? first_empty : lru_pick;
  assign victim_ok = eligible != '0;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic here;

    assign here = look_set == SET_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n || invalidate) begin
        valid[s] <= '0;
      end else if (here) begin
        for (int b = 0; b < BITS; b++) begin
          if (fill && b == 32'({fill_way, look_sector})) begin
            valid[s][b] <= 1'b1;
          end else if (clear && b / 2 == 32'(clear_way)) begin
            valid[s][b] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order[s] <= '0;
      end else if (here && touch) begin
        order[s] <= touched(order[s], touch_way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && look_request) begin
      assert (valid_row == valid[look_set]);
      assert (order_row == order[look_set]);
    end
  end

endmodule
