source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set free {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend free [$bterm getName]
}

# each group keeps to its stretch of one edge; a later "*" takes what is left
foreach group $plan_pins {
  set names {}
  foreach name $free {
    if {[string match [dict get $group pattern] $name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    utl::error FLW 10 "no pins match [dict get $group pattern]"
  }
  set free [lmap name $free {if {$name in $names} continue; set name}]

  set side [dict get $group side]

  # a group over several stretches takes them in bit order, each a share in proportion to its length
  if {[dict exists $group stretches]} {
    set names [lsort -dictionary $names]
    set stretches [dict get $group stretches]
    set total 0.0
    foreach {low high} $stretches {
      set total [expr {$total + $high - $low}]
    }
    set first 0
    set done 0.0
    foreach {low high} $stretches {
      set done [expr {$done + $high - $low}]
      set last [expr {int(round([llength $names] * $done / $total)) - 1}]
      set part [lrange $names $first $last]
      if {[llength $part]} {
        set_io_pin_constraint -pin_names $part -region $side:$low-$high
      }
      set first [expr {$last + 1}]
    }
    continue
  }
  set low [dict get $group low]
  set high [dict get $group high]
  # a spread group is cut into equal stretches in bit order, so that the bus fans out along the whole edge
  if {[dict exists $group spread]} {
    set names [lsort -dictionary $names]
    set pieces 16
    set size [expr {int(ceil([llength $names] / double($pieces)))}]
    set step [expr {($high - $low) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set part [lrange $names [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
      if {![llength $part]} continue
      set from [expr {$low + $piece * $step}]
      set to [expr {$from + $step}]
      set_io_pin_constraint -pin_names $part -region $side:$from-$to
    }
  } else {
    set_io_pin_constraint -pin_names $names -region $side:$low-$high
  }
}
