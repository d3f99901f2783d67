# Repair puts its buffers along each net's Steiner tree, with no regard for what stands there, and a net from a
# north port register to the spine crosses a north partition. Legalisation then has to find room within its
# displacement limit (about 27 um), which the partition's 92 um and the north strip's blockage deny: run R9's
# detailed placement failed on 518 such buffers. Every detailed_placement after this file is sourced first moves
# each movable cell that stands on a partition, macro or blockage to a free point just beyond one of that obstacle's
# edges: the one that keeps its nets shortest, the spine's side where that ties. Run R9, which took the nearest edge, put the inverters behind the east
# column's fill registers at the channel west of bank 3, and their nets crossed the partition, which has no
# east-west layer (15,998 overflow after five extra iterations of global routing). Sourced from the hooks ahead of
# each step that legalises (detailed placement, clock tree, global routing).
source [file join [file dirname [info script]] obstacles.tcl]

# the half-perimeter of a cell's nets with the cell's centre at x y; nets of more than 64 pins count as equal
proc ::net_length {inst x y} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 64} continue
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    foreach other $iterms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set box [$other_inst getBBox]
      set ox [expr {([$box xMin] + [$box xMax]) / 2}]
      set oy [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $ox)}]
      set x1 [expr {max($x1, $ox)}]
      set y0 [expr {min($y0, $oy)}]
      set y1 [expr {max($y1, $oy)}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set total [expr {$total + ($x1 - $x0) + ($y1 - $y0)}]
  }
  return $total
}

proc ::evacuate_obstacles {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {$units / 2}]
  set core [$block getCoreArea]
  # between edges that give equal lengths, the one nearer the spine along the core's middle wins, since a net that
  # leaves the spine for a north or south edge has to come back round the partition
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set obstacles [::placement_obstacles $block]
  set moved 0
  set stuck 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # the tree builder can leave a buffer on the core's edge, half outside it (run R11, over the north strip)
    set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    if {$dx != 0 || $dy != 0} {
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
      set box [$inst getBBox]
    }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [::obstacle_at $cx $cy $obstacles]
    if {$inside eq ""} continue
    lassign $inside x0 y0 x1 y1
    set candidates [list [list [expr {$x0 - $margin}] $cy] [list [expr {$x1 + $margin}] $cy] \
      [list $cx [expr {$y0 - $margin}]] [list $cx [expr {$y1 + $margin}]]]
    set best ""
    set distance 0
    foreach candidate $candidates direction {west east south north} {
      lassign $candidate x y
      # a point that lands on the next obstacle steps on past it, as the register files' column beside bank 3
      for {set step 0} {$step < 8} {incr step} {
        set blocked [::obstacle_at $x $y $obstacles]
        if {$blocked eq ""} break
        lassign $blocked ox0 oy0 ox1 oy1
        switch $direction {
          west { set x [expr {$ox0 - $margin}] }
          east { set x [expr {$ox1 + $margin}] }
          south { set y [expr {$oy0 - $margin}] }
          north { set y [expr {$oy1 + $margin}] }
        }
      }
      if {$blocked ne ""} continue
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      set d [expr {[::net_length $inst $x $y] + abs($y - $middle) / 4}]
      if {$best eq "" || $d < $distance} {
        set best $candidate
        set distance $d
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign $best x y
    $inst setLocation [expr {round($x - ($cx - [$box xMin]))}] [expr {round($y - ($cy - [$box yMin]))}]
    incr moved
  }
  utl::info FLW 103 "$moved cells moved off partitions, macros and blockages ahead of legalisation, $stuck with no free edge"
}

if {[info commands ::legalise_in_place] eq ""} {
  rename detailed_placement ::legalise_in_place
  proc ::detailed_placement {args} {
    ::evacuate_obstacles
    uplevel 1 [list ::legalise_in_place {*}$args]
  }
}
