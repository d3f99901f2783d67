# Chains are stitched by location before the tree exists, so neighbours in a chain often sit on different leaves
# and every shift path needs hold buffers. Once the tree is built the chains are stitched again, leaf by leaf.
set block [ord::get_db_block]

proc ::clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the chains as stitched, from each scan input to its scan output
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set flops {}
  set net [$bterm getNet]
  set head ""
  while {1} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    if {$next eq "" && $buffer ne "" && ![llength $flops]} {
      set net [[$buffer findITerm Y] getNet]
      continue
    }
    if {$next eq ""} break
    if {$head eq ""} { set head $net }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chains $index [list $head $flops $net]
}

# each chain keeps its flops, taken leaf by leaf in a serpentine over the leaves' buffers, then along each leaf
set units [$block getDbUnitsPerMicron]
set band [expr {20 * $units}]
set moved 0
dict for {index chain} $chains {
  lassign $chain head flops end_net
  # a chain that passes three partition chains holds no top flop and goes straight to a partition
  if {![llength $flops]} {
    set partition_input 0
    foreach iterm [$end_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        set partition_input 1
      }
    }
    if {!$partition_input} {
      utl::error FLW 43 "scan_in\[$index\] leads to no scan flop and no partition"
    }
    continue
  }
  # the last flop keeps its place, since its output drives the scan output
  set last [lindex $flops end]
  set leaves {}
  foreach flop [lrange $flops 0 end-1] {
    set driver [::clock_driver $flop]
    set key [expr {$driver eq "" ? "none" : [$driver getName]}]
    dict lappend leaves $key $flop
  }
  set order {}
  dict for {key members} $leaves {
    set driver [$block findInst $key]
    lassign [expr {$driver eq "NULL" ? [[lindex $members 0] getLocation] : [$driver getLocation]}] x y
    set row [expr {$y / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $key]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    set members [lmap flop [dict get $leaves [lindex $entry 2]] {
      lassign [$flop getLocation] x y
      list [expr {$x + $y}] $flop
    }]
    foreach member [lsort -integer -index 0 $members] { lappend sorted [lindex $member 1] }
  }
  lappend sorted $last

  set previous $head
  foreach flop $sorted {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }
}
utl::info FLW 42 "scan chains stitched again by clock leaf, $moved scan inputs moved"
