(* top =  1  *)
module tex_l1(clk, rst_n, l2_req_ready, l2_req_valid);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input l2_req_ready;
  wire l2_req_ready;
  output l2_req_valid;
  wire l2_req_valid;
  wire _000_;
  reg \u_l2_req_port.valid_q ;
  INVx1_ASAP7_75t_R _001_ (
    .A(l2_req_ready),
    .Y(_000_)
  );
  always @(posedge clk)
    \u_l2_req_port.valid_q  <= _000_;
  BUFx2_ASAP7_75t_R _002_ (
    .A(\u_l2_req_port.valid_q ),
    .Y(l2_req_valid)
  );
endmodule
