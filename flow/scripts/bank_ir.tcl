source [file join [file dirname [info script]] ir_analysis.tcl]

set started [clock seconds]
set unconnected [open_ir_database {ir_cell_power.tsv VDD.vsrc VSS.vsrc sources.txt}]
set block [ord::get_db_block]
set dir $::env(MEASURE_DIR)

# a partition's share of the specification's peak (section Power grid) at 1.25 times, all in mW; the same
# figures enter the top's analysis in flow/scripts/top_ir.tcl as the partition's one current
set supply $::env(IR_SUPPLY)
set factor 1.25
set clock_ghz 0.9
set logic_power 17.0

# macros at the workload's access rates (section Memories): six data and nine tag accesses a cycle over eight
# banks, each data access reading both data SRAMs of its bank
set data_power [expr {6 * 4.4 / 16 * $clock_ghz}]
set tag_power [expr {9 * 0.56 / 32 * $clock_ghz}]

set data {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {lappend data [$inst getName]}
    fakeram_32x46 {lappend tags [$inst getName]}
  }
}
if {[llength $data] != 2 || [llength $tags] != 4} {
  utl::error FLW 93 "expected 2 data and 4 tag SRAMs, found [llength $data] and [llength $tags]"
}
set macro_power [expr {[llength $data] * $data_power + [llength $tags] * $tag_power}]
set partition_power [expr {$logic_power + $macro_power}]

# the cells keep their shares of the slow corner's report_power and are scaled to the logic's figure
lassign [set_cell_power $dir/ir_cell_power.tsv [expr {$factor * $logic_power}]] cell_count reported cell_scale
foreach name $data {
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $data_power * 1e-3}]
}
foreach name $tags {
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $tag_power * 1e-3}]
}
set target [expr {$factor * $partition_power}]

# drop of each net from the top grid's vias onto the M6 pins, and the voltage at every supply pin
set results [analyze_supply_nets $block $dir $supply $target]

# map of the VDD drop on M1, where the cells draw their current
set map_layer M1
save_ir_map $map_layer 1200 $::env(IR_PICTURE) {GridX 2 GridY 2}

# report
set channel [open $dir/sources.txt]
set sources [string trim [read $channel]]
close $channel
set limit [expr {0.4 * $factor}]
set report [open $dir/ir.txt w]
puts $report "static IR drop of tex_l1_bank at 1.25 times peak power, written by flow/scripts/bank_ir.tcl"
puts $report "database  $::env(MEASURE_SOURCE)"
puts $report "          [clock format [file mtime $::env(MEASURE_SOURCE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report "sources   ideal $supply V and 0 V at the top grid's M6-M7 vias onto the partition's M6 pins"
puts $report "          [lindex [split $sources \n] end]"
puts $report "supply    $supply V (slow corner), resistance from $::env(LAYER_PARASITICS_FILE)"
puts $report ""
puts $report [format "power     %.2f mW (the partition's share of the specification's peak) x %.2f = %.2f mW" \
  $partition_power $factor $target]
puts $report [format "  cells           %.2f mW x %.2f over %d cells, each keeping its share of report_power at the slow\
  corner with the tool's default activity (%.2f mW, scale %.3f)" $logic_power $factor $cell_count \
  [expr {1e3 * $reported}] $cell_scale]
puts $report [format "  data SRAMs      %d x %.3f mW x %.2f (energy per access times access rate)" [llength $data] $data_power $factor]
puts $report [format "  tag SRAMs       %d x %.3f mW x %.2f" [llength $tags] $tag_power $factor]
puts $report "  connected here  $unconnected supply pins of cells added in placement, which the database leaves without a net"
puts $report "  left out        the drop in the top grid up to these vias, which flow/scripts/top_ir.tcl measures"
puts $report ""
puts $report [format "%-4s %10s %10s %12s %9s %10s" net power_mW worst_mV "worst_%_${supply}V" limit_% average_mV]
foreach net {VDD VSS} {
  set worst [expr {1e3 * [dict get $results $net worst]}]
  puts $report [format "%-4s %10.2f %10.2f %12.2f %9.2f %10.2f" $net [expr {1e3 * [dict get $results $net power]}] \
    $worst [expr {$worst / (10 * $supply)}] $limit [expr {1e3 * [dict get $results $net average]}]]
}
puts $report "The limit is the partition's share of 0.4% at peak, times 1.25."
finish_ir_report $report $results $supply $::env(IR_PICTURE) $map_layer $started
