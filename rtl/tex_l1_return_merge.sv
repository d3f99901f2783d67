module tex_l1_return_merge
  import tex_l1_pkg::*;
#(
  parameter int STATIONS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [STATIONS-1:0]            station_valid,
  input  logic [STATIONS*SECTOR_W-1:0]   station_data,
  input  logic [STATIONS*NODE_W-1:0]     station_node,
  input  logic [STATIONS*SLOT_W-1:0]     station_slot,

  output logic                           arr_valid,
  output logic [SECTOR_W-1:0]            arr_data,
  output logic [NODE_W-1:0]              arr_node,
  output logic [SLOT_W-1:0]              arr_slot
);

  // a station register holds zeros when it is not valid, so an OR merges them
  always_comb begin
    arr_data = '0;
    arr_node = '0;
    arr_slot = '0;
    for (int k = 0; k < STATIONS; k++) begin
      arr_data = arr_data | station_data[k*SECTOR_W +: SECTOR_W];
      arr_node = arr_node | station_node[k*NODE_W +: NODE_W];
      arr_slot = arr_slot | station_slot[k*SLOT_W +: SLOT_W];
    end
  end

  assign arr_valid = |station_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(station_valid));
    end
  end

endmodule
