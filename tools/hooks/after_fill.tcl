# opens, dead ends and rings by metal alone
set wiring [check_wiring]
dict set ::flow::figures wiring_faults $wiring
if {$wiring > 0} {
  ::flow::fail "check_wiring finds $wiring faults"
}
