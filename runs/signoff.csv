name,figure,value
tex_l1,bench_hit_bytes_per_cycle,64
tex_l1,bench_hit_latency_cycles,12
tex_l1,bench_workload_end_ns,2731.39
tex_l1,bench_workload_start_ns,509.393
tex_l1,cell_area_um2,7936.1
tex_l1,core_area_um2,165927
tex_l1,die_area_um2,167942
tex_l1,excepted_endpoints,1283
tex_l1,exceptions,13
tex_l1,hold_slack_ns,-0.298647
tex_l1,max_delays_ns,1
tex_l1,period_ns,1.111
tex_l1,power_mw,270.903
tex_l1,setup_slack_ns,-0.727604
tex_l1,synth_cells,41748
tex_l1,timed_endpoints,71089
tex_l1,wire_length_um,1.53209e+06
tex_l1_bank,bench_hit_bytes_per_cycle,64
tex_l1_bank,bench_hit_latency_cycles,12
tex_l1_bank,bench_workload_end_ns,2731.39
tex_l1_bank,bench_workload_start_ns,509.393
tex_l1_bank,cell_area_um2,3847.38
tex_l1_bank,core_area_um2,11907.8
tex_l1_bank,die_area_um2,12420
tex_l1_bank,excepted_endpoints,4
tex_l1_bank,exceptions,7
tex_l1_bank,hold_slack_ns,0.002507
tex_l1_bank,period_ns,1.111
tex_l1_bank,power_mw,21.3418
tex_l1_bank,setup_slack_ns,0.023138
tex_l1_bank,synth_cells,21126
tex_l1_bank,timed_endpoints,37316
tex_l1_bank,wire_length_um,221285
