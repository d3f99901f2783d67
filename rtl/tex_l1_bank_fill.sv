module tex_l1_bank_fill
  import tex_l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                fill_valid,
  input  logic [ENTRY_W-1:0]  fill_entry,
  input  logic [SECTOR_W-1:0] fill_data,

  output logic                valid,
  output logic [ENTRY_W-1:0]  entry,
  output logic [SECTOR_W-1:0] write_data
);

  logic [SECTOR_W-1:0] input_data;
  logic                input_clock;
  logic                write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry <= fill_entry;
  end

  // the shared fill bus loads only the bank it is meant for
  tex_l1_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= fill_data;
  end

  // second register drives the data macros at the edge after the fill takes its slot
  tex_l1_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (valid),
    .test_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= input_data;
  end

endmodule
