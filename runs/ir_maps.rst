.. written by scripts/ir_maps.py from sign-off's NET.voltage.csv and report.json

Worst static drop at 1.25 times peak power, in percent of the supply, against each level's share and the limit per rail:

=========== ===== ===== ===== =================================================================== =======================================
level       VDD   VSS   share worst place                                                         sign-off run
=========== ===== ===== ===== =================================================================== =======================================
tex_l1_bank 0.342 0.251 0.50  VDD at (52.5, 26.5) um, SRAM g_tag[1].u_ram.u_macro (fakeram_32x46) tex_l1_bank, PASS, 2026-12-21 18:14 UTC
=========== ===== ===== ===== =================================================================== =======================================
