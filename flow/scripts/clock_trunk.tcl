# The partitions' clock pins left the clk net ahead of the tree (cts_pre.tcl) and get a trunk of their own here:
# an H-tree of matched stages along the spine, fed from a stage at the clk port through delay stages. The delay
# is set so that the partitions' registers, at their pin's arrival plus the insertion that the partition's view
# models, meet the top registers that exchange data with them. Sourced from cts_post.tcl with the SDC read.
set block [ord::get_db_block]
set ::units [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DELAY)]
if {$::trunk_master eq "NULL" || $::delay_master eq "NULL"} {
  utl::error FLW 60 "no master $::env(CLOCK_TRUNK_BUFFER) or $::env(CLOCK_TRUNK_DELAY)"
}

proc ::trunk_stage {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc ::box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# partition clock pins by column
set columns [dict create]
foreach entry $::detached_partition_clocks {
  lassign $entry inst pin_name root_name
  set iterm [$inst findITerm $pin_name]
  lassign [::box_centre [$iterm getBBox]] x y
  dict lappend columns $x [list $iterm $y]
}
set ::clock_net [$block findNet $root_name]
if {$::clock_net eq "NULL"} {
  utl::error FLW 61 "the partitions' clock net $root_name is gone"
}

# a stage per column, midway between its north and south pins, then neighbours joined at their midpoints
set nodes {}
foreach x [lsort -integer [dict keys $columns]] {
  set ys [lmap entry [dict get $columns $x] {lindex $entry 1}]
  lappend nodes [list $x [expr {round([::mean $ys])}] [lmap entry [dict get $columns $x] {lindex $entry 0}]]
}
while {[llength $nodes] > 1} {
  if {[llength $nodes] % 2} {
    utl::error FLW 62 "[llength $nodes] nodes do not pair into an H-tree"
  }
  set parents {}
  foreach {left right} $nodes {
    set x [expr {round(([lindex $left 0] + [lindex $right 0]) / 2.0)}]
    set y [expr {round(([lindex $left 1] + [lindex $right 1]) / 2.0)}]
    lappend parents [list $x $y [list $left $right]]
  }
  set nodes $parents
}

# repeaters every CLOCK_TRUNK_SEGMENT um along a branch, east or west first and then north or south, so that
# no stage drives more wire than its slew allows; equal branches get equal repeaters
set ::trunk_count 0
set ::segment [expr {$::env(CLOCK_TRUNK_SEGMENT) * $::units}]
proc ::repeat {input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / double($::segment))))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / double($pieces)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [::trunk_stage "clktrunk_$::trunk_count" $::trunk_master $x $y $net]
    incr ::trunk_count
  }
  return $net
}

proc ::build_node {node input} {
  lassign $node x y children
  set net [::trunk_stage "clktrunk_$::trunk_count" $::trunk_master $x $y $input]
  incr ::trunk_count
  foreach child $children {
    if {[llength $child] == 3} {
      ::build_node $child [::repeat $net $x $y [lindex $child 0] [lindex $child 1]]
    } else {
      lassign [::box_centre [$child getBBox]] pin_x pin_y
      $child connect [::repeat $net $x $y $pin_x $pin_y]
    }
  }
  return $net
}

# the first stage stands at the clk port, so that the climb to the spine has a strong driver; the delay stages
# of ::set_delay go between it and the repeaters to the root
set port [$block findBTerm clk]
lassign [::box_centre [[lindex [$port getBPins] 0] getBBox]] ::port_x ::port_y
set core [$block getCoreArea]
set ::port_x [expr {min(max($::port_x, [$core xMin]), [$core xMax])}]
set ::port_y [expr {min(max($::port_y, [$core yMin] + 2 * [$::trunk_master getHeight]), [$core yMax] - 2 * [$::trunk_master getHeight])}]
set ::port_net [::trunk_stage clktrunk_port $::trunk_master $::port_x $::port_y $::clock_net]
set feed [odb::dbNet_create $block clktrunk_feed]
lassign [lindex $nodes 0] root_x root_y
::build_node [lindex $nodes 0] [::repeat $feed $::port_x $::port_y $root_x $root_y]
set ::chain_head [[lindex [$feed getITerms] 0] getInst]
[$::chain_head findITerm A] disconnect
[$::chain_head findITerm A] connect $::port_net
odb::dbNet_destroy $feed
utl::info FLW 68 "clock trunk: $::trunk_count stages from the clk port to [llength $::detached_partition_clocks] partition pins"

# delay stages between the port stage and the root, stacked beside the port stage
proc ::set_delay {count} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clktrunk_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [$net getName] ne [$::port_net getName]} { odb::dbNet_destroy $net }
    }
  }
  set input $::port_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$::port_x + (($index % 4) - 1.5) * 3 * $::units}]
    set y [expr {$::port_y + ($index / 4 + 1) * [$::delay_master getHeight]}]
    set input [::trunk_stage "clktrunk_delay_$index" $::delay_master $x $y $input]
  }
  set head_input [$::chain_head findITerm A]
  $head_input disconnect
  $head_input connect $input
}

proc ::partition_arrivals {} {
  estimate_parasitics -placement
  set values {}
  foreach entry $::detached_partition_clocks {
    lassign $entry inst pin_name
    lappend values [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
  }
  return $values
}

# top registers on boundary paths: those that partition outputs reach and those that reach partition inputs,
# scan and test pins aside
set outputs {}
set inputs {}
foreach entry $::detached_partition_clocks {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    if {[regexp {^(clk|scan_|test_mode)} $name]} continue
    set pin [get_pins "[$inst getName]/$name"]
    if {[$iterm isOutputSignal]} { lappend outputs $pin } else { lappend inputs $pin }
  }
}
set boundary [dict create]
foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
  if {[sta::object_type $pin] ne "Pin"} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq [$::partition_master getName]} continue
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    dict set boundary [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
  if {[sta::object_type $pin] ne "Pin"} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq [$::partition_master getName]} continue
  dict set boundary [get_full_name $pin] $pin
}
utl::info FLW 69 "clock trunk: [dict size $boundary] top registers on boundary paths"
if {![dict size $boundary]} {
  utl::error FLW 63 "no top register on a boundary path"
}
proc ::top_arrival {boundary} {
  estimate_parasitics -placement
  return [::mean [lmap pin [dict values $boundary] {get_property $pin arrival_max_rise}]]
}
set top_arrival [::top_arrival $boundary]

# delay stages ahead of the register tree, where the partitions cannot be made earlier
proc ::set_top_delay {count} {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match clktop_delay_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && ![string match clktop_delay_* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clktop_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  if {![llength $loads]} {
    foreach iterm [$::clock_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clktrunk_port"} { lappend loads $iterm }
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set input $::clock_net
  for {set index 0} {$index < $count} {incr index} {
    set input [::trunk_stage "clktop_delay_$index" $::delay_master [expr {$x - ($index + 1) * 2 * $::units}] $y $input]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# the partition's insertion as its slow view models it, the middle of its clock tree paths
set view [open $::env(CLOCK_TRUNK_VIEW)]
set lines [split [read $view] "\n"]
close $view
set insertion {}
foreach kind {min max} {
  set at [lsearch -regexp $lines "timing_type\\s*:\\s*${kind}_clock_tree_path"]
  set values [lsearch -start [expr {max($at, 0)}] -regexp $lines {values\s*\(}]
  if {$at < 0 || $values < 0 || ![regexp {"\s*([-0-9.eE]+)} [lindex $lines $values] -> value]} {
    utl::error FLW 64 "$::env(CLOCK_TRUNK_VIEW) has no ${kind}_clock_tree_path"
  }
  lappend insertion $value
}
set target [expr {$top_arrival - [::mean $insertion]}]

# delay stages to the nearest count on whichever side is early; one stage is timed first, since its delay
# depends on the corner's cells and on what it drives
set bare [::mean [::partition_arrivals]]
set count 0
set top_count 0
if {$target >= $bare} {
  ::set_delay 1
  set step [expr {[::mean [::partition_arrivals]] - $bare}]
  set count [expr {round(($target - $bare) / $step)}]
  ::set_delay $count
} else {
  ::set_top_delay 1
  set step [expr {[::top_arrival $boundary] - $top_arrival}]
  set top_count [expr {round(($bare - $target) / $step)}]
  ::set_top_delay $top_count
  set top_arrival [::top_arrival $boundary]
  set target [expr {$top_arrival - [::mean $insertion]}]
}
set arrivals [::partition_arrivals]
utl::info FLW 65 "clock trunk: [dict size $boundary] top registers on boundary paths at [format %.1f $top_arrival],\
  partition insertion [join [lmap value $insertion {format %.1f $value}] { to }], pin target [format %.1f $target]"
utl::info FLW 66 "clock trunk: $::trunk_count stages, $count delay stages on the trunk and $top_count ahead of the register\
  tree, of [format %.1f $step] each, partition pins [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
  [format %.1f [tcl::mathfunc::max {*}$arrivals]], top registers on boundary paths at [format %.1f $top_arrival]"
