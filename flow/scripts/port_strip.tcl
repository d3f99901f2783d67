# The L2 port registers stand beside their pins on the north edge as firm cells, which every later legalisation
# leaves alone. Global placement pulls them towards the spine, where their loads are, which put the fill registers
# 100 um behind the north partitions from their pins (run R2). The fill's pin registers go to the north strip,
# each under its pin, and the request stage to the north end of the channel under its pins: spread along the
# strip, its own wiring overflowed the strip's 1.8 um and spilled over the partitions (22,465 overflow at global
# routing, run R4).
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int($plan_halo * $units)}]

# the strip, from the north partitions' keep-out to the core's edge
set partitions {}
set strip_low [$core yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  lappend partitions [$inst getBBox]
  set strip_low [expr {max($strip_low, [[$inst getBBox] yMax] + $halo)}]
}
set strip_high [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$strip_high - $strip_low < 4 * $row_height} {
  utl::error FLW 70 "the north strip is [expr {($strip_high - $strip_low) / double($units)}] um tall"
}

proc ::members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 71 "no cell matches $patterns"
  }
  return $members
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

proc ::nearest_free {intervals low high width site target} {
  if {$high - $low < $width} {
    return ""
  }
  set target [expr {min(max($target, $low), $high - $width)}]
  set x [expr {$low + int(floor(($target - $low) / double($site))) * $site}]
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

# cells take the free sites nearest their targets in the rows of a box, nearest the box's top first, and are
# then firm; taps, other firm cells and placement blockages are kept clear
proc ::pack {members box what} {
  lassign $box x_low y_low x_high y_high
  set block [ord::get_db_block]
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y_low || [$bounds yMax] > $y_high} continue
    set site [[$row getSite] getWidth]
    set low [expr {[$bounds xMin] + int(ceil(max(0, $x_low - [$bounds xMin]) / double($site))) * $site}]
    lappend rows [list [$bounds yMin] $low [expr {min([$bounds xMax], $x_high)}] $site [$row getOrient]]
  }
  if {![llength $rows]} {
    utl::error FLW 74 "no row for the $what"
  }
  set taken [dict create]
  foreach row $rows {
    dict set taken [lindex $row 0] {}
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach bounds $obstacles {
    foreach row $rows {
      set y [lindex $row 0]
      if {[$bounds yMin] <= $y && [$bounds yMax] > $y} {
        dict lappend taken $y [list [$bounds xMin] [$bounds xMax]]
      }
    }
  }

  # targets: a cell on a port's net stands under that port, the others at the mean of those ports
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
    utl::error FLW 72 "no cell of the $what is on a port's net"
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap entry $placed {lindex $entry 1}]] / [llength $placed]}]
  foreach inst $unplaced {
    lappend placed [list $inst $centre]
  }

  foreach entry [lsort -real -index 1 $placed] {
    lassign $entry inst target
    set target [expr {min(max($target, $x_low), $x_high)}]
    set width [[$inst getMaster] getWidth]
    set choice ""
    foreach row $rows {
      lassign $row y low high site orient
      set x [::nearest_free [dict get $taken $y] $low $high $width $site [expr {$target - $width / 2}]]
      if {$x eq ""} continue
      set cost [expr {abs($x + $width / 2 - $target) + ($y_high - $y)}]
      if {$choice eq "" || $cost < [lindex $choice 3]} {
        set choice [list $y $x $orient $cost]
      }
    }
    if {$choice eq ""} {
      utl::error FLW 75 "the $what is full at [$inst getName]"
    }
    lassign $choice y x orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return [llength $members]
}

# fill pin registers in the strip
set count [::pack [::members $::env(NORTH_STRIP_CELLS)] [list [$core xMin] $strip_low [$core xMax] $strip_high] \
  "north strip"]
utl::info FLW 73 "$count L2 fill cells in the north strip, [format %.2f [expr {$strip_low / double($units)}]] to\
  [format %.2f [expr {$strip_high / double($units)}]] um"

# the request stage in the north end of the channel under its pins, NORTH_CHANNEL_DEPTH um deep
set members [::members $::env(NORTH_CHANNEL_CELLS)]
set xs {}
foreach inst $members {
  lappend xs {*}[::port_x $inst]
}
set pin_x [expr {[tcl::mathop::+ {*}$xs] / max(1, [llength $xs])}]
set channel ""
foreach left $partitions {
  foreach right $partitions {
    if {[$left yMax] + $halo != $strip_low || [$right yMax] + $halo != $strip_low} continue
    if {[$left xMax] <= $pin_x && $pin_x <= [$right xMin] && [$right xMin] - [$left xMax] < 50 * $units} {
      set channel [list [expr {[$left xMax] + $halo}] [expr {[$right xMin] - $halo}]]
    }
  }
}
if {$channel eq ""} {
  utl::error FLW 77 "no channel under the request pins at [expr {$pin_x / double($units)}] um"
}
lassign $channel channel_low channel_high
set depth [expr {int($::env(NORTH_CHANNEL_DEPTH) * $units)}]
set count [::pack $members [list $channel_low [expr {$strip_high - $depth}] $channel_high $strip_high] "north channel"]
utl::info FLW 78 "$count L2 request cells in the channel from [format %.2f [expr {$channel_low / double($units)}]] to\
  [format %.2f [expr {$channel_high / double($units)}]] um"
