set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 20 "scan_en has no net to drive the scan enables"
}
set scan_enable [$enable_port getNet]

source [file join [file dirname [info script]] clock_port.tcl]

# positive-edge flops without set or reset on the scan clocks get their scan twins; the TAP's tck flops stay out,
# since trst_n clears them asynchronously and the tester drives tck itself
set scan_clocks $::env(SCAN_CLOCKS)
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set clock [::clock_port [[$inst findITerm CLK] getNet]]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour] || $clock ni $scan_clocks} {
    dict incr kept "$master on [expr {$clock eq {} ? {an inner clock} : $clock}]"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 21 "$swapped flops swapped for scan flops"
dict for {kind count} $kept {
  utl::info FLW 22 "left without scan: $count $kind"
}
