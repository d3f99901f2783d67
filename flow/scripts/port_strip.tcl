# The L2 port registers go to the north edge strip, each under its pin, and stay there as firm cells through
# every later legalisation. Global placement pulls them towards the spine, where their loads are, which put the
# fill registers 100 um behind the north partitions from their pins (run R2).
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int($plan_halo * $units)}]

# the strip, from the north partitions' keep-out to the core's edge
set strip_low [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set strip_low [expr {max($strip_low, [[$inst getBBox] yMax] + $halo)}]
}
set strip_high [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$strip_high - $strip_low < 4 * $row_height} {
  utl::error FLW 70 "the north strip is [expr {($strip_high - $strip_low) / double($units)}] um tall"
}

set members {}
foreach inst [$block getInsts] {
  foreach pattern $::env(NORTH_STRIP_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      break
    }
  }
}
if {![llength $members]} {
  utl::error FLW 71 "no cell matches $::env(NORTH_STRIP_CELLS)"
}

# a cell on a port's net, or behind a buffer or inverter on it, stands under that port; the others stand at the
# mean of those ports
proc ::port_x {inst} {
  set xs {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SE SI CLK} || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} continue
        foreach pin [$other getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[llength $xs]} break
    set nets $next
  }
  return $xs
}

set placed {}
set unplaced {}
foreach inst $members {
  set xs [::port_x $inst]
  if {[llength $xs]} {
    lappend placed [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  } else {
    lappend unplaced $inst
  }
}
if {![llength $placed]} {
  utl::error FLW 72 "no cell of $::env(NORTH_STRIP_CELLS) is on a port's net"
}
set centre [expr {[tcl::mathop::+ {*}[lmap entry $placed {lindex $entry 1}]] / [llength $placed]}]
foreach inst $unplaced {
  lappend placed [list $inst $centre]
}

# rows of the strip, with what the floorplan fixed in them (taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_low || [$box yMax] > $strip_high} continue
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
if {![llength $rows]} {
  utl::error FLW 74 "no row in the north strip"
}
set taken [dict create]
foreach row $rows {
  dict set taken [lindex $row 0] {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# each cell takes the free site nearest its target, over all rows, and is then firm, so that later legalisation
# moves the others around it
proc ::nearest_free {intervals low high width site target} {
  set x [expr {$low + int(round(($target - $low) / double($site))) * $site}]
  set best ""
  foreach direction {1 -1} {
    set candidate $x
    while {$candidate >= $low && $candidate + $width <= $high} {
      set clash ""
      foreach interval $intervals {
        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
          set clash $interval
          break
        }
      }
      if {$clash eq ""} {
        if {$best eq "" || abs($candidate - $target) < abs($best - $target)} { set best $candidate }
        break
      }
      if {$direction > 0} {
        set candidate [expr {$low + int(ceil(([lindex $clash 1] - $low) / double($site))) * $site}]
      } else {
        set candidate [expr {$low + int(floor(([lindex $clash 0] - $width - $low) / double($site))) * $site}]
      }
    }
  }
  return $best
}

foreach entry [lsort -real -index 1 $placed] {
  lassign $entry inst target
  set width [[$inst getMaster] getWidth]
  set choice ""
  foreach row $rows {
    lassign $row y low high site orient
    set x [::nearest_free [dict get $taken $y] $low $high $width $site [expr {$target - $width / 2}]]
    if {$x eq ""} continue
    if {$choice eq "" || abs($x - $target) < abs([lindex $choice 1] - $target)} {
      set choice [list $y $x $orient]
    }
  }
  if {$choice eq ""} {
    utl::error FLW 75 "the north strip is full at [$inst getName]"
  }
  lassign $choice y x orient
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
utl::info FLW 73 "[llength $placed] L2 port cells in the north strip, [format %.2f [expr {$strip_low / double($units)}]]\
  to [format %.2f [expr {$strip_high / double($units)}]] um, [llength $rows] rows"
