# OpenSTA takes extracted parasitics only through a SPEF read for each corner; without the process corner and
# the read, the timing that follows extract_parasitics in the same session has no wire parasitics at all
proc extract_for_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef_corners $spef
}

proc read_spef_corners {spef} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
