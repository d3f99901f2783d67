source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc number_in {name} {
  if {![regexp {(\d+)} $name -> number]} {
    utl::error FLW 1 "no number in the instance name $name"
  }
  return [expr {$number + 0}]
}

proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# partitions by bank number
set banks [instances_of tex_l1_bank]
if {[llength $banks] != [llength $plan_partitions]} {
  utl::error FLW 2 "[llength $banks] partitions in the netlist, [llength $plan_partitions] in the plan"
}
foreach name $banks {
  set number [number_in $name]
  foreach slot $plan_partitions {
    if {[dict get $slot bank] == $number} {
      put $name [dict get $slot x] [dict get $slot y] [dict get $slot orient]
    }
  }
}

# memories by master, lane and rank
foreach entry $plan_macros {
  set names [instances_of [dict get $entry master]]
  if {[dict exists $entry lane]} {
    set names [lsearch -all -inline -regexp $names "lane_?[dict get $entry lane]\\M"]
  }
  set rank [dict get $entry rank]
  if {$rank >= [llength $names]} {
    utl::error FLW 3 "no instance of rank $rank for [dict get $entry master] in $entry"
  }
  put [lindex $names $rank] [dict get $entry x] [dict get $entry y] [dict get $entry orient]
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 4 "macros without a place in the plan: $unplaced"
}
