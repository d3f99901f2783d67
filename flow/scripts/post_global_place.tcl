# The L2 port registers go under their pins first, and the scan chains are stitched by location after that. Stitched
# before the move (run R7), 250 scan inputs ran from the spine to a pin register in the north strip or back, and
# placement's repair buffered each at both ends, which took 9,505 of global routing's 11,752 overflow over the north
# partitions.
source [file join [file dirname [info script]] port_strip.tcl]
source [file join [file dirname [info script]] scan_join.tcl]

# the outer channels' blockages served global placement only (keepouts.tcl)
if {[info exists ::env(NORTH_FILL_DEPTH)]} {
  source [file join [file dirname [info script]] channels.tcl]
  set block [ord::get_db_block]
  set lifted 0
  foreach channel [::outer_channels $block] {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
        odb::dbBlockage_destroy $blockage
        incr lifted
        break
      }
    }
  }
  utl::info FLW 107 "$lifted blockages of the outer channels lifted after global placement"
}
