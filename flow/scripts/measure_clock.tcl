foreach name {MEASURE_SOURCE MEASURE_SDC CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 80 "$name is not set"
  }
}
foreach name {MEASURE_SOURCE MEASURE_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 81 "$name: no file at $::env($name)"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 82 "one corner a session, not $::env(CORNERS)"
}
file mkdir [file dirname $::env(CLOCK_TABLE)]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEASURE_SOURCE)

# without the port's driving cell the latency counts from the clk pin, and a partition's own insertion then adds
# to the top's arrival at its pin without a second driver
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(MEASURE_SDC)
source $::env(LAYER_PARASITICS_FILE)

# the extracted parasitics that the flow wrote beside the database, else the placement estimate
set spef [file rootname $::env(MEASURE_SOURCE)].spef
if {[file readable $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# clock tree cells, found by following buffers, inverters and clock gates from the clk port
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 83 "no net on the clk port"
}
set frontier [list [$port getNet]]
set seen [dict create]
set tree_cells 0
set gates 0
set depth 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CLKBUF|INV|CKINV|HB|ICG)} $master] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[string match ICG* $master]} {
        incr gates
      } else {
        incr tree_cells
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
  if {[llength $next]} {
    incr depth
  }
}

# register clock pins, and the clock pins of macros and partitions, that clk reaches
set clock [get_clocks clk]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells *] {
  set reference [get_property $inst ref_name]
  if {![string match fake* $reference] && $reference ne "tex_l1_bank"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# top registers on boundary paths and the partitions that each exchanges data with: those that partition outputs
# reach and those that reach partition inputs, scan and test pins aside, as the trunk of clock_trunk.tcl is timed
set partition_insts {}
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_l1_bank"} {
    lappend partition_insts $inst
    dict set partition_pins "[$inst getName]/clk" 1
  }
}
set links [dict create]
foreach inst $partition_insts {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    if {[regexp {^(clk|scan_|test_mode)} $name]} continue
    set pin [get_pins "[$inst getName]/$name"]
    if {[$iterm isOutputSignal]} { lappend outputs $pin } else { lappend inputs $pin }
  }
  set reached {}
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[sta::object_type $pin] ne "Pin"} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
        lappend reached [get_full_name $clock_pin]
      }
    }
  }
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[sta::object_type $pin] eq "Pin"} { lappend reached [get_full_name $pin] }
    }
  }
  foreach name $reached {
    if {[dict exists $sinks $name] && ![dict exists $partition_pins $name]} {
      dict set links $name [$inst getName] 1
    }
  }
}

# buffers that hold repair inserted, which it names hold1, hold2 and on
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "# written by flow/scripts/measure_clock.tcl, arrivals of the rising clk edge in ps"
puts $table "database\t$::env(MEASURE_SOURCE)"
puts $table "design\t$::env(DESIGN_NAME)"
puts $table "corner\t$::env(CORNERS)"
puts $table "parasitics\t$parasitics"
puts $table "tree_cells\t$tree_cells"
puts $table "clock_gates\t$gates"
puts $table "tree_depth\t$depth"
puts $table "hold_buffers\t$hold_buffers"
puts $table "pin\tkind\tearly_ps\tlate_ps\tpartitions"
set count 0
dict for {name pin} $sinks {
  if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference eq "tex_l1_bank"} {
    set kind partition
  } elseif {[string match fake* $reference]} {
    set kind memory
  } elseif {[dict exists $links $name]} {
    set kind boundary
  } else {
    set kind register
  }
  set partitions -
  if {[dict exists $links $name]} {
    set partitions [join [lsort [dict keys [dict get $links $name]]] ,]
  }
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%s" $name $kind [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] $partitions]
  incr count
}
close $table
utl::info FLW 84 "$count clk pins, $tree_cells tree cells and $gates clock gates, $depth levels, [dict size $links] sinks on\
  boundary paths and $hold_buffers hold buffers, into $::env(CLOCK_TABLE)"
