source /opt/signoff/sdc.tcl

# the flow leaves the test pins free so that shift paths are repaired too
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {flow 1111 func 1111 shift 10000 capture 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# test mode
if {$mode eq "func"} {
  # scan and memory test are off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is tied low on the tester's functional patterns and in the system
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode holds the scan enable high for the whole load and unload
  set_case_analysis 1 [get_ports scan_en]
  # test_mode stays high from the start of a test until its end
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # capture pulses run with the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # test_mode stays high from the start of a test until its end
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# partition pins, registered on both sides, with 700 ps of each cycle left to the spine
set outside [at_mean_arrival clk]
if {$mode in {flow func}} {
  set budget 700
} else {
  set budget [expr {$period / 2}]
}
set data_inputs [get_ports -filter {direction == input} {in* out*_grant miss_credit fill* invalidate bist_run rst_n}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {in*_credit out*_valid out*_fresh out*_pending out*_data* out*_node* out*_slot* miss_valid miss_addr* miss_entry* bist_done bist_fail* stat_*}]
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan, half a cycle each way; scan_en settles long before a capture, so in the flow its tree gets the whole cycle
set scan_budget [expr {$period / 2}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {$mode eq "flow" ? 0 : $scan_budget}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "func"} {
  # scan_out only carries the last flop of a chain to the tester, which does not sample it in functional operation
  set_false_path -to [get_ports scan_out*]
}
