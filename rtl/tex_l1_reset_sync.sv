module tex_l1_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // both edges pass through two flops, so the reset asserts and releases on clk
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
