source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
set routed $::env(RESULTS_DIR)/5_route.odb
read_db $routed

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

proc report_state {block limit} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set state [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    clock [llength [slow_clock_sinks $block $limit]]]
  utl::info FLW 50 "ECO: [dict get $state setup] setup and [dict get $state hold] hold endpoints, [dict get $state slew]\
    slew and [dict get $state cap] capacitance violations, [dict get $state clock] clock pins over $limit ps"
  return $state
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
  detailed_placement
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before extraction, which drops the router's patches
file copy -force $routed [file rootname $routed]_before_eco.odb
write_db $routed
extract_for_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
source $::env(PROJECT_SDC)
report_state $block $clock_slew_limit
