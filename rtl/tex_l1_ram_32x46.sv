module tex_l1_ram_32x46 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [4:0]   bist_addr,
  input  logic [45:0] bist_wdata
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (bist_en ? bist_ce : ce),
    .we_in   (bist_en ? bist_we : we),
    .addr_in (bist_en ? bist_addr : addr),
    .wd_in   (bist_en ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
