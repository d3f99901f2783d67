# cells that repair and placement add have no supply nets until they are connected
global_connect

# every supply pin of cells and macros on one connected grid; check_power_grid stops the flow otherwise
foreach net {VDD VSS} {
  # the top has no supply pins, since it is fed at its bumps
  set pins [llength [[[ord::get_db_block] findNet $net] getBTerms]]
  check_power_grid -net $net {*}[expr {$pins ? {} : {-dont_require_terminals}}]
}

# no supply pin left without a net
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins have no net"
}
puts "every supply pin is on a net"
