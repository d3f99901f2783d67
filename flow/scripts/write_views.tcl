source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_SOURCE)

# views are written without input drivers, since the top adds its own and a driver here would count twice
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
