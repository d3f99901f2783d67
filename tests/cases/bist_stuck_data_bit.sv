// bank 3 data SRAM 1 reads bit 77 as 1 while that partition's BIST runs, so only BIST sees the fault
module bist_stuck_data_bit;
  initial
    if ($test$plusargs("bist_stuck_data_bit"))
      forever begin
        @(posedge tex_l1_tb.dut.u_bank3.bist_run);
        force tex_l1_tb.dut.u_bank3.\g_data[1].u_ram.u_macro .rd_out[77] = 1'b1;
        @(negedge tex_l1_tb.dut.u_bank3.bist_run);
        release tex_l1_tb.dut.u_bank3.\g_data[1].u_ram.u_macro .rd_out[77];
      end
endmodule

bind tex_l1_tb bist_stuck_data_bit bist_stuck_data_bit();
