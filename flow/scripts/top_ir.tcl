foreach name {MEASURE_SOURCE MEASURE_DIR IR_SUPPLY IR_PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 60 "$name is not set"
  }
}
set dir $::env(MEASURE_DIR)
foreach file [list $::env(MEASURE_SOURCE) $dir/ir_cell_power.tsv $dir/VDD.vsrc $dir/VSS.vsrc] {
  if {![file readable $file]} {
    utl::error FLW 61 "no file at $file"
  }
}
set started [clock seconds]

read_db $::env(MEASURE_SOURCE)
set block [ord::get_db_block]

# buffers added by placement repair come without supply nets, so the grid step's rules are applied again
proc unconnected_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set unconnected [unconnected_supply_pins $block]
global_connect
if {[unconnected_supply_pins $block]} {
  utl::error FLW 71 "[unconnected_supply_pins $block] supply pins stay unconnected after global_connect"
}

# units only: this kit library has no instance at the top, so every instance draws exactly the power set below
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
source $::env(LAYER_PARASITICS_FILE)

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
set cells {}
set reported 0.0
set channel [open $dir/ir_cell_power.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name power
  if {![string is double -strict $power]} {
    utl::error FLW 64 "unreadable line in $dir/ir_cell_power.tsv: $line"
  }
  lappend cells $name $power
  set reported [expr {$reported + $power}]
}
close $channel
if {$reported <= 0} {
  utl::error FLW 65 "no cell power in $dir/ir_cell_power.tsv"
}
set cell_scale [expr {$factor * $logic_power * 1e-3 / $reported}]
foreach {name power} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $cell_scale}]
}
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

set_pdnsim_net_voltage -net VDD -voltage $supply

# drop of each net from its own feed points, and the voltage at every supply pin
set results {}
foreach net {VDD VSS} {
  tee -variable output [list analyze_power_grid -net $net -vsrc $dir/$net.vsrc -voltage_file $dir/ir_$net.csv]
  foreach {key pattern} {
    power {Total power\s*:\s*(\S+) W}
    worst {Worstcase IR drop\s*:\s*(\S+) V}
    average {Average IR drop\s*:\s*(\S+) V}
  } {
    if {![regexp $pattern $output -> value]} {
      utl::error FLW 66 "no '[lindex [split $pattern \\] 0]' in the report of $net"
    }
    dict set results $net $key $value
  }
  set drawn [expr {1e3 * [dict get $results $net power]}]
  if {abs($drawn - $target) > 0.005 * $target} {
    utl::error FLW 67 [format "%s draws %.2f mW, not the %.2f mW set" $net $drawn $target]
  }

  # worst pin of each kind, and the twenty worst pins
  set kinds {}
  set pins {}
  set channel [open $dir/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set master [[$block findInst $name] getMaster]
    set kind [expr {[$master isBlock] ? [$master getName] : "standard cells"}]
    if {![dict exists $kinds $kind] || $drop > [lindex [dict get $kinds $kind] 0]} {
      dict set kinds $kind [list $drop $name $layer $x $y]
    }
    lappend pins [list $drop $name $terminal $layer $x $y]
  }
  close $channel
  if {![llength $pins]} {
    utl::error FLW 68 "no pin voltages in $dir/ir_$net.csv"
  }
  dict set results $net kinds $kinds
  dict set results $net pins [lrange [lsort -real -decreasing -index 0 $pins] 0 19]
}

# map of the VDD drop on M7, the lowest layer that also crosses the partitions
set map_layer M7
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop Layer $map_layer
gui::set_heatmap IRDrop ShowLegend 1
gui::fit
save_image -area [ord::get_die_area] -width 1600 $::env(IR_PICTURE)
if {![file exists $::env(IR_PICTURE)]} {
  utl::error FLW 69 "no picture written to $::env(IR_PICTURE)"
}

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
  $logic_power $factor [expr {$factor * $logic_power}] [expr {[llength $cells] / 2}]]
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
foreach net {VDD VSS} {
  puts $report ""
  puts $report "$net, worst pin by kind (drop mV, instance, layer, x um, y um)"
  dict for {kind worst} [dict get $results $net kinds] {
    lassign $worst drop name layer x y
    puts $report [format "  %-18s %7.2f  %s %s %s %s" $kind [expr {1e3 * $drop}] $name $layer $x $y]
  }
  puts $report "$net, twenty worst pins"
  foreach pin [dict get $results $net pins] {
    lassign $pin drop name terminal layer x y
    puts $report [format "  %7.2f  %s/%s %s %s %s" [expr {1e3 * $drop}] $name $terminal $layer $x $y]
  }
}
puts $report ""
puts $report "map $::env(IR_PICTURE) (VDD drop on $map_layer)"
puts $report "run time [expr {([clock seconds] - $started) / 60}] min"
close $report
foreach net {VDD VSS} {
  utl::info FLW 70 [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * [dict get $results $net worst]}] \
    [expr {100 * [dict get $results $net worst] / $supply}] $supply]
}
