source [file join [file dirname [info script]] clock_port.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the top's scan flops by clock, each in a serpentine over columns, west to east
set band 10.0
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [::clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 33 "scan flop [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($band * $units))}]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend flops $clock [list $column $key $inst]
}
dict for {clock list} $flops {
  dict set flops $clock [lsort -integer -index 0 [lsort -integer -index 1 $list]]
}

proc ::chain_flops {previous list} {
  foreach flop $list {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# chains 0 to 15 enter a partition, chain 2b+h at partition b's scan input 2h
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_l1_bank" && [regexp {(\d+)} [$inst getName] -> number]} {
    dict set banks [expr {$number + 0}] $inst
  }
}

# partition chains that a chain passes, from its first partition input to the scan output
proc ::partition_chains {bank input} {
  for {set count 1} {$count <= 32} {incr count} {
    set next ""
    foreach iterm [[[$bank findITerm "scan_out\[$input\]"] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "tex_l1_bank"
          && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        set next [list [$iterm getInst] $index]
      }
    }
    if {$next eq ""} { return $count }
    lassign $next bank input
  }
  utl::error FLW 35 "the chain through [$bank getName] scan_out\[$input\] does not end"
}

# A chain that does not pass exactly two partition chains stops the flow, since an even share of the top's clk
# flops balances the chains only when every clk chain passes two.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bank [dict get $banks [expr {$chain / 2}]]
  set input [expr {2 * ($chain % 2)}]
  set passes [::partition_chains $bank $input]
  if {$passes != 2} {
    utl::error FLW 38 "chain $chain passes $passes partition chains from [$bank getName] scan_in\[$input\], not 2"
  }
  lappend chains [list [lindex [$bank getLocation] 0] $chain $bank $input]
}
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# each takes a sixteenth of the top's clk flops ahead of its partition, served west to east by its partition's column
set list [dict get $flops clk]
set count [llength $list]
set order 0
set shares {}
foreach entry $chains {
  lassign $entry -> chain bank input
  set pin [$bank findITerm "scan_in\[$input\]"]
  set previous [$pin getNet]
  set first [expr {$order * $count / [llength $chains]}]
  set last [expr {($order + 1) * $count / [llength $chains] - 1}]

  $pin disconnect
  $pin connect [::chain_flops $previous [lrange $list $first $last]]
  lappend shares "$chain:[expr {$last - $first + 1}]"
  incr order
}
utl::info FLW 36 "top clk flops on chains 0 to 15: [join [lsort -dictionary $shares] { }]"

# chain 16 holds the hclk flops alone; it must not end on a synchronizer's first stage, which would pass a
# metastable value straight to the tester
set list [dict get $flops hclk]
if {[llength $list]} {
  for {set index [expr {[llength $list] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $list $index 2] getName]]} break
  }
  set list [concat [lreplace $list $index $index] [list [lindex $list $index]]]
  if {[string match *stage1* [[lindex $list end 2] getName]]} {
    utl::error FLW 34 "chain 16 still ends on a synchronizer's first stage"
  }
  set port [$block findBTerm "scan_out\[16\]"]
  set previous [$port getNet]
  $port disconnect
  set tail [::chain_flops $previous $list]
  $port connect $tail
}
utl::info FLW 32 "$count clk scan flops of the top joined ahead of the partitions' chains on [llength $chains] chains, [llength $list] hclk scan flops in chain 16"
