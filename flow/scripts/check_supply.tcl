# every supply pin of cells and macros on one connected grid; check_power_grid stops the flow otherwise
foreach net {VDD VSS} {
  # the top has no supply pins, since it is fed at its bumps
  set pins [llength [[[ord::get_db_block] findNet $net] getBTerms]]
  check_power_grid -net $net {*}[expr {$pins ? {} : {-dont_require_terminals}}]
}
