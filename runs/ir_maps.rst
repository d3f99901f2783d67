.. written by scripts/ir_maps.py from sign-off's NET.voltage.csv and report.json

Worst static drop at 1.25 times peak power, in percent of the supply, against each level's share and the limit per rail:

=========== ===== ===== ===== =================================================================== =======================================
level       VDD   VSS   share worst place                                                         sign-off run
=========== ===== ===== ===== =================================================================== =======================================
tex_l1_bank 0.343 0.252 0.50  VDD at (52.5, 26.5) um, SRAM g_tag[1].u_ram.u_macro (fakeram_32x46) tex_l1_bank, PASS, 2026-12-22 19:58 UTC
tex_l1      3.076 2.480 2.50  VDD at (590.2, 161.7) um, BUFx6f_ASAP7_75t_L place23471, spine      tex_l1, FAIL, 2026-12-23 08:24 UTC
both levels 3.418 2.732 3.00
=========== ===== ===== ===== =================================================================== =======================================
