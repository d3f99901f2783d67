source /opt/signoff/sdc.tcl

# the flow leaves the test pins free so that shift paths are repaired too
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode in {flow func}} {
  set periods {clk 1111 hclk 2000 tck 20000}
  set budgets {requests 445 returns 500 l2 610 ahb 1000 tap_in 10000 tap_out 5000}
} else {
  # tdo leaves on the falling edge of tck, so its quarter period of func is kept here too
  set periods {clk 10000 hclk 10000 tck 10000}
  set budgets {requests 5000 returns 5000 l2 5000 ahb 5000 tap_in 5000 tap_out 2500}
}

# clocks
foreach clock {clk hclk tck} {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# crossings between clk, hclk and tck
# In func the clocks are asynchronous and every crossing passes a two-flop synchronizer or a handshake, so only
# the data's own delay is bounded and no edge relation exists for hold. In shift every crossing ends at a scan
# flop, which takes its scan input, or at a tck flop out of scan, which the tester does not observe in a scan
# test. Each capture cycle pulses one clock alone, so no edge launches and captures across clocks.
foreach {from to} {clk hclk hclk clk clk tck tck clk hclk tck tck hclk} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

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

# requests, west
set core [at_mean_arrival clk]
set requests [get_ports {req0_valid req0_addr* req0_wave* req0_tag* req1_valid req1_addr* req1_wave* req1_tag*}]
set_input_delay {*}$core -max [dict get $budgets requests] $requests
set_input_delay {*}$core -min 0 $requests
set_output_delay {*}$core -max [dict get $budgets requests] [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core -min 0 [get_ports {req0_ready req1_ready}]

# returns, east
set_input_delay {*}$core -max [dict get $budgets returns] [get_ports {ret0_credit ret1_credit}]
set_input_delay {*}$core -min 0 [get_ports {ret0_credit ret1_credit}]
set returns [get_ports {ret0_valid ret0_data* ret0_tag* ret0_wave* ret1_valid ret1_data* ret1_tag* ret1_wave*}]
set_output_delay {*}$core -max [dict get $budgets returns] $returns
set_output_delay {*}$core -min 0 $returns

# l2 miss and fill, north
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data*}]
set_input_delay {*}$core -max [dict get $budgets l2] $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id*}]
set_output_delay {*}$core -max [dict get $budgets l2] $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# scan, half a clk cycle each way; scan_en settles long before a capture, so in the flow its tree gets the whole cycle
# chain 16 holds the hclk flops alone, so its ports are timed against hclk
set scan_budget [expr {[dict get $periods clk] / 2}]
set fabric [at_mean_arrival hclk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$core -max [expr {$mode eq "flow" ? 0 : $scan_budget}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]
if {$mode eq "func"} {
  # scan_out only carries the last flop of a chain to the tester, which does not sample it in functional operation
  set_false_path -to [get_ports scan_out*]
}

# ahb-lite, south
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max [dict get $budgets ahb] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [dict get $budgets ahb] [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata*}]

# tap: the board drives tms and tdi on the falling edge, and tdo leaves on the falling edge
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max [dict get $budgets tap_in] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [dict get $budgets tap_out] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# asynchronous resets
# rst_n and cold_rst_n are asserted asynchronously and reach the core only through their reset synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cold_rst_n}]
# a reset synchronizer's first stage resolves any arrival, so there is no hold relation
set_false_path -hold -from [get_ports {rst_n cold_rst_n}]
# trst_n clears the TAP directly, as IEEE 1149.1 requires, and reaches the core through a reset synchronizer;
# the TAP has registers on both edges of tck, so no edge of tck can time its release
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n is released with no relation to tck or clk, so there is no hold or removal relation
set_false_path -hold -from [get_ports trst_n]
