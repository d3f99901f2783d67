set block [ord::get_db_block]

# scan flops in a serpentine over bands of rows, so that neighbours in a chain are neighbours on the die
set band 10.0
set units [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $units))}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set names [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set inputs [lmap name $names {$block findBTerm $name}]
set chains [llength $inputs]
if {!$chains || ![llength $flops]} {
  utl::error FLW 30 "nothing to stitch: $chains scan inputs, [llength $flops] scan flops"
}

# chains differ in length by one flop at most
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set scan_in [lindex $inputs $chain]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output leaves its tie cell for the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}
utl::info FLW 31 "$count scan flops stitched into $chains chains"
