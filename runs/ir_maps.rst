.. written by scripts/ir_maps.py from sign-off's NET.voltage.csv and report.json

Worst static drop at 1.25 times peak power, in percent of the supply, against each level's share and the limit per rail:

=========== ===== ===== ===== ============================================================================================================= ===========================================
level       VDD   VSS   share worst place                                                                                                   sign-off run
=========== ===== ===== ===== ============================================================================================================= ===========================================
tex_l1_bank 0.343 0.252 0.50  VDD at (52.5, 26.5) um, SRAM g_tag[1].u_ram.u_macro (fakeram_32x46)                                           tex_l1_bank, PARTIAL, 2026-12-24 02:46 UTC
tex_l1      2.263 2.222 2.50  VDD at (635.7, 178.9) um, register file u_lane0.g_buffer[2].u_buffer.u_macro (fakeregfile_64x64), east column tex_l1_r20gc, PARTIAL, 2026-12-24 02:29 UTC
both levels 2.606 2.474 3.00
=========== ===== ===== ===== ============================================================================================================= ===========================================
