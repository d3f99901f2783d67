module tex_l1_station
  import tex_l1_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  spine_valid,
  input  logic [BANK_W-1:0]     spine_bank,

  input  logic [1:0]            bank_valid,
  input  logic [1:0]            bank_fresh,
  input  logic [2*SECTOR_W-1:0] bank_data,
  input  logic [2*NODE_W-1:0]   bank_node,
  input  logic [2*SLOT_W-1:0]   bank_slot,
  input  logic [1:0]            bank_pending,
  output logic [1:0]            bank_grant,

  output logic                  station_valid,
  output logic [SECTOR_W-1:0]   station_data,
  output logic [NODE_W-1:0]     station_node,
  output logic [SLOT_W-1:0]     station_slot,

  output logic                  bubble
);

  localparam int RESERVE_DELAY = 4;
  localparam int GRANT_DELAY = 2;
  localparam int AGE_W = 5;
  localparam int BUBBLE_AGE = 16;

  // A slot is named by the edge t at which the station register loads.
  // The grant for slot t is decided in the cycle before edge t-3, the bank
  // registers it at t-2 and loads its output register at t-1.

  // reserved slots, known five edges ahead from the spine middle register
  logic [RESERVE_DELAY-1:0] reserve_delay;
  logic                     reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_delay <= '0;
    end else begin
      reserve_delay <= {reserve_delay[RESERVE_DELAY-2:0], spine_valid};
    end
  end

  assign reserved = reserve_delay[0];

  // every station of the lane counts the unreserved slots alike, so each slot has one owner
  logic [1:0] owner;
  logic       owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (!reserved) begin
      owner <= owner + 2'd1;
    end
  end

  assign owned = !reserved && owner == 2'(COLUMN);

  // grant one pending bank per owned slot, alternating when both wait
  logic [1:0] pending;
  logic       turn;
  logic [1:0] pick;
  logic [1:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= bank_pending;
    end
  end

  assign pick[1] = pending[1] && (!pending[0] || turn);
  assign pick[0] = pending[0] && !pick[1];
  assign grant = {2{owned}} & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      bank_grant <= '0;
    end else begin
      if (grant != 2'b00) begin
        turn <= grant[0];
      end
      bank_grant <= grant;
    end
  end

  // station register, edge 7
  typedef struct packed {
    logic [SECTOR_W-1:0] data;
    logic [NODE_W-1:0]   node;
    logic [SLOT_W-1:0]   slot;
  } return_t;

  return_t [1:0] bank_return;
  return_t       station_next;

  for (genvar x = 0; x < 2; x++) begin : g_bank_return
    assign bank_return[x] = {bank_data[x*SECTOR_W +: SECTOR_W], bank_node[x*NODE_W +: NODE_W], bank_slot[x*SLOT_W +: SLOT_W]};
  end

  // zeros when neither bank presents, so the merge can OR the stations
  assign station_next = (bank_return[0] & {$bits(return_t){bank_valid[0]}})
                      | (bank_return[1] & {$bits(return_t){bank_valid[1]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= bank_valid != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    station_data <= station_next.data;
    station_node <= station_next.node;
    station_slot <= station_next.slot;
  end

  // starvation bound
  logic [AGE_W-1:0] age [2];
  logic [1:0]       old;

  for (genvar x = 0; x < 2; x++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[x] <= '0;
      end else if (!pending[x] || grant[x]) begin
        age[x] <= '0;
      end else if (!old[x]) begin
        age[x] <= age[x] + AGE_W'(1);
      end
    end

    assign old[x] = age[x] >= AGE_W'(BUBBLE_AGE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble <= 1'b0;
    end else begin
      bubble <= (old & pending) != 2'b00;
    end
  end

  // slot owners at the station register load, for the checks below
  logic [RESERVE_DELAY-1:0] mine_delay [2];
  logic [GRANT_DELAY-1:0]   grant_delay [2];

  for (genvar x = 0; x < 2; x++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mine_delay[x] <= '0;
        grant_delay[x] <= '0;
      end else begin
        mine_delay[x] <= {mine_delay[x][RESERVE_DELAY-2:0], spine_valid && spine_bank == BANK_W'(COLUMN + x * BANKS / 2)};
        grant_delay[x] <= {grant_delay[x][GRANT_DELAY-2:0], bank_grant[x]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bank_valid[x] && bank_fresh[x]) || mine_delay[x][RESERVE_DELAY-1]);
        assert (!(bank_valid[x] && !bank_fresh[x]) || grant_delay[x][GRANT_DELAY-1] || mine_delay[x][RESERVE_DELAY-1]);
        assert (!(bank_valid[x] && bank_fresh[x]) || reserve_delay[RESERVE_DELAY-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_valid[0] && bank_valid[1]));
      assert (!(grant != 2'b00) || !reserved);
    end
  end

endmodule
