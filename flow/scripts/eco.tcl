source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
set routed $::env(RESULTS_DIR)/5_route.odb
read_db $routed
# the flow's own steps set the list, and a session of its own must too: without it, run R19's ECO put HB1xp67
# delay cells in as repair_design's wire buffers (1.1 ns of slew on a 47 fF net after routing)
set_dont_use $::env(DONT_USE_CELLS)

# timing with extracted parasitics and the built tree; the constraints are read again once the parasitics are
# in, since their port delays count from the mean clock arrival at that moment, as sign-off's do
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# extraction drops the router's patches from the wires that the session keeps, so the repairing session reads the
# report session's SPEF and routes only the nets it touched; without one it extracts and routes every net afresh
set incremental [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
if {$incremental} {
  if {![file exists $::env(ECO_SPEF)]} {
    utl::error FLW 56 "ECO: $::env(ECO_SPEF) is missing, run the report session first"
  }
  read_spef_corners $::env(ECO_SPEF)
} else {
  extract_for_timing $::env(RESULTS_DIR)/5_4_eco_before.spef
}
source $::env(PROJECT_SDC)
set block [ord::get_db_block]

# clock pins whose slew at the slow corner is over the limit; sign-off holds clock slew to 60 ps at the
# typical corner, where slews are about a third less than at the slow one
set clock_slew_limit 65.0
proc slow_clock_sinks {block limit} {
  set sinks {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk}} continue
      set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
      if {$pin eq ""} continue
      if {[get_property $pin slew_max] > $limit} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ports whose net reaches a standard cell other than a buffer, with no buffer between; sign-off wants a buffer at
# each port that switches (run R18: scan_out[16], which the hclk chain's last flop drove straight)
proc unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|HB)} [$master getName]]} continue
      if {($direction eq "OUTPUT" && [$iterm isOutputSignal]) || ($direction eq "INPUT" && [$iterm isInputSignal])} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# clock pins of the registers that clk clocks on paths from the data ports and to them (CLOCK_TAP_PORTS), and
# their arrivals at the slow corner; sign-off holds each within 55.6 ps of the mean of all registers of clk at
# every corner
proc port_register_arrivals {} {
  set inputs [get_ports -quiet $::env(CLOCK_TAP_PORTS) -filter "direction==input"]
  set outputs [get_ports -quiet $::env(CLOCK_TAP_PORTS) -filter "direction==output"]
  set pins [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[sta::object_type $pin] ne "Pin"} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      dict set pins [get_full_name $clock_pin] [list [get_property $clock_pin arrival_max_rise] $clock_pin]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[sta::object_type $pin] ne "Pin" || ![get_property $pin is_clock]} continue
    dict set pins [get_full_name $pin] [list [get_property $pin arrival_max_rise] $pin]
  }
  return $pins
}

set port_skew_limit 45.0
# a level without CLOCK_TAP_PORTS (the partition) has no taps and no early leaves to delay
proc early_port_registers {limit} {
  if {![info exists ::env(CLOCK_TAP_PORTS)]} {
    return [list 0.0 {} 0.0]
  }
  set arrivals [port_register_arrivals]
  if {![dict size $arrivals]} {
    utl::error FLW 69 "ECO: no register on a port path of clk"
  }
  set values [lmap entry [dict values $arrivals] {lindex $entry 0}]
  # the mean is that of every register that clk clocks, as sign-off's is (run R19: 0.7005 ns at the slow corner,
  # against 0.668 for the port registers alone)
  set all {}
  foreach pin [get_pins -quiet */CLK] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk"} {
        lappend all [get_property $pin arrival_max_rise]
        break
      }
    }
  }
  if {![llength $all]} {
    utl::error FLW 73 "ECO: no register clock pin of clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set early [dict create]
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] < $mean - $limit} { dict set early $name $entry }
  }
  return [list $mean $early [tcl::mathfunc::max {*}$values]]
}

proc report_state {block limit} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set state [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    clock [llength [slow_clock_sinks $block $limit]] ports [llength [unbuffered_ports $block]] \
    early [dict size [lindex [early_port_registers $::port_skew_limit] 1]]]
  utl::info FLW 50 "ECO: [dict get $state setup] setup and [dict get $state hold] hold endpoints, [dict get $state slew]\
    slew and [dict get $state cap] capacitance violations, [dict get $state clock] clock pins over $limit ps,\
    [dict get $state ports] ports without a buffer, [dict get $state early] port registers over $::port_skew_limit ps\
    before their mean"
  return $state
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set state [report_state $block $clock_slew_limit]

# signal nets at the router's leftover markers are routed again, since a marker between a net and the grid
# outlasts the router's last iterations, whose stubborn tiles at the top outgrew the machine's memory (run R16)
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set drc_report $::env(ECO_DRC_REPORT)
}
if {![file exists $drc_report]} {
  utl::error FLW 58 "ECO: the router's report $drc_report is missing"
}
set markers 0
set drc_nets {}
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[string match "srcs:*" $line]} {
    foreach source [split [string trim [string range $line 5 end]] " "] {
      if {![string match "net:*" $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 59 "ECO: $drc_report names [string range $source 4 end], which is no net of the design"
      }
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set drc_nets [$net getName] 1
      }
    }
  }
}
close $stream
utl::info FLW 67 "ECO: $markers markers in [file tail $drc_report], on [dict size $drc_nets] signal nets"
dict set state markers $markers

if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  utl::info FLW 53 "ECO: report only, [file tail $routed] is left as routed"
  exit
}
if {[tcl::mathop::+ {*}[dict values $state]] == 0} {
  utl::info FLW 51 "ECO: nothing to fix, [file tail $routed] is left as routed"
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set pins_before [$net getName] [lsort $pins]
}

# timing repair only where timing misses; markers alone only send their nets back to the router
set timing_misses [expr {[tcl::mathop::+ {*}[dict values $state]] - $markers}]
if {$timing_misses > 0} {
  remove_fillers

  # only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # the level's own routing resources, where it sets them ahead of global routing
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    source $::env(FASTROUTE_TCL)
  }
  global_route -start_incremental

  # clock gates and clock buffers that drive slow clock pins go up one size, since repair_design leaves clock
  # nets alone. The extracted parasitics stay valid, as no wire moves; estimating them again from global routing
  # here stopped repair_design with EST-0104 (run R18)
  set sizes {
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
    ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  }
  set db [ord::get_db]
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach sink [slow_clock_sinks $block $clock_slew_limit] {
      foreach iterm [[$sink getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
      }
    }
    set resized 0
    foreach inst [dict values $drivers] {
      set master [[$inst getMaster] getName]
      if {[dict exists $sizes $master]} {
        $inst swapMaster [$db findMaster [dict get $sizes $master]]
        $inst setPlacementStatus PLACED
        incr resized
      }
    }
    utl::info FLW 54 "ECO: round $round, [dict size $drivers] clock drivers of slow clock pins, $resized resized"
    if {$resized == 0} break
  }

  # clock pins still far over the limit behind a driver at its largest size get a buffer of their own beside
  # them (run R19: the tdo register at the south edge, 110 ps at the typical corner on a long leaf of tck); 85 ps
  # at the slow corner is about 60 at the typical one
  set sink_index 0
  foreach sink [slow_clock_sinks $block 85.0] {
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -buffer_name eco_clock_sink_$sink_index \
      -net_name eco_clock_sink_net_$sink_index
    [$sink getNet] setSigType CLOCK
    incr sink_index
  }
  utl::info FLW 70 "ECO: $sink_index slow clock pins given a buffer of their own"

  # leaves whose port registers are clocked well before the mean of all port registers get delay stages at
  # their input, which also delay the leaf's other registers (run R19: 22 of lane 1's ret_tag registers up to
  # 71.6 ps early at the slow corner, on the register tree, which the taps only ever made earlier). The tree
  # stage delays such leaves itself since run R20, whose routed top passed sign-off's port skew while this
  # session counted 173 registers early against its own mean, so the step runs only with ECO_EARLY_LEAVES=1.
  set early {}
  if {[info exists ::env(ECO_EARLY_LEAVES)] && $::env(ECO_EARLY_LEAVES)} {
    lassign [early_port_registers $port_skew_limit] mean early latest
  }
  if {[dict size $early]} {
    set delay_master [$db findMaster $::env(CLOCK_TRUNK_DELAY)]
  }
  set leaves [dict create]
  dict for {name entry} $early {
    lassign $entry arrival pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set leaf [::eco_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
    dict lappend leaves [$leaf getName] $arrival
  }
  set stage_delay 25.0
  set stages 0
  dict for {leaf_name arrivals} $leaves {
    set leaf [$block findInst $leaf_name]
    # as many stages as bring the leaf's earliest port register to the mean, and none that takes its latest
    # past the latest port register of the rest
    set count [expr {max(1, int(($mean - [tcl::mathfunc::min {*}$arrivals]) / $stage_delay))}]
    set count [expr {max(1, min($count, int(($latest - [tcl::mathfunc::max {*}$arrivals]) / $stage_delay)))}]
    set input [$leaf findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $delay_master "eco_leaf_delay_${stages}"]
      set out [odb::dbNet_create $block "eco_leaf_delay_net_${stages}"]
      $out setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      $inst setLocation [expr {$x - ($index + 1) * [$delay_master getWidth]}] $y
      $inst setPlacementStatus PLACED
      set net $out
      incr stages
    }
    $input connect $net
  }
  lassign [early_port_registers $port_skew_limit] mean early latest
  utl::info FLW 71 "ECO: $stages delay stages ahead of [dict size $leaves] leaves with early port registers;\
    [dict size $early] port registers now over $port_skew_limit ps before the mean of [format %.1f $mean] ps"

  # a buffer at each unbuffered port, beside its pin; the legaliser finds it a site
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set port_index 0
  foreach bterm [unbuffered_ports $block] {
    set old_net [$bterm getNet]
    set name [$bterm getName]
    set inst [odb::dbInst_create $block $buffer_master "eco_port_buffer_$port_index"]
    set new_net [odb::dbNet_create $block "eco_port_net_$port_index"]
    $bterm disconnect
    $bterm connect $new_net
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$inst findITerm A] connect $old_net
      [$inst findITerm Y] connect $new_net
    } else {
      [$inst findITerm A] connect $new_net
      [$inst findITerm Y] connect $old_net
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 68 "ECO: port $name gets buffer eco_port_buffer_$port_index"
    incr port_index
  }
  global_connect

  repair_design -slew_margin 10 -cap_margin 10
  # detailed routing afresh moves hold by a few ps, so hold is repaired to a margin that outlasts it
  repair_timing -setup -setup_margin 10 -verbose
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -setup_margin 10 -hold_margin 15 -verbose
  set_dont_use $delay_cells

  # repair_timing can leave a hold endpoint that it gives up on (RSZ-0064); a delay cell in front of that pin alone
  # mends it
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name eco_hold_$mended \
      -net_name eco_hold_net_$mended
    incr mended
  }
  utl::info FLW 55 "ECO: $mended hold endpoints mended with a delay cell each"
  # repair resizes locked and firm cells in place (the port registers that the floorplan sets firm at their
  # pins among them), and a larger cell then overlaps its neighbours unless it may move (run R19's first ECO: 42
  # overlaps, found by the placement check after routing); firm cells are firm again after legalisation
  set resized_locked 0
  set resized_firm {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM} && [dict exists $before $name] && \
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      if {$status eq "FIRM"} { lappend resized_firm $name }
      incr resized_locked
    }
  }
  utl::info FLW 72 "ECO: $resized_locked resized cells may move in legalisation, [llength $resized_firm] of them firm"
  detailed_placement
  foreach name $resized_firm {
    [$block findInst $name] setPlacementStatus FIRM
  }
  check_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# nets whose pins changed, or whose cells moved or changed size, are routed again globally; after extraction in
# this session detailed routing starts afresh from every net's guides, since run R3's first ECO, routing only
# those nets among wires that had lost their patches, read 361,775 violations halfway through its first iteration
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}
foreach name [dict keys $drc_nets] {
  dict set touched $name 1
}
set changed 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {[dict exists $touched $name] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
}
utl::info FLW 52 "ECO: $changed nets to route again"
# the routed wires already fill the layers to the level's adjustments, so the few new routes may cross a full
# edge and are left to the detailed router
if {$timing_misses > 0} {
  global_route -end_incremental -allow_congestion
}
if {!$incremental} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The router can stop on a pin without an access point (DRT-1231), on a net that the ECO did not touch (run R20's
# ECO: u_lane1.ret_tag[4] SI, in its third iteration). The wires of the nets of that pin's cell go, and the router starts
# again, at most four times.
# The ECO's routing stops after iteration 5, ahead of the stubborn-tile iterations (run R21's ECO was killed in
# iteration 6 at 25 GB, with 58 markers left after iterations 4 and 5).
set eco_end_iteration [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 5)}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter $eco_end_iteration -verbose 1} message]} {
    break
  }
  # the error carries only its code; the pin is named in the session's log
  set text ""
  if {[string match *DRT-1231* $message] && [info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {[file exists $log]} {
      set handle [open $log]
      set text [read $handle]
      close $handle
    }
  }
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
  if {$attempt >= 4 || ![llength $found]} {
    error "detailed routing of the ECO failed: $message"
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  # the database keeps the escapes of bus indices in a name, as the log shows them
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} {
    error "detailed routing of the ECO failed at a pin of an unknown cell: $message"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::warn FLW 128 "ECO: no access point at [$inst getName]/$pin_name; $cleared nets of the cell unrouted, routing again"
}
# kept before fill and the placement check, so that a failing check loses no routing (run R19's first ECO lost
# 67 minutes of it)
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before extraction, which drops the router's patches
file copy -force $routed [file rootname $routed]_before_eco.odb
write_db $routed
extract_for_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
source $::env(PROJECT_SDC)
report_state $block $clock_slew_limit
