# Port registers that the register tree clocks late get a tap of their own: their leaf buffers leave the tree and
# hang on a chain of matched stages from the trunk's stage at the clk port, with delay stages at its head that set
# their registers at the mean arrival of all registers of the clock. Sign-off holds every register on a port path
# within 55.6 ps of that mean at each corner; leaves with early port registers get delay stages of their own. In
# run R8 the fill registers in the east column's north end were clocked 120 to 140 ps after the median, behind
# buffers that the tree builder's repair of long clock wires added after it had balanced the tree. Only ungated
# leaves are moved, since a tap ahead of a clock gate would bypass it.
# Sourced from cts_post.tcl after clock_trunk.tcl, whose procedures and port stage it uses.
set block [ord::get_db_block]
set tolerance [expr {[info exists ::env(CLOCK_TAP_TOLERANCE)] ? $::env(CLOCK_TAP_TOLERANCE) : 20.0}]
set cluster_reach [expr {40 * $::units}]

proc ::clocked_by {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $name} { return 1 }
  }
  return 0
}

# clock pins of the registers that clk clocks on paths from its data ports (CLOCK_TAP_PORTS) and to them; the
# scan enable, test mode and reset reach every register and are not port paths in the functional mode
proc ::port_register_pins {patterns} {
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  if {![llength $inputs] && ![llength $outputs]} {
    utl::error FLW 101 "clock taps: no port matches $patterns"
  }
  set pins [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[sta::object_type $pin] ne "Pin"} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
        if {[::clocked_by $clock_pin clk]} { dict set pins [get_full_name $clock_pin] $clock_pin }
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[sta::object_type $pin] ne "Pin" || ![get_property $pin is_clock]} continue
      if {[::clocked_by $pin clk]} { dict set pins [get_full_name $pin] $pin }
    }
  }
  return $pins
}

proc ::arrivals {pins} {
  estimate_parasitics -placement
  set values [dict create]
  dict for {name pin} $pins {
    dict set values $name [get_property $pin arrival_max_rise]
  }
  return $values
}

proc ::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a leaf buffer with no clock gate between it and the clk port
proc ::ungated {leaf} {
  set inst $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set inst [::driver_of $net]
    if {$inst eq ""} { return 0 }
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

proc ::path_points {x0 y0 x1 y1 horizontal_first} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / double($::segment))))}]
  set points {}
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set along [expr {$length * $piece / double($pieces)}]
    if {$horizontal_first} {
      if {$along <= abs($x1 - $x0)} {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
      }
    } else {
      if {$along <= abs($y1 - $y0)} {
        lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
      } else {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}] $y1]
      }
    }
  }
  return $points
}

source [file join [file dirname [info script]] obstacles.tcl]
set obstacles [::placement_obstacles $block]

set pins [::port_register_pins $::env(CLOCK_TAP_PORTS)]
if {![dict size $pins]} {
  utl::error FLW 96 "clock taps: no register on a port path of clk"
}
set arrivals [::arrivals $pins]
# the target is the mean of every register that clk clocks, as sign-off counts port skew from it (run R19: 0.7005 ns
# at the slow corner, against 0.668 for the port registers alone, whose median the taps aimed at before)
proc ::clock_register_mean {} {
  set all {}
  foreach pin [get_pins -quiet */CLK] {
    if {[::clocked_by $pin clk]} { lappend all [get_property $pin arrival_max_rise] }
  }
  if {![llength $all]} {
    utl::error FLW 124 "clock taps: no register clock pin of clk"
  }
  return [::mean $all]
}
set target [::clock_register_mean]
set port_pins $pins

# other registers of clk that the tree clocks far after the mean get taps as well, for their setup and hold paths
# (run R20's first tree: 205 of lane 1's wave registers at the east end up to 916 ps at the slow corner against a
# mean of 721, on 18 leaves behind two wire buffers that repair had put on one branch net, and hold at the fast
# corner -34.9 ps after repair, on scan paths from lane 1's output registers)
set late_limit [expr {[info exists ::env(CLOCK_TAP_LATE)] ? $::env(CLOCK_TAP_LATE) : 60.0}]
set late_others 0
foreach pin [get_pins -quiet */CLK] {
  if {![::clocked_by $pin clk]} continue
  set name [get_full_name $pin]
  if {[dict exists $pins $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $target + $late_limit} {
    dict set pins $name $pin
    dict set arrivals $name $arrival
    incr late_others
  }
}
utl::info FLW 126 "clock taps: $late_others other registers of clk over [format %.1f $late_limit] ps after the mean"

# late registers by leaf, and the leaves by place
set leaves [dict create]
set gated 0
dict for {name arrival} $arrivals {
  if {$arrival <= $target + $tolerance} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects [dict get $pins $name]]]
  set clock_input [$inst findITerm CLK]
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} continue
  set leaf [::driver_of [$clock_input getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![::ungated $leaf]} {
    incr gated
    continue
  }
  dict lappend leaves [$leaf getName] $name
}
set clusters {}
foreach leaf_name [dict keys $leaves] {
  lassign [[$block findInst $leaf_name] getLocation] x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] cx cy members
    if {abs($x - $cx) + abs($y - $cy) <= $cluster_reach} {
      lset clusters $index [list $cx $cy [concat $members [list $leaf_name]]]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend clusters [list $x $y [list $leaf_name]] }
}
utl::info FLW 97 "clock taps: [dict size $port_pins] port registers of clk, mean of all its registers\
  [format %.1f $target] ps,\
  [dict size $leaves] ungated leaves with registers over [format %.1f $tolerance] ps late in [llength $clusters]\
  groups, $gated late registers behind clock gates or without a leaf buffer left alone"

# the stages whose names match a pattern, with their output nets
proc ::remove_stages {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# delay stages at a tap's head, stacked above the port stage
proc ::set_tap_delay {tap count} {
  ::remove_stages clktap_${tap}_delay_*
  set input $::port_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$::port_x + (($index % 4) - 1.5) * 3 * $::units + ($tap + 1) * 14 * $::units}]
    set y [expr {$::port_y + ($index / 4 + 1) * [$::delay_master getHeight]}]
    set input [::trunk_stage "clktap_${tap}_delay_$index" $::delay_master $x $y $input]
  }
  set head [[ord::get_db_block] findInst "clktap_${tap}_0"]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $input
}

proc ::remove_orphans {nets} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads || [llength [$net getBTerms]]} continue
      set driver [::driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next $input }
      set changed 1
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

set tap 0
set moved 0
set skipped 0
set removed 0
foreach cluster $clusters {
  lassign $cluster - - members
  set xs {}
  set ys {}
  foreach leaf_name $members {
    lassign [[$block findInst $leaf_name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([::mean $xs])}]
  set cy [expr {round([::mean $ys])}]
  # an L from the port stage whose every stage stands on free ground, the east-west leg first if it can
  set points {}
  foreach horizontal_first {1 0} {
    set candidate [::path_points $::port_x $::port_y $cx $cy $horizontal_first]
    set free 1
    foreach point $candidate {
      if {[::obstacle_at {*}$point $obstacles] ne ""} { set free 0; break }
    }
    if {$free} { set points $candidate; break }
  }
  if {![llength $points]} {
    utl::warn FLW 98 "clock taps: no free path from the clk port to the leaves at\
      [format %.1f [expr {$cx / double($::units)}]] [format %.1f [expr {$cy / double($::units)}]] um, left on the tree"
    incr skipped
    continue
  }
  set late_pins {}
  foreach leaf_name $members { lappend late_pins {*}[dict get $leaves $leaf_name] }
  set tap_pins [dict create]
  foreach name $late_pins { dict set tap_pins $name [dict get $pins $name] }
  set before [::mean [dict values [::arrivals $tap_pins]]]

  set net $::port_net
  set index 0
  set stages {}
  foreach point $points {
    set net [::trunk_stage "clktap_${tap}_$index" $::trunk_master {*}$point $net]
    lappend stages "clktap_${tap}_$index"
    incr index
  }
  set old_inputs {}
  foreach leaf_name $members {
    set input [[$block findInst $leaf_name] findITerm A]
    lappend old_inputs [list $input [$input getNet]]
    $input disconnect
    $input connect $net
  }
  set bare [::mean [dict values [::arrivals $tap_pins]]]
  # a tap that brings its registers no earlier than the tree did goes again
  if {$bare >= $before - $tolerance} {
    foreach entry $old_inputs {
      lassign $entry input old
      $input disconnect
      $input connect $old
    }
    foreach name [lreverse $stages] {
      set inst [$block findInst $name]
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    utl::info FLW 102 "clock taps: the [llength $members] leaves at [format %.1f [expr {$cx / double($::units)}]]\
      [format %.1f [expr {$cy / double($::units)}]] um stay on the tree, since a tap gives [format %.1f $bare] ps\
      against [format %.1f $before]"
    incr skipped
    continue
  }
  incr moved [llength $members]
  incr removed [::remove_orphans [lsort -unique [lmap entry $old_inputs {lindex $entry 1}]]]

  # delay stages to the nearest count, timed again until the count holds, since a stage's delay depends on what
  # follows it
  set count 0
  set after $bare
  if {$bare < $target - $tolerance / 2.0} {
    ::set_tap_delay $tap 1
    set step [expr {max(5.0, [::mean [dict values [::arrivals $tap_pins]]] - $bare)}]
    set count 1
    for {set round 0} {$round < 4} {incr round} {
      set after [::mean [dict values [::arrivals $tap_pins]]]
      set change [expr {round(($target - $after) / $step)}]
      if {$change == 0} break
      set count [expr {max(0, $count + $change)}]
      ::set_tap_delay $tap $count
    }
    set after [::mean [dict values [::arrivals $tap_pins]]]
  }
  utl::info FLW 99 "clock tap $tap: [llength $members] leaves, [llength $late_pins] late port registers at\
    [format %.1f $before] ps on the tree, $index stages and $count delay stages, [format %.1f $bare] ps bare and\
    [format %.1f $after] ps with delay"
  incr tap
}
# Leaves whose port registers the tree clocks early get delay stages at their input, which delay the leaf's other
# registers too (run R19: 22 of lane 1's ret_tag registers 71.6 ps before the mean at sign-off's slow corner, which
# the taps, made for late registers, never moved). The count brings the leaf's earliest port register towards the
# target and takes none of its port registers past the target's tolerance. A first stage on each leaf measures the
# stage's delay there, and the counts are set from it and timed once more.
set early_leaves [dict create]
dict for {name arrival} [::arrivals $port_pins] {
  if {$arrival >= $target - $tolerance} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects [dict get $port_pins $name]]]
  set clock_input [$inst findITerm CLK]
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} continue
  set leaf [::driver_of [$clock_input getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  dict lappend early_leaves [$leaf getName] $name
}
set ::early_inputs [dict create]
proc ::set_leaf_delay {index leaf_name count} {
  set block [ord::get_db_block]
  ::remove_stages clkearly_${index}_*
  set leaf [$block findInst $leaf_name]
  set input [$leaf findITerm A]
  set net [dict get $::early_inputs $leaf_name]
  lassign [$leaf getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [::trunk_stage "clkearly_${index}_$stage" $::delay_master \
      [expr {$x - ($stage + 1) * [$::delay_master getWidth]}] [expr {$y + [$::delay_master getHeight] / 2}] $net]
  }
  $input disconnect
  $input connect $net
}
set index 0
set leaf_index [dict create]
dict for {leaf_name names} $early_leaves {
  dict set ::early_inputs $leaf_name [[[$block findInst $leaf_name] findITerm A] getNet]
  dict set leaf_index $leaf_name $index
  incr index
}
if {[dict size $early_leaves]} {
  set before [::arrivals $port_pins]
  dict for {leaf_name names} $early_leaves { ::set_leaf_delay [dict get $leaf_index $leaf_name] $leaf_name 1 }
  set one [::arrivals $port_pins]
  set counts [dict create]
  dict for {leaf_name names} $early_leaves {
    set step [expr {max(5.0, [::mean [lmap name $names {expr {[dict get $one $name] - [dict get $before $name]}}]])}]
    set earliest [tcl::mathfunc::min {*}[lmap name $names {dict get $before $name}]]
    set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $before $name}]]
    set count [expr {max(1, round(($target - $earliest) / $step))}]
    set count [expr {max(1, min($count, int(($target + $tolerance - $latest) / $step)))}]
    dict set counts $leaf_name $count
    if {$count != 1} { ::set_leaf_delay [dict get $leaf_index $leaf_name] $leaf_name $count }
  }
  set stages [tcl::mathop::+ {*}[dict values $counts]]
} else {
  set stages 0
}
utl::info FLW 125 "clock taps: $stages delay stages ahead of [dict size $early_leaves] leaves with port registers\
  over [format %.1f $tolerance] ps before the mean of all registers of clk"

set target [::clock_register_mean]
set final [::arrivals $port_pins]
set values [dict values $final]
set mean [::mean $values]
set outside 0
foreach value $values {
  if {abs($value - $target) > 55.6} { incr outside }
}
utl::info FLW 100 "clock taps: $tap taps, $moved leaves moved, $skipped groups left, $removed tree buffers left without\
  loads removed; port registers [format %.1f [tcl::mathfunc::min {*}$values]] to\
  [format %.1f [tcl::mathfunc::max {*}$values]] ps, their mean [format %.1f $mean], mean of all registers of clk\
  [format %.1f $target], $outside over 55.6 ps from it"
