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
set cut_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] + $halo >= [$core yMax]} continue
  if {[$core yMax] - [$box yMax] - $halo > 4 * $halo} continue
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] \
    [expr {[$box xMax] + $halo}] [$core yMax]
  lappend cut_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMax] + $halo}] \
    [$core yMax]]
  incr strips
}

utl::info FLW 95 "$strips strips between a partition and the core's north edge kept free of cells"

# The outer channels between partitions of one row hold no cell during global placement either, but at their north
# ends, where the L2 fill registers stand (NORTH_FILL_DEPTH). Global placement put cells there that connect the spine
# to the east column, where they stand level with their loads in a straight line across the partition next door,
# which has no east-west layer: the register files' write data and the east column's fill inverters in run R10
# (11,892 overflow after five extra iterations of global routing, over banks 3 and 7). The middle channel keeps the
# request stage and the clock trunk's climb from the clk pin. post_global_place.tcl lifts these blockages again,
# since the clock tree needs the channels to reach the fill registers: with them kept (run R11) its buffers were moved
# out of the channels and the top registers' insertion grew from 708 to 1,060 ps.
if {[info exists ::env(NORTH_FILL_DEPTH)]} {
  source [file join [file dirname [info script]] channels.tcl]
  set channels 0
  foreach channel [::outer_channels $block] {
    odb::dbBlockage_create $block {*}$channel
    incr channels
  }
  utl::info FLW 105 "$channels outer channels between partitions kept free of cells in global placement, the north\
    ends aside"
}

# the rows under the strip's blockages are cut there too, so that no tap or end cap stands in them and legalisation finds
# no site there
set cut 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set pieces [list [list [$bounds xMin] [$bounds xMax]]]
  foreach cut_box $cut_boxes {
    lassign $cut_box x0 y0 x1 y1
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} continue
    set next {}
    foreach piece $pieces {
      lassign $piece low high
      if {$x1 <= $low || $x0 >= $high} { lappend next $piece; continue }
      if {$x0 > $low} { lappend next [list $low $x0] }
      if {$x1 < $high} { lappend next [list $x1 $high] }
    }
    set pieces $next
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$bounds xMin] [$bounds xMax]]} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set origin_x [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    # sites stay on the row's own grid
    set first [expr {$origin_x + int(ceil(($low - $origin_x) / double($spacing))) * $spacing}]
    set count [expr {int(($high - $first) / $spacing)}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_$index $site $first $y $orient $direction $count $spacing
    incr index
  }
  incr cut
}
utl::info FLW 106 "$cut rows cut under [llength $cut_boxes] blockages of the strip"
