module tex_l1_fill_port
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pin_rst_n,
  input  logic                epoch,

  input  logic                l2_fill_valid,
  input  logic [L2_ID_W-1:0]  l2_fill_id,
  input  logic [SECTOR_W-1:0] l2_fill_data,

  output logic [BANKS-1:0]    fill_valid,
  output logic [ENTRY_W-1:0]  fill_entry,
  output logic [SECTOR_W-1:0] fill_data,
  output logic                fill_seen,
  output logic                fill_epoch
);

  logic                pin_valid;
  logic [L2_ID_W-1:0]  pin_id;
  logic [SECTOR_W-1:0] pin_data;
  logic                current;

  // fill register at the pins
  // The valid flop runs through rst_n and BIST, because the count of fills
  // owed takes every fill at the pins. Fills in either still stop at the
  // spine register.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_id <= l2_fill_id;
    pin_data <= l2_fill_data;
  end

  assign fill_seen = pin_valid;
  assign fill_epoch = pin_id[L2_ID_W-1];

  // fills of the other epoch were requested before the last reset
  assign current = pin_valid & (pin_id[L2_ID_W-1] == epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= BANKS'(current) << pin_id[ENTRY_W +: BANK_W];
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= pin_id[ENTRY_W-1:0];
    fill_data <= pin_data;
  end

endmodule
