module tex_l1_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,

  input  logic        bist_req,
  output logic        bist_request,

  input  logic        bist_start,
  input  logic        bist_finished,
  input  logic [57:0] fail_flags,
  output logic        result_done,
  output logic [57:0] result_fail
);

  // request from tck, held clear while either reset is asserted
  logic trst_sync_n;
  logic request_rst_n;

  tex_l1_reset_sync u_trst_sync (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .rst_n_out (trst_sync_n)
  );

  assign request_rst_n = rst_n && trst_sync_n;

  tex_l1_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (request_rst_n),
    .d     (bist_req),
    .q     (bist_request)
  );

  // results for tck
  // The fail flags are loaded only on completion and then held, so that the
  // tck side reads stable data whenever its synchronized copy of done is high.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      result_done <= 1'b0;
    end else if (bist_finished) begin
      result_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_finished) begin
      result_fail <= fail_flags;
    end
  end

endmodule
