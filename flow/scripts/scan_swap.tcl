set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 20 "scan_en has no net to drive the scan enables"
}
set scan_enable [$enable_port getNet]

# the port that clocks a flop, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# chains run on clk alone, so only its positive-edge flops without set or reset get their scan twins
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour] || $clock ne "clk"} {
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
