set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the top's scan flops in a serpentine over columns, west to east
set band 10.0
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($band * $units))}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# top chain 2b+h enters partition b at its scan input 2h; chains are served west to east by their partition's column
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_l1_bank" && [regexp {(\d+)} [$inst getName] -> number]} {
    dict set banks [expr {$number + 0}] $inst
  }
}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bank [dict get $banks [expr {$chain / 2}]]
  lappend chains [list [lindex [$bank getLocation] 0] $chain $bank]
}
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# each chain takes its share of the top's flops ahead of its partition
set count [llength $flops]
set order 0
foreach entry $chains {
  lassign $entry -> chain bank
  set first [expr {$order * $count / 16}]
  set last [expr {($order + 1) * $count / 16 - 1}]
  set pin [$bank findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
  set previous [$pin getNet]
  $pin disconnect
  foreach flop [lrange $flops $first $last] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $pin connect $previous
  incr order
}
utl::info FLW 32 "$count scan flops of the top joined ahead of the partitions' chains in 16 chains"
