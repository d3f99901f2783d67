foreach name {MEASURE_SOURCE MEASURE_SDC MEASURE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 50 "$name is not set"
  }
}
foreach name {MEASURE_SOURCE MEASURE_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 51 "$name: no file at $::env($name)"
  }
}
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 52 "cell power is taken at the slow corner alone, not at $::env(CORNERS)"
}
file mkdir $::env(MEASURE_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEASURE_SOURCE)
read_sdc $::env(MEASURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# no workload activity exists for this netlist yet, so the tool's default input activity is propagated
set scene [sta::find_scene slow]
tee -file $::env(MEASURE_DIR)/ir_power_report.txt {report_power -scene slow}

# each standard cell of the top; macros and partitions get their power from the specification
set table [open $::env(MEASURE_DIR)/ir_cell_power.tsv w]
set count 0
set total 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || [get_property $inst is_hierarchical]} continue
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
  set power [lindex [sta::instance_power $inst $scene] 3]
  puts $table "[[sta::sta_to_db_inst $inst] getName]\t$power"
  set total [expr {$total + $power}]
  incr count
}
close $table
if {!$count} {
  utl::error FLW 53 "no standard cell with a liberty cell in $::env(MEASURE_SOURCE)"
}
utl::info FLW 54 [format "%d standard cells, %.2f mW at the slow corner" $count [expr {1e3 * $total}]]
