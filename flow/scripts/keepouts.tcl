source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# keep-outs, as blockages so that global placement already leaves them empty
set halo [expr {int($plan_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
