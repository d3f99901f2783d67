source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_SOURCE)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# slack with placement parasitics and ideal clocks, for the corner that this session loaded
puts "corner $::env(CORNERS)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew}

# cells by kind and threshold flavour, taps and fill aside
set counts {}
set area 0.0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
  incr total
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cells %d, area %.0f um2" $total $area]
dict for {flavour count} $counts {
  puts [format "  %-4s %6d  %4.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
