foreach name {MEASURE_SOURCE MEASURE_DIR CONGESTION_PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 40 "$name is not set"
  }
}
if {![file readable $::env(MEASURE_SOURCE)]} {
  utl::error FLW 41 "no placed database at $::env(MEASURE_SOURCE)"
}
file mkdir $::env(MEASURE_DIR)
set started [clock seconds]

read_db $::env(MEASURE_SOURCE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# the flow's own global route, kept going past overflow so that the overflow can be measured
set route_log $::env(MEASURE_DIR)/overflow_route.log
tee -file $route_log [list global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(MEASURE_DIR)/overflow_congestion.rpt]

# the router's final table: resource, demand, usage and overflow by layer
set text [read [set channel [open $route_log]]]
close $channel
set at [string last "Final congestion report" $text]
if {$at < 0} {
  utl::error FLW 42 "no final congestion report in $route_log"
}
set layers {}
foreach line [split [string range $text $at end] "\n"] {
  if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
    dict set layers $layer [list $resource $demand $usage $horizontal $vertical $total]
    if {$layer eq "Total"} break
  }
}
if {![dict exists $layers Total]} {
  utl::error FLW 43 "the final congestion report in $route_log has no Total line"
}

# spine: between the south row's top edge and the north row's bottom edge, over the partition columns
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south {}
set north {}
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tex_l1_bank"} continue
  set box [$inst getBBox]
  lappend west [$box xMin]
  lappend east [$box xMax]
  if {[$box yMax] < $middle} {
    lappend south [$box yMax]
  } else {
    lappend north [$box yMin]
  }
}
if {[llength $south] != 4 || [llength $north] != 4} {
  utl::error FLW 44 "expected two rows of four partitions, found [llength $south] south and [llength $north] north"
}
set spine [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$south] \
  [tcl::mathfunc::max {*}$east] [tcl::mathfunc::min {*}$north]]
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1

# gcells of the whole die and of the spine, by layer, from the grid that the router saved
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 45 "the router saved no gcell grid"
}
set edges_x [$grid getGridX]
set edges_y [$grid getGridY]
lappend edges_x [[$block getDieArea] xMax]
lappend edges_y [[$block getDieArea] yMax]
set columns [expr {[llength $edges_x] - 1}]
set rows [expr {[llength $edges_y] - 1}]
set spine_columns {}
for {set i 0} {$i < $columns} {incr i} {
  set centre [expr {([lindex $edges_x $i] + [lindex $edges_x $i+1]) / 2}]
  if {$centre > $spine_x0 && $centre < $spine_x1} {
    lappend spine_columns $i
  }
}
set spine_rows {}
for {set j 0} {$j < $rows} {incr j} {
  set centre [expr {([lindex $edges_y $j] + [lindex $edges_y $j+1]) / 2}]
  if {$centre > $spine_y0 && $centre < $spine_y1} {
    lappend spine_rows $j
  }
}

set tech [ord::get_db_tech]
set signal_layers {}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[dict exists $layers [$layer getName]] && [lindex [dict get $layers [$layer getName]] 0] > 0} {
    lappend signal_layers $layer
  }
}
if {![llength $signal_layers]} {
  utl::error FLW 46 "no routing layer with resources in the final congestion report"
}

set die_overflow {}
set spine_figures {}
set cuts {}
foreach layer $signal_layers {
  set name [$layer getName]
  set overflow 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
  dict set die_overflow $name $overflow

  # inside the spine, and the busiest column of gcells, which is the cut that the east-west buses cross
  set capacity 0
  set usage 0
  set overflow 0
  set worst_cut {-1 0 0}
  set east_west [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach i $spine_columns {
    set cut_capacity 0
    set cut_usage 0
    foreach j $spine_rows {
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      set cut_capacity [expr {$cut_capacity + $cell_capacity}]
      set cut_usage [expr {$cut_usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
      }
    }
    set capacity [expr {$capacity + $cut_capacity}]
    set usage [expr {$usage + $cut_usage}]
    if {$east_west && $cut_usage > [lindex $worst_cut 2]} {
      set worst_cut [list $i $cut_capacity $cut_usage]
    }
  }
  dict set spine_figures $name [list $capacity $usage $overflow]
  dict set cuts $name $worst_cut
}

# congestion heat map over the placement, with the supply straps hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
save_image -area [ord::get_die_area] -width 1600 $::env(CONGESTION_PICTURE)
if {![file exists $::env(CONGESTION_PICTURE)]} {
  utl::error FLW 47 "no picture written to $::env(CONGESTION_PICTURE)"
}

# report
proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set report [open $::env(MEASURE_DIR)/overflow.txt w]
puts $report "global route overflow of the placed top, written by flow/scripts/top_overflow.tcl"
puts $report "database  $::env(MEASURE_SOURCE)"
puts $report "          [clock format [file mtime $::env(MEASURE_SOURCE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report "layers    signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clock $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), flow settings of $::env(FASTROUTE_TCL)"
puts $report "router    global_route -allow_congestion $::env(GLOBAL_ROUTE_ARGS)"
puts $report ""
puts $report "whole die, from the router's final congestion report"
puts $report [format "%-6s %10s %10s %8s %8s %8s %9s %12s" layer resource demand usage max_h max_v overflow gcell_sum]
dict for {name figures} $layers {
  lassign $figures resource demand usage horizontal vertical total
  if {$name eq "Total"} {
    set summed [format %.0f [tcl::mathop::+ {*}[dict values $die_overflow]]]
  } elseif {[dict exists $die_overflow $name]} {
    set summed [format %.0f [dict get $die_overflow $name]]
  } else {
    set summed -
  }
  puts $report [format "%-6s %10d %10d %7.2f%% %8d %8d %9d %12s" $name $resource $demand $usage $horizontal $vertical $total $summed]
}
puts $report ""
puts $report "spine from the partitions' placement: x [microns $spine_x0] to [microns $spine_x1] um, y [microns $spine_y0] to [microns $spine_y1] um ([microns [expr {$spine_y1 - $spine_y0}]] um tall)"
puts $report "[llength $spine_columns] x [llength $spine_rows] gcells; the busiest cut is the gcell column whose east-west usage is highest"
puts $report [format "%-6s %9s %9s %8s %9s   %-12s %9s %9s %8s" layer capacity usage usage% overflow busiest_cut capacity usage usage%]
set spine_total 0
foreach layer $signal_layers {
  set name [$layer getName]
  lassign [dict get $spine_figures $name] capacity usage overflow
  lassign [dict get $cuts $name] column cut_capacity cut_usage
  set spine_total [expr {$spine_total + $overflow}]
  set cut_at [expr {$column < 0 ? "-" : "x [microns [lindex $edges_x $column]] um"}]
  puts $report [format "%-6s %9.0f %9.0f %7.1f%% %9.0f   %-12s %9.0f %9.0f %7.1f%%" $name $capacity $usage \
    [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}] $overflow $cut_at $cut_capacity $cut_usage \
    [expr {$cut_capacity ? 100.0 * $cut_usage / $cut_capacity : 0.0}]]
}
puts $report ""
puts $report [format "total overflow %d on the die, %.0f in the spine" [lindex [dict get $layers Total] 5] $spine_total]
puts $report "heat map $::env(CONGESTION_PICTURE)"
puts $report "run time [expr {([clock seconds] - $started) / 60}] min"
close $report
utl::info FLW 48 [format "overflow %d on the die, %.0f in the spine" [lindex [dict get $layers Total] 5] $spine_total]
