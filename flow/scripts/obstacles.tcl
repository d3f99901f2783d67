# Ground where no cell may stand, as boxes {x0 y0 x1 y1}: every macro and partition with a 2 um halo, and every
# placement blockage. Used by evacuate.tcl and clock_taps.tcl.
proc ::placement_obstacles {block} {
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstacles
}

# the obstacle that covers the point x y, or an empty string
proc ::obstacle_at {x y obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $obstacle }
  }
  return ""
}
