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

# The 1.8 um strip between a north partition's keep-out and the core's north edge is no place for a cell: its wiring
# can leave only along the strip, since the partition below blocks M2 to M6 and leaves M7 alone, which runs north and
# south. Run R8 legalised the inverters after the east column's fill registers and repair's buffers there, and global
# routing read 23,762 overflow after five extra iterations, 22,236 of it over bank 3. The channel ends, where the L2
# port registers stand, stay open.
set core [$block getCoreArea]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] + $halo >= [$core yMax]} continue
  if {[$core yMax] - [$box yMax] - $halo > 4 * $halo} continue
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] \
    [expr {[$box xMax] + $halo}] [$core yMax]
  incr strips
}
utl::info FLW 95 "$strips strips between a partition and the core's north edge kept free of cells"
