# one scan flop takes its scan input from functional logic, so the chain through it is broken; the logic is
# a gate rather than a flop or a buffer, so the chain still looks whole until it is shifted
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
foreach name [lrange $names [expr {[llength $names] / 2}] end] {
  set flop [$block findInst $name]
  set data [[$flop findITerm D] getNet]
  set gate 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(SDF|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set gate 1 }
  }
  if {$gate} break
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $data
puts "scan input of [$flop getName] moved to [$data getName]"
