# Global route of the top read back from its guides: worst slack on global-route parasitics, the worst paths, and
# each net's routed length, for scripts/route_detours.py to set against its pins' half perimeter. Used to judge a
# change at global routing, ahead of the three hours of detailed routing.
foreach name {DETOUR_ODB DETOUR_GUIDE DETOUR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 120 "$name is not set"
  }
}
set sdc [file rootname $::env(DETOUR_ODB)].sdc
foreach path [list $::env(DETOUR_ODB) $sdc $::env(DETOUR_GUIDE)] {
  if {![file readable $path]} {
    utl::error FLW 121 "no file at $path"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
# the flow's loader reads the libraries and the layers' parasitics, and the database and its SDC from their folder
set ::env(RESULTS_DIR) [file dirname [file normalize $::env(DETOUR_ODB)]]
load_design [file tail $::env(DETOUR_ODB)] [file tail $sdc]
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
read_guides $::env(DETOUR_GUIDE)
if {![grt::have_routes]} {
  utl::error FLW 122 "no global route in $::env(DETOUR_GUIDE)"
}
estimate_parasitics -global_routing
file mkdir [file dirname $::env(DETOUR_OUT)]
set report [open $::env(DETOUR_OUT).timing w]
puts $report "worst slack max [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $report "worst slack min [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
puts $report "tns max [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $::env(DETOUR_OUT).setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > $::env(DETOUR_OUT).hold.rpt
report_wire_length -net * -global_route -file $::env(DETOUR_OUT)

# pins' half perimeter of every signal and clock net
set units [$block getDbUnitsPerMicron]
set out [open $::env(DETOUR_OUT).hpwl w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set at [$iterm getAvgXY]
    if {[lindex $at 0]} {
      lappend xs [lindex $at 1]
      lappend ys [lindex $at 2]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  puts $out [format "%s %.2f %.1f %.1f %.1f %.1f" [$net getName] [expr {(($x1 - $x0) + ($y1 - $y0)) / double($units)}] \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}
close $out
