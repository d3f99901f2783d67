proc unconnected_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# checked inputs, then the database with a library for units and the layer resistance
proc open_ir_database {files} {
  foreach name {MEASURE_SOURCE MEASURE_DIR IR_SUPPLY IR_PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 60 "$name is not set"
    }
  }
  foreach file [list $::env(MEASURE_SOURCE) {*}[lmap name $files {string cat $::env(MEASURE_DIR)/$name}]] {
    if {![file readable $file]} {
      utl::error FLW 61 "no file at $file"
    }
  }

  read_db $::env(MEASURE_SOURCE)
  set block [ord::get_db_block]

  # buffers added by placement repair come without supply nets, so the grid step's rules are applied again
  set unconnected [unconnected_supply_pins $block]
  global_connect
  if {[unconnected_supply_pins $block]} {
    utl::error FLW 71 "[unconnected_supply_pins $block] supply pins stay unconnected after global_connect"
  }

  # units only: every instance draws exactly the power given to set_pdnsim_inst_power
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
  source $::env(LAYER_PARASITICS_FILE)
  return $unconnected
}

# cells at their shares of report_power, scaled to a total in mW
proc set_cell_power {file total} {
  set cells {}
  set reported 0.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name power
    if {![string is double -strict $power]} {
      utl::error FLW 64 "unreadable line in $file: $line"
    }
    lappend cells $name $power
    set reported [expr {$reported + $power}]
  }
  close $channel
  if {$reported <= 0} {
    utl::error FLW 65 "no cell power in $file"
  }
  set scale [expr {$total * 1e-3 / $reported}]
  foreach {name power} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  }
  return [list [expr {[llength $cells] / 2}] $reported $scale]
}

# drop and pin voltages of both nets at the supply, the drawn power checked against the target in mW
proc analyze_supply_nets {block dir supply target} {
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set results {}
  foreach net {VDD VSS} {
    tee -variable output [list analyze_power_grid -net $net -vsrc $dir/$net.vsrc -voltage_file $dir/ir_$net.csv]
    foreach {key pattern} {
      power {Total power\s*:\s*(\S+) W}
      worst {Worstcase IR drop\s*:\s*(\S+) V}
      average {Average IR drop\s*:\s*(\S+) V}
    } {
      if {![regexp $pattern $output -> value]} {
        utl::error FLW 66 "no '[lindex [split $pattern \\] 0]' in the report of $net"
      }
      dict set results $net $key $value
    }
    set drawn [expr {1e3 * [dict get $results $net power]}]
    if {abs($drawn - $target) > 0.005 * $target} {
      utl::error FLW 67 [format "%s draws %.2f mW, not the %.2f mW set" $net $drawn $target]
    }

    # worst pin of each kind, and the twenty worst pins
    set kinds {}
    set pins {}
    set channel [open $dir/ir_$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] name terminal layer x y voltage
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set master [[$block findInst $name] getMaster]
      set kind [expr {[$master isBlock] ? [$master getName] : "standard cells"}]
      if {![dict exists $kinds $kind] || $drop > [lindex [dict get $kinds $kind] 0]} {
        dict set kinds $kind [list $drop $name $layer $x $y]
      }
      lappend pins [list $drop $name $terminal $layer $x $y]
    }
    close $channel
    if {![llength $pins]} {
      utl::error FLW 68 "no pin voltages in $dir/ir_$net.csv"
    }
    dict set results $net kinds $kinds
    dict set results $net pins [lrange [lsort -real -decreasing -index 0 $pins] 0 19]
  }
  return $results
}

# VDD drop map on one layer, further heat map settings as option and value pairs
proc save_ir_map {layer width picture {settings {}}} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Net VDD
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop ShowLegend 1
  foreach {option value} $settings {
    gui::set_heatmap IRDrop $option $value
  }
  gui::fit
  save_image -area [ord::get_die_area] -width $width $picture
  if {![file exists $picture]} {
    utl::error FLW 69 "no picture written to $picture"
  }
}

# pin tables and closing lines, then the report is closed
proc finish_ir_report {report results supply picture map_layer started} {
  foreach net {VDD VSS} {
    puts $report ""
    puts $report "$net, worst pin by kind (drop mV, instance, layer, x um, y um)"
    dict for {kind worst} [dict get $results $net kinds] {
      lassign $worst drop name layer x y
      puts $report [format "  %-18s %7.2f  %s %s %s %s" $kind [expr {1e3 * $drop}] $name $layer $x $y]
    }
    puts $report "$net, twenty worst pins"
    foreach pin [dict get $results $net pins] {
      lassign $pin drop name terminal layer x y
      puts $report [format "  %7.2f  %s/%s %s %s %s" [expr {1e3 * $drop}] $name $terminal $layer $x $y]
    }
  }
  puts $report ""
  puts $report "map $picture (VDD drop on $map_layer)"
  puts $report "run time [expr {([clock seconds] - $started) / 60}] min"
  close $report
  foreach net {VDD VSS} {
    utl::info FLW 70 [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1e3 * [dict get $results $net worst]}] \
      [expr {100 * [dict get $results $net worst] / $supply}] $supply]
  }
}
