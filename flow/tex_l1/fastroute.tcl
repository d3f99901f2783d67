# the east column between the lanes' register files overflowed by 46 edges at the platform's 25% adjustment
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
# Where the spine meets the east column, the partitions block M2 to M6 and the register files M1 to M4, so every net
# between the spine and the east column's north and south ends runs on M5 to M7 there, and over the west column of
# register files they alone cross it. Run R14 read 876 overflow after 15 extra iterations at 15%, at x 590 to 600
# um; at 5% it read none after 25 (UPPER_LAYER_ADJUSTMENT in the level's config).
if {[info exists ::env(UPPER_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets lose the tree's double-spacing rule: with it, the gated clocks of the partition's waiter entries
# were routed around the crowded entries (44 fF and 290 ps of slew at a leaf, hold -176 ps at 287 endpoints
# with global-route parasitics, and GRT-0183 during repair); without it, -2.7 ps at one endpoint
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# repair at global routing puts buffers over the partitions too
source [file join [file dirname [info script]] .. scripts evacuate.tcl]
