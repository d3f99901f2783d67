source [file join [file dirname [info script]] ir_analysis.tcl]

set started [clock seconds]
set unconnected [open_ir_database {ir_cell_power.tsv VDD.vsrc VSS.vsrc}]
set block [ord::get_db_block]
set dir $::env(MEASURE_DIR)

# power at 1.25 times the specification's peak (section Power grid), all in mW
set supply $::env(IR_SUPPLY)
set factor 1.25
set peak 189.0
set clock_ghz 0.9
set partition_logic 17.0

# macros at the workload's access rates, as energy per access (section Memories)
set bank_macros [expr {(6 * 4.4 + 9 * 0.56) / 8 * $clock_ghz}]
set table_power [expr {2 * 0.78 * $clock_ghz}]
set buffer_power [expr {2 * 0.56 * $clock_ghz}]
set partition_power [expr {$partition_logic + $bank_macros}]

set partitions {}
set tables {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tex_l1_bank {lappend partitions [$inst getName]}
    fakeregfile_128x64 {lappend tables [$inst getName]}
    fakeregfile_64x64 {lappend buffers [$inst getName]}
  }
}
if {[llength $partitions] != 8 || [llength $tables] != 2 || [llength $buffers] != 8} {
  utl::error FLW 62 "expected 8 partitions, 2 completion tables and 8 return buffers, found\
    [llength $partitions], [llength $tables] and [llength $buffers]"
}
set macro_power [expr {[llength $tables] * $table_power + [llength $buffers] * $buffer_power}]
set logic_power [expr {$peak - [llength $partitions] * $partition_power - $macro_power}]
if {$logic_power <= 0} {
  utl::error FLW 63 "no power left for the top's cells"
}

# the top's cells keep their shares of the slow corner's report_power and are scaled to the rest
lassign [set_cell_power $dir/ir_cell_power.tsv [expr {$factor * $logic_power}]] cell_count reported cell_scale
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $partition_power * 1e-3}]
}
foreach name $tables {
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $table_power * 1e-3}]
}
foreach name $buffers {
  set_pdnsim_inst_power -inst $name -power [expr {$factor * $buffer_power * 1e-3}]
}
set target [expr {$factor * $peak}]

# drop of each net from its own feed points, and the voltage at every supply pin
set results [analyze_supply_nets $block $dir $supply $target]

# map of the VDD drop on M7, the lowest layer that also crosses the partitions
set map_layer M7
save_ir_map $map_layer 1600 $::env(IR_PICTURE)

# report
set limit [expr {2.0 * $factor}]
set report [open $dir/ir.txt w]
puts $report "static IR drop of the placed top at 1.25 times peak power, written by flow/scripts/top_ir.tcl"
puts $report "database  $::env(MEASURE_SOURCE)"
puts $report "          [clock format [file mtime $::env(MEASURE_SOURCE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report "sources   feed points of $::env(BUMP_PLAN) on M9, by scripts/bump_sources.py"
puts $report "supply    $supply V (slow corner), M8 and M9 resistance from $::env(LAYER_PARASITICS_FILE)"
puts $report ""
puts $report [format "power     peak %.1f mW (the specification, section Power grid) x %.2f = %.2f mW" $peak $factor $target]
puts $report [format "  partitions      %d x %.2f mW (%.1f mW of logic and %.2f mW of macros at the workload's access rates) x %.2f" \
  [llength $partitions] $partition_power $partition_logic $bank_macros $factor]
puts $report [format "  register files  %d x %.3f mW and %d x %.3f mW (energy per access times access rate) x %.2f" \
  [llength $tables] $table_power [llength $buffers] $buffer_power $factor]
puts $report [format "  top cells       %.2f mW, the rest of the peak, x %.2f = %.2f mW over %d cells" \
  $logic_power $factor [expr {$factor * $logic_power}] $cell_count]
puts $report [format "                  report_power at the slow corner gives these cells %.2f mW with the tool's default activity,\
  and each keeps its share of that (scale %.3f)" [expr {1e3 * $reported}] $cell_scale]
puts $report "  connected here  $unconnected supply pins of cells added in placement, which the database leaves without a net"
puts $report "  left out        the drop inside a partition. Its power enters as one current at its supply pin, which the tool joins to the"
puts $report "                  middle of each M6 pin stripe, so the current reaches the top grid near the partition's centre line"
puts $report ""
puts $report [format "%-4s %10s %10s %12s %9s %10s %9s" net power_mW worst_mV "worst_%_${supply}V" limit_% average_mV at_0.7V_%]
foreach net {VDD VSS} {
  set worst [expr {1e3 * [dict get $results $net worst]}]
  puts $report [format "%-4s %10.2f %10.2f %12.2f %9.2f %10.2f %9.2f" $net [expr {1e3 * [dict get $results $net power]}] \
    $worst [expr {$worst / (10 * $supply)}] $limit [expr {1e3 * [dict get $results $net average]}] \
    [expr {$worst * $supply / 0.7 / 7.0}]]
}
puts $report "The limit is the top's share of 2.0% at peak, times 1.25. A 0.7 V reading of the same power draws"
puts $report "$supply/0.7 of the current, so the drop in mV falls by that factor and its percentage by its square."
finish_ir_report $report $results $supply $::env(IR_PICTURE) $map_layer $started
