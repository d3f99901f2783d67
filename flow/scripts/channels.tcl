# The outer channels between partitions of one row, as boxes {x0 y0 x1 y1} inside the partitions' keep-outs: the
# channels of a north row end NORTH_FILL_DEPTH um below the core's top, and the middle channel of each row is left
# out. Used by keepouts.tcl, which blocks them for global placement, and post_global_place.tcl, which lifts them.
proc ::outer_channels {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  source $::env(FLOORPLAN_PLAN)
  set halo [expr {int($plan_halo * $units)}]
  set fill_depth [expr {int($::env(NORTH_FILL_DEPTH) * $units)}]
  set rows_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend rows_of [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  dict for {y boxes} $rows_of {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for {set index 0} {$index < $count - 1} {incr index} {
      if {$index == $count / 2 - 1} continue
      lassign [lindex $boxes $index] - y0 x0 y1
      set x1 [lindex [lindex $boxes [expr {$index + 1}]] 0]
      set low [expr {$y0 - $halo}]
      set high [expr {$y1 + $halo}]
      if {$y1 + $halo + 4 * $halo >= [$core yMax]} {
        set high [expr {min($high, [$core yMax] - $fill_depth)}]
      }
      lappend channels [list [expr {$x0 + $halo}] $low [expr {$x1 - $halo}] $high]
    }
  }
  return $channels
}
