source [file join [file dirname [info script]] scan_reorder.tcl]

set block [ord::get_db_block]

proc ::tree_root {net} {
  # follow the clock buffers back to the net that no buffer drives
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach sink $sinks {
    if {[string match *DF* [[[$sink getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0} continue
  lappend leaves [list $net [[::tree_root $net] getName] [$driver getInst]]
}

# each SRAM gets a buffer of its own at its clock pin, fed SRAM_CLOCK_LEVELS stages above the nearest leaf,
# so that it is clocked ahead of its registers, which eases hold at its inputs and setup after it
proc ::input_net {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { return "" }
  return [$input getNet]
}

proc ::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set units [$block getDbUnitsPerMicron]
set levels $::env(SRAM_CLOCK_LEVELS)
set count 0
foreach entry $::detached_sram_clocks {
  lassign $entry inst pins root
  set pin [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root buffer
    if {$leaf_root ne $root} continue
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $d < $distance} {
      set best $buffer
      set distance $d
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for SRAM [$inst getName]"
  }

  set feed [::input_net $best]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [::driver_inst $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set feed [::input_net $driver]
  }

  set master [$best getMaster]
  set buffer_name "clkbuf_sram_$count"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set width [$master getWidth]
  $buffer setLocation [expr {$px - $width - 2 * $units}] [expr {$py - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach name $pins {
    [$inst findITerm $name] connect $net
  }
  incr count
  utl::info FLW 41 "[$inst getName] clocked by $buffer_name from [$feed getName], [format %.1f [expr {double($distance) / $units}]] um from leaf [$best getName]"
}
global_connect
detailed_placement

# repair with the port budgets of the built tree, as the signoff run reads them
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
if {[llength $::detached_partition_clocks]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  global_connect
  # port registers that the register tree clocks late get taps from the trunk's port stage
  if {[info exists ::env(CLOCK_TAP_PORTS)] && $::env(CLOCK_TAP_PORTS) ne ""} {
    source [file join [file dirname [info script]] clock_taps.tcl]
    global_connect
  }
  # the port budgets count from the register nearest the mean arrival, which the trunk and the taps have moved;
  # sign-off picks that register on the finished tree, so the repair below times against the same one
  array unset ::clock_arrival::chosen
  source $::env(PROJECT_SDC)
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    utl::info FLW 57 "port budgets of $clock count from $label"
  }
}
estimate_parasitics -placement

# the tree builder clones clock gates, which loads their enables and scan enables after the placement's repair
# (one enable net ran 290 um with 1.08 ns of slew in run R3), so slew and capacitance are repaired again here
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -setup -max_buffer_percent 40

# hold repair strings BUFx2 cells, the best delay for their area outside the delay cells that the platform bars;
# in run R14 1,766 of them packed the 24 um at the L2 fill pins to 79% and left 5,046 of the 5,416 routing
# violations there, so the delay cells are freed for this repair alone
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $delay_cells
set result [catch { detailed_placement } msg]
if {$result != 0} {
  error "detailed placement after the tree's repair failed: $msg"
}
# the repairs' cells get their supply pins here; in run R20 the 2,046 cells that the tree's repairs added stood on no
# supply net through routing, and sign-off's drop analysis of the routed database stopped on them
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
