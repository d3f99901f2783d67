# The L2 port registers stand under their pins on the north edge as firm cells, which every later legalisation
# leaves alone. Global placement pulls them towards the spine, where their loads are, which put the fill registers
# 100 um behind the north partitions from their pins (run R2). In the 1.8 um north strip their clock, scan and
# repair wiring overflowed and spilled over the partitions, which block M2 to M6 (22,465 overflow at global
# routing in run R4, 11,271 in R5 with the request stage moved out), so both go to channel ends and the east
# column's north end, which have every layer.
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

# the cells that match, and the buffers and inverters between them and their ports, which placement put on the
# way to where the cells stood before (run R6: pin to spine and back, -130.1 ps)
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
  set chain {}
  foreach inst $members {
    ::port_x $inst
    lappend chain {*}$::port_chain
  }
  return [lsort -unique [concat $members $chain]]
}

# a cell on a port's net, or behind a buffer or inverter on it, stands under that port; the others stand at the
# mean of those ports
proc ::port_x {inst} {
  set xs {}
  set nets {}
  set ::port_chain {}
  set through [dict create]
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
        dict set through [$other getName] [list $other $depth]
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
  # the buffers on the way to a port, when one was found
  if {[llength $xs]} {
    dict for {name entry} $through {
      lappend ::port_chain [lindex $entry 0]
    }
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
proc ::pack {members boxes what} {
  set block [ord::get_db_block]
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  set rows {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMin] < $y_low || [$bounds yMax] > $y_high} continue
      set site [[$row getSite] getWidth]
      set low [expr {[$bounds xMin] + int(ceil(max(0, $x_low - [$bounds xMin]) / double($site))) * $site}]
      lappend rows [list [$bounds yMin] $low [expr {min([$bounds xMax], $x_high)}] $site [$row getOrient] $y_high]
    }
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
  # a cell with no port of its own, such as the inverter behind a register's inverted output, stands with the
  # member that it shares a net with; run R9 put those of the east column's registers at the mean of all the
  # group's ports, in the channel west of bank 3, and their nets crossed the partition
  set targets [dict create]
  foreach entry $placed {
    dict set targets [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap entry $placed {lindex $entry 1}]] / [llength $placed]}]
  set inherited 0
  foreach inst $unplaced {
    set target ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $targets $name]} { set target [dict get $targets $name]; break }
      }
      if {$target ne ""} break
    }
    if {$target eq ""} {
      set target $centre
    } else {
      incr inherited
    }
    lappend placed [list $inst $target]
  }
  utl::info FLW 104 "$what: $inherited cells without a port of their own stand with a member that shares a net,\
    [expr {[llength $unplaced] - $inherited}] at the group's centre"

  foreach entry [lsort -real -index 1 $placed] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set choice ""
    foreach row $rows {
      lassign $row y low high site orient top
      set x [::nearest_free [dict get $taken $y] $low $high $width $site [expr {$target - $width / 2}]]
      if {$x eq ""} continue
      set cost [expr {abs($x + $width / 2 - $target) + ($top - $y)}]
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
    # buffers stay movable, since repair resizes them later (148 overlaps at detailed placement in run R7)
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  return [llength $members]
}

# the fill's pin registers under their pins: the north ends of the channels, NORTH_FILL_DEPTH um deep, and the
# east column above its macros
set north [lsort -integer -index 0 [lmap box $partitions {
  if {[$box yMax] + $halo != $strip_low} continue
  list [$box xMin] [$box xMax]
}]]
set depth [expr {int($::env(NORTH_FILL_DEPTH) * $units)}]
set boxes {}
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
  lappend boxes [list [expr {[lindex $left 1] + $halo}] [expr {$strip_high - $depth}] [expr {[lindex $right 0] - $halo}] \
    $strip_high]
}
set east_low [expr {[lindex $north end 1] + $halo}]
set east_bottom [$core yMin]
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if {[string match fake* [[$inst getMaster] getName]] && [$bounds xMax] > $east_low} {
    set east_bottom [expr {max($east_bottom, [$bounds yMax] + $halo)}]
  }
}
lappend boxes [list $east_low $east_bottom [$core xMax] $strip_high]
set count [::pack [::members $::env(NORTH_FILL_CELLS)] $boxes "fill's pin registers"]
utl::info FLW 73 "$count L2 fill cells under their pins in [llength $boxes] boxes"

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
set count [::pack $members [list [list $channel_low [expr {$strip_high - $depth}] $channel_high $strip_high]] \
  "north channel"]
utl::info FLW 78 "$count L2 request cells in the channel from [format %.2f [expr {$channel_low / double($units)}]] to\
  [format %.2f [expr {$channel_high / double($units)}]] um"

# The L2 request counter's next-state logic follows its registers, and the input buffers of the ports in the middle
# channel stand under their pins. Global placement put that logic where the registers stood before the move: in run
# R19 it stood in the spine beside the fill's valid register, with the input buffer of l2_req_ready, 120 um from the
# counter and the pin, and the path missed by 79 ps. A cell within six levels of a PULL_CONE_CELLS register's inputs
# moves when every load of its outputs is a port register or a cell that moves and it drives no port; it goes to the
# mean of its loads, and legalisation finds it a site. Run R20's first placement moved every such cell of all the L2
# port registers, 971 with the request stage's write multiplexers, and global routing could not clear the north
# middle channel. Sequential cells, clock gates and cells on clock nets stay.
proc ::pull_cones {members starts max_depth} {
  set placed [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    dict set placed [$inst getName] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set candidates [dict create]
  set frontier $starts
  for {set depth 0} {$depth < $max_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set other [$driver getInst]
          set master [$other getMaster]
          set name [$other getName]
          if {[dict exists $placed $name] || [dict exists $candidates $name]} continue
          if {[$master isBlock] || [$master isSequential] || [$other getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            continue
          }
          dict set candidates $name $other
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  # pull until nothing more qualifies, so that reconverging cones settle
  set pulled 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      if {[dict exists $placed $name]} continue
      set xs {}
      set ys {}
      set ok 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { set ok 0; break }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set other [[$load getInst] getName]
          if {![dict exists $placed $other]} { set ok 0; break }
          lassign [dict get $placed $other] x y
          lappend xs $x
          lappend ys $y
        }
        if {!$ok} break
      }
      if {!$ok || ![llength $xs]} continue
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      dict set placed $name [list $x $y]
      incr pulled
      set changed 1
    }
  }
  return [list $pulled [dict size $candidates]]
}

if {[info exists ::env(PULL_CONE_CELLS)]} {
  set members [concat [::members $::env(NORTH_FILL_CELLS)] [::members $::env(NORTH_CHANNEL_CELLS)]]
  lassign [::pull_cones $members [::members $::env(PULL_CONE_CELLS)] 6] pulled candidates
  utl::info FLW 123 "$pulled of $candidates cells within 6 levels of the inputs of $::env(PULL_CONE_CELLS) feed only\
    L2 port registers and moved beside them"
}

# an input buffer of a port whose pin is in the middle channel stands under its pin, a row below the strip's top
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $channel_low || $x > $channel_high || [$box yMin] < $strip_low} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [$master getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set left [expr {min(max($x - [$master getWidth] / 2, $channel_low), $channel_high - [$master getWidth])}]
    $inst setLocation $left [expr {$strip_high - 2 * $row_height}]
    incr moved
  }
}
utl::info FLW 127 "$moved input buffers of ports in the middle channel moved under their pins"
