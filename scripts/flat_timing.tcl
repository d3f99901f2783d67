set top tex_l1
set partition tex_l1_bank
foreach name {FLAT_CORNER FLAT_DEVELOPMENT FLAT_THREADS FLAT_LIBS FLAT_SDC FLAT_BANK_NETLIST FLAT_TOP_NETLIST
              FLAT_TOP_SPEF FLAT_BANK_SPEF} {
  set input($name) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set corner $input(FLAT_CORNER)
set development [expr {$input(FLAT_DEVELOPMENT) eq "1"}]
set label "flat $corner"
if {$development} {
  set label "flat $corner DEVELOPMENT (placed netlists, ideal clocks, not a sign-off figure)"
}
set start [clock seconds]

proc fail {message} {
  puts "$::label: FAIL $message"
  exit 1
}

# a pin or a top-level port from its name in a report
proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  return $pin
}

proc spef_design {path} {
  set channel [open $path]
  set design ""
  while {[gets $channel line] >= 0 && ![string match {\*PORTS*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
  }
  close $channel
  return $design
}

# inputs
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast"
}
# only a development run may go without parasitics, and then wires have no load
set parasitics [expr {!$development || $input(FLAT_TOP_SPEF) ne "" || $input(FLAT_BANK_SPEF) ne ""}]
set files {FLAT_SDC FLAT_BANK_NETLIST FLAT_TOP_NETLIST}
if {$parasitics} {
  lappend files FLAT_TOP_SPEF FLAT_BANK_SPEF
}
foreach name $files {
  if {$input($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $input($name)]} {
    fail "$name: $input($name) is missing"
  }
}
if {![llength $input(FLAT_LIBS)]} {
  fail "FLAT_LIBS is empty"
}
foreach library $input(FLAT_LIBS) {
  if {![file readable $library]} {
    fail "Liberty $library is missing"
  }
}
if {$parasitics} {
  foreach {name design} [list FLAT_TOP_SPEF $top FLAT_BANK_SPEF $partition] {
    set found [spef_design $input($name)]
    if {$found ne $design} {
      fail "$name: $input($name) is a SPEF of '$found', not of $design"
    }
  }
}
if {$input(FLAT_THREADS) ne ""} {
  sta::set_thread_count $input(FLAT_THREADS)
}

# libraries
# every ASAP7 cell library repeats this warning on the same output pins
suppress_msg 1212
foreach library $input(FLAT_LIBS) {
  read_liberty $library
}

# netlists
if {[catch {read_verilog $input(FLAT_BANK_NETLIST)} message]} {
  fail "partition netlist: $message"
}
if {[catch {read_verilog $input(FLAT_TOP_NETLIST)} message]} {
  fail "top netlist: $message"
}
if {![link_design $top]} {
  fail "link of $top failed"
}

# black boxes
# taps, fill and decap have no Liberty view and no pins, so only a pinned cell without a view is a black box
set boxes {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  incr leaves
  if {[$cell liberty_cell] ne "NULL"} continue
  set pins [$cell pin_iterator]
  if {[$pins has_next]} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  $pins finish
}
if {[llength $boxes]} {
  puts "black boxes:\n  [join [lrange $boxes 0 19] "\n  "]"
  fail "[llength $boxes] instances have no Liberty or netlist view"
}

# partitions
set copies [get_cells -filter "ref_name == $partition" *]
if {![llength $copies]} {
  fail "$top has no instance of $partition"
}
# a stub of the partition in the top netlist would replace the partition's own netlist without a black box
set sizes {}
foreach copy $copies {
  set count 0
  set children [$copy child_iterator]
  while {[$children has_next]} {
    $children next
    incr count
  }
  $children finish
  dict set sizes [get_full_name $copy] $count
}
if {[llength [lsort -unique [dict values $sizes]]] != 1 || [lindex [dict values $sizes] 0] == 0} {
  fail "partition copies differ in size or are empty: $sizes"
}
puts "linked $top: $leaves leaf cells, [llength $copies] copies of $partition with [lindex [dict values $sizes] 0] cells each"

# parasitics
if {$parasitics} {
  if {[catch {read_spef $input(FLAT_TOP_SPEF)} read] || !$read} {
    fail "SPEF $input(FLAT_TOP_SPEF) did not read"
  }
  foreach copy [dict keys $sizes] {
    if {[catch {read_spef -path $copy $input(FLAT_BANK_SPEF)} read] || !$read} {
      fail "SPEF $input(FLAT_BANK_SPEF) did not read for $copy"
    }
  }
} else {
  puts "$label: no parasitics read, wires have no load"
}

# constraints
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built [expr {!$development}]
# the top's sign-off counts its port budgets from its own registers, since each partition and macro is a Liberty cell
# there, so the mean clock arrival here also leaves out registers inside partitions and the macros' clock pins
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set kept {}
  foreach pin [::sta::flat_all_registers {*}$args] {
    set instance [$pin instance]
    if {[$instance parent] ne [sta::top_instance]} continue
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && [get_property $cell is_memory]} continue
    lappend kept $pin
  }
  return $kept
}
set constrained [catch {read_sdc $input(FLAT_SDC)} message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$constrained} {
  fail "constraints: $message"
}
# the partition's SRAMs have a typical view only, and only the partition's own constraints derate them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
if {!$development} {
  set_propagated_clock [all_clocks]
}

# annotation
# drivers of constants and of unloaded ports need no parasitics, and ideal clock nets take none in development
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $report -> partial
  set missing {}
  foreach line [split $report "\n"] {
    if {[string match "Found*partially*" $line]} break
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [find_pin $name]
    set loads 1
    if {$pin ne "NULL"} {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [$port function] in {0 1}} continue
      if {$development && [sta::is_clock $pin]} continue
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
      }
    }
    if {$loads} {
      set level [expr {[regexp {^([^/]+)/} $name -> head] && [dict exists $sizes $head] ? $head : $top}]
      dict lappend missing $level $name
    }
  }
  dict for {level names} $missing {
    puts "$level: [llength $names] loaded nets without parasitics, such as [lrange $names 0 4]"
  }
  if {[dict size $missing] || $partial} {
    fail "parasitics missing on [llength [concat {*}[dict values $missing]]] loaded nets and partly on $partial"
  }
  puts "parasitics: every loaded net annotated"
}

# unconstrained endpoints
# an endpoint that a constant holds has nothing to time, and a reset synchronizer's first stage keeps only its
# setup bound, since the constraints take asynchronous resets out of hold
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set loose {}
foreach line [split $report "\n"] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  set pin [find_pin $name]
  if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
    puts "setup only: $name"
    continue
  }
  lappend loose $name
}
if {[llength $loose]} {
  puts "unconstrained endpoints:\n  [join [lrange $loose 0 19] "\n  "]"
  fail "[llength $loose] unconstrained endpoints"
}

# timing
proc slack {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

proc report_worst {min_max} {
  set check [dict get {max setup min hold} $min_max]
  puts "\n$check at $::corner: worst slack [slack $min_max] ps,\
    [sta::endpoint_violation_count $min_max] violating endpoints"
  report_tns -$min_max -digits 1
  report_checks -path_delay $min_max -group_path_count 5 -sort_by_slack -format end -digits 1
  set ends [lrange [find_timing_paths -path_delay $min_max -group_path_count 5 -sort_by_slack] 0 4]
  if {![llength $ends]} return
  report_checks -path_delay $min_max -to [lmap end $ends { $end pin }] -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

if {$corner eq "slow"} {
  report_worst max
  report_worst min
} else {
  report_worst min
  report_worst max
}

# verdict
set setup [slack max]
set hold [slack min]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "$label: $verdict setup $setup ps ([sta::endpoint_violation_count max] violating),\
  hold $hold ps ([sta::endpoint_violation_count min] violating), [expr {[clock seconds] - $start}] s"
exit [expr {$verdict eq "FAIL"}]
