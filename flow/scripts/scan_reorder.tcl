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

# the scan input that a net reaches, directly or through buffers that placement's repair put on it (run R7: the
# walk stopped at the first such buffer, and hold repair strings up to a few dozen of them, so most of each chain kept the order that it had before the tree), with
# those buffers
proc ::scan_successor {net} {
  set buffers {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst $buffers] }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out eq "NULL"} continue
          lappend buffers $inst
          lappend next_frontier $out
        }
      }
    }
    set frontier $next_frontier
  }
  return [list "" {}]
}

# the chains as stitched, from each scan input to its scan output
set chains {}
set scan_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set flops {}
  set net [$bterm getNet]
  set head ""
  while {1} {
    lassign [::scan_successor $net] next buffers
    if {$next eq ""} break
    if {$head eq ""} {
      # the port's own buffers stay, and the chain starts at the net of the first flop's scan input
      set head [[$next findITerm SI] getNet]
    } else {
      lappend scan_buffers {*}$buffers
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chains $index [list $head $flops]
}

# each chain keeps its flops, taken leaf by leaf in a serpentine over the leaves' buffers, then along each leaf
set units [$block getDbUnitsPerMicron]
set band [expr {20 * $units}]
set moved 0
dict for {index chain} $chains {
  lassign $chain head flops
  if {![llength $flops]} {
    utl::error FLW 43 "scan_in\[$index\] leads to no scan flop"
  }
  # the last flop keeps its place, since its output drives the partition's scan input or the scan output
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

# repair's buffers that fed a moved scan input and now feed nothing go; the repair after the tree buffers the new
# nets as they need
set removed 0
set scan_buffers [lmap inst [lsort -unique $scan_buffers] { $inst getName }]
set changed 1
while {$changed} {
  set changed 0
  foreach name $scan_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out [[$inst findITerm Y] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
    set changed 1
  }
}
utl::info FLW 42 "scan chains stitched again by clock leaf, $moved scan inputs moved, $removed buffers left without a load removed"
