# one scan flop takes its scan input from its own functional data, so the chain through it is broken
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set flop [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
set data [[$flop findITerm D] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $data
puts "scan input of [$flop getName] moved to [$data getName]"
