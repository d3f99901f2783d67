source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_SOURCE)

# port budgets are taken at the mean arrival of the routed tree, with the parasitics of the same session
set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_PROJECT)
write_sdc -no_timestamp $::env(SDC_OUT).tmp

# mode and source ahead of write_sdc's own lines
set source [open $::env(SDC_OUT).tmp r]
set sdc [open $::env(SDC_OUT) w]
puts $sdc "# mode $::env(SDC_MODE) of constraints/[file tail $::env(SDC_PROJECT)] on [file tail $::env(SDC_SOURCE)],\
  written by flow/scripts/write_mode_sdc.tcl"
if {$::env(SDC_MODE) in {shift capture} && [file tail $::env(SDC_PROJECT)] eq "tex_l1.sdc"} {
  puts $sdc "# crossings between clocks have no hold check: in shift each ends at a scan flop's scan input or at a\
    tck flop out of scan, and each capture cycle pulses one clock alone"
}
fcopy $source $sdc
close $source
close $sdc
file delete $::env(SDC_OUT).tmp
