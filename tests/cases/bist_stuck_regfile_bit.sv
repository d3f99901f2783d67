// lane 1 return buffer 2 reads bit 40 as 1 while the top's BIST runs, so only BIST sees the fault
module bist_stuck_regfile_bit;
  // The window is taken from partition 0's bist_run, because the top's own run flag
  // has no fixed name in the flat netlist and the same edge sets and clears both.
  initial
    if ($test$plusargs("bist_stuck_regfile_bit"))
      forever begin
        @(posedge tex_l1_tb.dut.u_bank0.bist_run);
        force tex_l1_tb.dut.\u_lane1.g_buffer[2].u_buffer.u_macro .rdata_out[40] = 1'b1;
        @(negedge tex_l1_tb.dut.u_bank0.bist_run);
        release tex_l1_tb.dut.\u_lane1.g_buffer[2].u_buffer.u_macro .rdata_out[40];
      end
endmodule

bind tex_l1_tb bist_stuck_regfile_bit bist_stuck_regfile_bit();
