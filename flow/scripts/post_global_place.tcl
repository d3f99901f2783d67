# The L2 port registers go under their pins first, and the scan chains are stitched by location after that. Stitched
# before the move (run R7), 250 scan inputs ran from the spine to a pin register in the north strip or back, and
# placement's repair buffered each at both ends, which took 9,505 of global routing's 11,752 overflow over the north
# partitions.
source [file join [file dirname [info script]] port_strip.tcl]
source [file join [file dirname [info script]] scan_join.tcl]
