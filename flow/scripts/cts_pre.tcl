# a level that asks for it moves repair's cells off its partitions ahead of each legalisation (evacuate.tcl)
if {[info exists ::env(EVACUATE_OBSTACLES)] && $::env(EVACUATE_OBSTACLES)} {
  source [file join [file dirname [info script]] evacuate.tcl]
}
# The tree builder gives SRAMs a macro tree of their own, which clocks them far from their registers.
# Their clock pins leave the clock net here and join the register tree's nearest leaf after it is built.
source $::env(LAYER_PARASITICS_FILE)
set ::detached_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set pins {}
  set root ""
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "SRAM [$inst getName] has its clock pin $name on no net"
    }
    set root [[$iterm getNet] getName]
    lappend pins $name
    $iterm disconnect
  }
  if {![llength $pins]} {
    error "SRAM [$inst getName] has no clock pin"
  }
  lappend ::detached_sram_clocks [list $inst $pins $root]
}
utl::info FLW 40 "[llength $::detached_sram_clocks] SRAMs detached from the clock ahead of the clock tree"

# the hardened partitions leave it as well and get the trunk of clock_trunk.tcl after the tree
set ::detached_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
  set ::partition_master [$inst getMaster]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "partition [$inst getName] has no clk pin on a net"
  }
  lappend ::detached_partition_clocks [list $inst clk [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::detached_partition_clocks]} {
  utl::info FLW 37 "[llength $::detached_partition_clocks] partitions detached from the clock ahead of the clock tree"
}
